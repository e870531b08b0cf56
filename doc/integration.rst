Integration notes
=================

Stronsay-L2 is delivered as one hard block, ``stronsay_l2``, with the partition ``l2_bank`` placed inside it eight
times. This page gives what the chip level needs to place, connect and time it. The behaviour at the ports is in
doc/interface.rst and the design behind it in doc/plan.rst.

Views
-----

The Makefile writes each level's views under ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - ``l2_bank``
     - ``stronsay_l2``
   * - GDS
     - ``build/l2_bank/final.gds``
     - ``build/stronsay_l2/final.gds`` (with the partition merged)
   * - Abstract LEF
     - ``build/l2_bank/l2_bank.lef``
     - written once the top is routed
   * - Liberty
     - ``build/l2_bank/l2_bank_{SS,TT,FF}.lib``, one corner per session, from the routed design
     - written once the top is routed
   * - Netlist
     - ``build/l2_bank/final.v``
     - ``build/stronsay_l2/final.v``
   * - Constraints
     - ``constraints/l2_bank/func.sdc``, ``shift.sdc``
     - ``constraints/stronsay_l2/func.sdc``, ``shift.sdc``

The fakeram macro has no GDS in the kit, so the merged GDS holds it as an empty cell of its LEF's size. The SRAM's
timing view is typical only, and every figure through it is an estimate.

Placement and pins
------------------

The cores abut the north and south edges, ports 0 to 7 on the north from west to east and ports 8 to 15 on the south.
Each port's request and response pins form one bundle in port order. The AHB-Lite pins and both clock pins sit at
mid-north. Signals route up to M7; M8 and M9 carry power from a bump array at about 50 um per rail.

Inside, ``u_bank0``, 2, 4 and 6 are placed MY in the west column and ``u_bank1``, 3, 5 and 7 R0 in the east column,
with 2.16 um channels between rows. The partition's signal pins lie on its west edge in the R0 view, on M4 at a
0.192 um pitch, so that both columns face the spine with one pin order. Partitions are placed with their origin on a
2.16 um grid in y, which puts their pins on the top's M4 tracks in both orientations.

Clocks, resets and test
-----------------------

``core_clk`` (833 ps) and ``fabric_clk`` (3.333 ns) are asynchronous. Both resets are active low and may be asserted
asynchronously. ``core_rst_n`` must stay low for at least 8 core cycles and ``fabric_rst_n`` for at least 4 fabric
cycles, with each clock running.

Scan has 48 chains: bank k on ``scan_in[4k+3:4k]``, the top's fifteen core-clock chains on bits 32 to 46, and one
fabric-clock chain on bit 47. Shift runs at 5 ns with ``scan_en`` and ``test_mode`` at 1. The chains are built with the
kit's SDFH flops, which have only an inverted output, so a chain may invert; the shift check traces each chain's
polarity from the netlist.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``req_*``, ``rsp_*``
     - 330 ps
     - 375 ps
   * - ``ahb_*``
     - 1.5 ns on ``fabric_clk``
     - 1.5 ns
   * - ``l2_bank`` pins (inside the top)
     - by group, below
     - by group, below

Each budget counts from the mean clock arrival at the registers. The partition's budgets started at 458 ps outside and
350 ps inside for every input, and 608 ps outside and 200 ps inside for every output. They were revised once from the
flat timing of both routed levels (run top-route-6, `runs/budget-revision.rst`): each group of pins keeps the inside
delay that its worst pin took in the flat design plus 15 ps, and the top gets the rest of the 808 ps. Where that would
have given the partition more time than the first plan, the first plan's figure stands.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Outside (the top)
     - Inside (the partition)
   * - ``req_valid``
     - 493 ps
     - 315 ps
   * - ``req_reject``
     - 595 ps
     - 213 ps
   * - ``req_port``, ``req_be``
     - 556 ps
     - 252 ps
   * - ``req_op``
     - 515 ps
     - 293 ps
   * - ``req_word``
     - 551 ps
     - 257 ps
   * - ``req_wdata``
     - 549 ps
     - 259 ps
   * - ``drop_core``
     - 586 ps
     - 222 ps
   * - ``rsp_credit``
     - 611 ps
     - 197 ps
   * - ``core_rst_n``, test inputs
     - 458 ps
     - 350 ps
   * - ``rsp_valid``, ``rsp_next_valid``, ``rsp_next_port``
     - 667, 662, 665 ps
     - 141, 146, 143 ps
   * - ``rsp_op``, ``rsp_err``, ``rsp_data``
     - 671, 662, 663 ps
     - 137, 146, 145 ps
   * - ``req_credit``
     - 677 ps
     - 131 ps
   * - ``rsp_port`` (open at the top), ``scan_out``
     - 608 ps
     - 200 ps

Power
-----

The static drop is shared out as 1% inside a partition and 2% at the top. Each SRAM is counted at 3 mW. The
partition's workload power is 55.6 mW, of which the SRAMs take 51 mW, at a static drop of 0.27%.
