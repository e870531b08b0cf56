Runs
====

One row for each run that decided something. Slacks are at SS with 5% derates and 25 ps setup uncertainty; WNS and
TNS are setup, hold is the worst hold slack. Placement rows are the flow's own timing with estimated parasitics and
ideal clocks; they are not sign-off figures. Every figure through the SRAM rests on its typical-only timing view and is
an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area
   * - bank-place-1
     - ``l2_bank``
     - 8a74d4c
     - placement
     - +30.2
     - 0
     - +14 (ideal clock)
     - 7 gcell edges, 7 tracks
     - not routed
     - 86.832 x 129.6 um, 65.9%
   * - bank-place-2
     - ``l2_bank``
     - 0b0f3d5
     - placement
     - +28.3
     - 0
     - not read
     - not read
     - not routed
     - 86.832 x 129.6 um, 65.9%
   * - top-place-1
     - ``stronsay_l2``
     - d9ccf7e
     - placement
     - -32.7
     - -189.5
     - +15.8
     - not read
     - not routed
     - 257.904 x 568.080 um
   * - top-place-2
     - ``stronsay_l2``
     - 326fc1b
     - placement
     - +47.3
     - 0
     - +16.8
     - 7,871 tracks over the 25% adjusted capacity only
     - not routed
     - 257.904 x 568.080 um
   * - bank-signoff-1
     - ``l2_bank``
     - 859222d
     - sign-off, SIGNOFF PASS
     - +32.1
     - 0
     - +6.8 (FF)
     - none
     - 0
     - 86.832 x 129.6 um, 9,786 cells
   * - top-cts-1
     - ``stronsay_l2``
     - 7cc3bec
     - clock tree and repair
     - +0.8 (SS)
     - 0
     - +5.6 (FF)
     - not read
     - not routed
     - 144,462 cells, 53,353 of them buffers
   * - top-cts-2
     - ``stronsay_l2``
     - a16f637
     - clock tree and repair
     - +1.3 (SS)
     - 0
     - +5.2 (FF)
     - not read
     - not routed
     - 115,915 cells, 49,138 of them buffers; 66,896 synthesized
