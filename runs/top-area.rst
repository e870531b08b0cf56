Top cell count
==============

The first synthesis of the top's own logic gave 92,508 cells against the specification's ceiling of 72,000. The hub
held 66,426 of them. Its request muxes selected over every port queue's four slots (64 inputs for each bank) and its
response muxes over every station's four slots (32 inputs for each port), with registered copies of each queue's two
oldest entries besides. Only the two oldest entries can ever be granted, on either side.

Each port queue and each response station now keeps its two oldest entries in two front slots and the younger ones in
back slots. A bank's mux selects over 32 candidates and a port's over 16, with no copies. BASE has one copy for each
strip row instead of one per port, and each port's response buffer drives its pins from a head register.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1 (7cc3bec)
     - top-cts-2 (a16f637)
   * - Synthesized cells
     - 92,508
     - 66,896
   * - Registers
     - 20,359
     - 19,285
   * - Placed WNS at SS
     - +45.9 ps
     - +53.4 ps
   * - Setup WNS at SS after the tree
     - +0.8 ps
     - +1.3 ps
   * - Hold WNS at FF after the tree
     - +5.6 ps
     - +5.2 ps
   * - Cells after the tree
     - 144,462
     - 115,915

The testbench's eleven runs give the same figures as before (latency 8, hot-atomic spacing 1, 6.35 requests per
cycle). The top's mutant score fell from 24 to 22 of 30, since the new draw lands on other logic. It stays a listed
miss.
