Partition placement
===================

The first placement of ``l2_bank`` (run bank-place-1) used the trial netlist of 7,854 cells, a quarter of the first
estimate. The outline therefore follows from the SRAM rows: two facing pairs with an 8 um pin channel set the width
to 86.832 um, and 66% utilization of cells, taps and SRAMs sets the height to 129.6 um (aspect 1.49). Placed WNS was
+30.2 ps at SS. The worst paths were the ones the plan names:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - SRAM read data, 4:1 select and ALU into ``result_data_q[63]``
     - +30.2
   * - reservation clear on a write, queue head to ``u_resv_table.valid_q``
     - +57.1
   * - issue into the SRAM's ``ce_in``
     - +92.4
   * - same-word forward into ``result_data_q``
     - +194.5
   * - request pins into the input queue
     - +107.2

A global route at placement left 7 gcell edges over by 7 tracks in all, near the mouths of the pin channels.

The first floorplan put the pin column on the east edge of the R0 view, so the top had to place the west banks R0
and the east banks MY for the pins to face the spine, against the plan. The project's channel check failed on all
eight orientations. Run bank-place-2 moved the column to the west edge and the SRAM rows to the east edge. Placed
WNS is +28.3 ps and the floorplan check passes (35 of 35).
