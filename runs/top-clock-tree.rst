Top clock tree by level
=======================

The clock tree of top-route-11 (``build/stronsay_l2/final.odb``, the layout of d3f9365), measured by
``make report-clock-levels`` (``checks/clock_levels.tcl`` and ``checks/clock_levels.py``). Each corner is loaded
in a session of its own. The top's registers and the partitions' clock pins are timed on the database with
extracted wires and the partition's timing views. The flat figures take the partition's netlist and parasitics into
every copy (``build/checks/crossing/final/``), as ``check-clock-flat`` does. Skew is the spread of the late
arrivals, as in the project's clock check, and the mean is taken midway between early and late.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - core_clk, min / mean / max, skew (ps)
     - top-route-11
   * - top registers (19,205), SS
     - 439.5 / 492.4 / 555.1, 54.4
   * - top registers, FF
     - 273.9 / 303.8 / 348.2, 37.5
   * - partition clock pins (8), SS
     - 265.2 / 293.1 / 318.8, 20.0
   * - partition clock pins, FF
     - 167.3 / 186.9 / 202.3, 13.5
   * - flat, partition registers (16,960), SS
     - 433.5 / 485.8 / 534.6, 36.3
   * - flat, partition registers, FF
     - 262.7 / 296.4 / 326.5, 26.9
   * - flat, partition SRAMs (64), SS
     - 374.7 / 414.4 / 455.9, 32.3
   * - flat, all registers (36,165), SS
     - 433.5 / 489.3 / 555.1, 56.8
   * - flat, all registers, FF
     - 262.7 / 300.3 / 348.2, 48.6

.. list-table::
   :header-rows: 1

   * - fabric_clk, min / mean / max, skew (ps)
     - top-route-11
   * - top registers (80), SS
     - 179.3 / 197.8 / 214.5, 8.5
   * - top registers, FF
     - 105.2 / 115.8 / 125.5, 5.1

Inside each copy the registers spread over 16.4 ps at SS (13.7 ps at FF), the same in every copy, so the flat skew
is the top's tree and the offsets of the copies.

Structure
---------

The plan asks for a trunk from mid-north down the spine with a tap at each bank row. The tree builder made a binary
tree instead, whose upper levels all stand on the spine. The root buffer is at (141.6, 505.0) um, near the pin. The
next buffer is 116 um further south, at y = 388.9, and splits into a north branch at y = 316.0 and a south branch at
y = 278.0. The north branch turns back up to two buffers at y = 421.5, which feed the rows at y = 482 and y = 350.
Each partition's clock pin then has a leaf of its own (BUFx4, x8 or x12) at the partition's spine edge.

.. list-table::
   :header-rows: 1

   * - core_clk level, SS
     - cells outside any gate
     - cells below gates
     - clock gates
     - y range (um)
     - late arrival (ps)
   * - 1 to 2
     - 1 + 1
     - 0
     - 0
     - 505.0, 388.9
     - 55.1, 105.5
   * - 3
     - 2
     - 0
     - 0
     - 278.0 to 316.0
     - 159.7 to 162.4
   * - 4
     - 4
     - 0
     - 0
     - 152.7 to 421.6
     - 209.9 to 222.1
   * - 5 to 8
     - 8, 16, 13, 27
     - 0
     - 0
     - 3.6 to 559.0
     - 248.6 to 413.7
   * - 9 to 12
     - 175
     - 1,420
     - 307
     - 5.0 to 566.9
     - 367.5 to 548.9
   * - 13 to 14
     - 44
     - 118
     - 35
     - 320.6 to 365.4
     - 491.4 to 534.3

The partitions' pins hang six buffers below the clock pin (``u_bank2`` seven). The core clock's 342 gates hang from
leaves of the outer tree at levels 9 to 14, and each gate drives a tree of its own, two levels deep. Of the top
registers' 492 ps of mean insertion at SS, about 430 ps is spent before the gates (their inputs at a median of 428 ps)
and a median of 75 ps below them. The tree is balanced to the partitions' own insertion delay, which is why their
pins are tapped about 200 ps before the top's registers.

.. list-table::
   :header-rows: 1

   * - Partition clock pin
     - SS early / late (ps)
     - FF late (ps)
     - Branch below the level-2 buffer
     - Path from the root (um)
   * - ``u_bank3``
     - 265.2 / 298.8
     - 188.8
     - 2_1_0, 3_3_0, 4_6__f
     - 439
   * - ``u_bank0``
     - 271.2 / 305.6
     - 193.4
     - 2_1_0, 3_2_0, 4_4__f
     - 417
   * - ``u_bank7``
     - 275.3 / 310.2
     - 198.0
     - 2_0_0, 3_1_0, 4_2__f
     - 506
   * - ``u_bank6``
     - 276.7 / 311.7
     - 200.8
     - 2_0_0, 3_0_0, 4_1__f
     - 474
   * - ``u_bank1``
     - 277.5 / 312.7
     - 199.7
     - 2_1_0, 3_2_0, 4_5__f
     - 453
   * - ``u_bank4``
     - 278.0 / 312.9
     - 201.3
     - 2_0_0, 3_1_0, 4_3__f
     - 491
   * - ``u_bank5``
     - 278.9 / 314.0
     - 202.3
     - 2_0_0, 3_1_0, 4_3__f
     - 500
   * - ``u_bank2``
     - 282.5 / 318.8
     - 200.5
     - 2_1_0, 3_3_0, 4_7_0, 5_8__f
     - 425

The 54 ps that the pins are said to span runs from the earliest early arrival (``u_bank3``, 265.2 ps) to the latest
late one (``u_bank2``, 318.8 ps) and holds the derates. Late against late the pins span 20.0 ps at SS and 13.5 ps at
FF. The order does not follow the distance from the root: ``u_bank7`` has the longest path and stands in the middle.
It follows the cells on the path instead. ``u_bank2`` passes one more buffer (a BUFx8 at level 5, then a BUFx12)
and is last at SS, and ``u_bank3`` leaves the same level-4 buffer (``3_3_0``) by the other branch and is first at
both corners.

The tree from top-route-9 to 10
-------------------------------

The mean arrival at SS after the tree fell from 636.1 to 508.2 ps between top-route-9 and top-route-10, and the only
change was the M8 grid (``flow/stronsay_l2/pdn.tcl``, pairs every 21.6 um at commit 0da0cdf, every 10.8 um at
dd436fc). The tree builder was run again in a scratch session on the placed database of top-route-11
(``build/stronsay_l2/place.odb``) by ``checks/clock_levels_grid.tcl``, once with the database's own grid and once
with the grid of 0da0cdf put in its place (53 M8 shapes against 105). Both built the same tree: 1,829 buffers, 14
levels, late arrivals of 529.1 to 554.5 ps (mean 541.6 ps) at SS, the partitions' pins at 316.3 to 336.0 ps, equal to
the last digit. The first run also matches the flow's own log of the stage (1,829 buffers, 14 levels).

So the grid does not reach the tree builder directly. It must act through the placement, which the builder
clusters by location: the global placement is routability-driven (``GPL_ROUTABILITY_DRIVEN = 1``), and the grid's
via stacks from M8 down to M5 take routing capacity on M6 and M7 where they stand, so a new pitch moves cells. The
change from top-route-8 to 9a, which only split each M8 strap into three, moved the tree by about 100 ps the other way,
which fits. Which cells moved, and how the clustering turned that into three more or fewer levels, was not
established: the placement of top-route-9 no longer exists. Placing commit 0da0cdf again in a scratch work tree and
comparing the two trees level by level would settle it.

Not checked
-----------

- The partitions' own trees at their pins were taken from the netlist and parasitics of the sign-off build in
  ``build/checks/crossing/final/``, which are as new as ``final.odb``.
- The structure was read at SS only; the levels do not depend on the corner.
