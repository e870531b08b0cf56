Top clock tree by level
=======================

The clock tree of top-route-12 (``build/stronsay_l2/final.odb``, the layout of ccba0c7, whose only change from
top-route-11 is the scan order by clock gate), measured by ``make report-clock-levels`` (``checks/clock_levels.tcl``
and ``checks/clock_levels.py``); the column for top-route-11 is the same report on the layout of d3f9365. Each
corner is loaded in a session of its own. The top's registers and the partitions' clock pins are timed on the
database with extracted wires and the partition's timing views. The flat figures take the partition's netlist and
parasitics into every copy (``build/checks/crossing/final/``), as ``check-clock-flat`` does. Skew is the spread of
the late arrivals, as in the project's clock check, and the mean is taken midway between early and late.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - core_clk, min / mean / max, skew (ps)
     - top-route-11
     - top-route-12
   * - top registers (19,205), SS
     - 439.5 / 492.4 / 555.1, 54.4
     - 468.2 / 518.8 / 577.2, 43.6
   * - top registers, FF
     - 273.9 / 303.8 / 348.2, 37.5
     - 292.7 / 321.3 / 358.2, 26.9
   * - partition clock pins (8), SS
     - 265.2 / 293.1 / 318.8, 20.0
     - 296.6 / 316.4 / 338.1, 4.6
   * - partition clock pins, FF
     - 167.3 / 186.9 / 202.3, 13.5
     - 189.7 / 203.0 / 217.8, 4.1
   * - flat, partition registers (16,960), SS
     - 433.5 / 485.8 / 534.6, 36.3
     - 462.8 / 508.2 / 551.3, 20.4
   * - flat, partition registers, FF
     - 262.7 / 296.4 / 326.5, 26.9
     - 284.8 / 312.2 / 341.7, 17.4
   * - flat, partition SRAMs (64), SS
     - 374.7 / 414.4 / 455.9, 32.3
     - 404.1 / 436.7 / 472.7, 16.4
   * - flat, all registers (36,165), SS
     - 433.5 / 489.3 / 555.1, 56.8
     - 462.8 / 513.8 / 577.2, 46.2
   * - flat, all registers, FF
     - 262.7 / 300.3 / 348.2, 48.6
     - 284.8 / 317.1 / 358.2, 33.9

.. list-table::
   :header-rows: 1

   * - fabric_clk, min / mean / max, skew (ps)
     - top-route-11
     - top-route-12
   * - top registers (80), SS
     - 179.3 / 197.8 / 214.5, 8.5
     - 230.2 / 250.7 / 274.1, 11.2
   * - top registers, FF
     - 105.2 / 115.8 / 125.5, 5.1
     - 141.7 / 153.9 / 172.3, 10.8

Inside each copy the registers spread over 16.4 ps at SS (13.7 ps at FF), the same in every copy, so the flat skew
is the top's tree and the offsets of the copies. With the scan order by clock gate the tree builder was given a
different placement (the chains pull each gate's flops together), and it built a tree with one level fewer whose
eight partition pins now hang at the same level and spread over 4.6 ps at SS instead of 20.0 ps. The mean insertion
rose by 26 ps at SS; the partitions' pins rose with it, so the balance between hub and bank registers held (flat
hold +4.3 ps at FF, setup +15.4 ps at SS).

The release layout, top-route-13 (commit ceab679 and later), adds only the ECO's 15 slew repeaters to top-route-12.
The same report on it, now with TT as well (``CLOSURE_CLOCK_CORNERS``), gives every SS and FF figure above within
0.1 ps. TT lies between the two, as the table shows.

.. list-table::
   :header-rows: 1

   * - Sinks on top-route-13
     - TT, min / mean / max, skew (ps)
   * - core_clk, top registers (19,205)
     - 357.8 / 393.9 / 438.6, 32.2
   * - core_clk, partition clock pins (8)
     - 229.3 / 244.9 / 262.1, 4.1
   * - core_clk, flat, partition registers (16,960)
     - 351.3 / 383.9 / 418.0, 16.6
   * - core_clk, flat, all registers (36,165)
     - 351.3 / 389.2 / 438.6, 37.2
   * - fabric_clk, top registers (80)
     - 174.0 / 188.9 / 209.5, 11.2

Structure
---------

The plan asks for a trunk from mid-north down the spine with a tap at each bank row. The tree builder made a binary
tree instead, whose upper levels all stand on the spine; this is still so in top-route-12, and it stays open. The
root buffer is at (129.6, 488.8) um, near the pin. The next buffer is 111 um further south, at y = 378.1, and
splits into two branches at y = 253.1 and 287.7; level 4 spreads from y = 132.4 to 414.1, and from level 5 on the
branches leave the spine for the bank rows. Each partition's clock pin has a leaf of its own at level 7 at the
partition's spine edge.

.. list-table::
   :header-rows: 1

   * - core_clk level, SS, top-route-12
     - cells outside any gate
     - cells below gates
     - clock gates
     - y range (um)
     - late arrival (ps)
   * - 1 to 2
     - 1 + 1
     - 0
     - 0
     - 488.8, 378.1
     - 67.8, 120.8
   * - 3
     - 2
     - 0
     - 0
     - 253.1 to 287.7
     - 183.6 to 186.6
   * - 4
     - 4
     - 0
     - 0
     - 132.4 to 414.1
     - 243.7 to 246.6
   * - 5 to 8
     - 8, 14, 10, 17
     - 0
     - 0
     - 9.9 to 561.5
     - 286.2 to 425.2
   * - 9 to 12
     - 309
     - 1,295
     - 335
     - 2.8 to 562.0
     - 421.4 to 572.9
   * - 13
     - 7
     - 117
     - 7
     - 171.0 to 212.9
     - 553.5 to 555.7

The core clock's 342 gates hang from leaves of the outer tree at levels 9 to 13, and each gate drives a tree of its
own. The tree is balanced to the partitions' own insertion delay, which is why their pins are tapped about 200 ps
before the top's registers.

.. list-table::
   :header-rows: 1

   * - Partition clock pin, top-route-12
     - SS early / late (ps)
     - FF late (ps)
     - Branch below the root
     - Path from the root (um)
   * - ``u_bank4``
     - 296.6 / 333.6
     - 213.6
     - 1_0_0, 2_1_0, 3_2_0, 4_4__f
     - 493
   * - ``u_bank0``
     - 296.9 / 334.2
     - 214.0
     - 1_0_0, 2_0_0, 3_0_0, 4_1__f
     - 450
   * - ``u_bank2``
     - 297.1 / 334.3
     - 214.8
     - 1_0_0, 2_0_0, 3_1_0, 4_3__f
     - 460
   * - ``u_bank6``
     - 297.2 / 334.4
     - 214.4
     - 1_0_0, 2_1_0, 3_3_0, 4_6__f
     - 500
   * - ``u_bank3``
     - 297.4 / 334.5
     - 214.8
     - 1_0_0, 2_0_0, 3_1_0, 4_2__f
     - 478
   * - ``u_bank5``
     - 297.8 / 335.2
     - 215.3
     - 1_0_0, 2_1_0, 3_2_0, 4_5__f
     - 511
   * - ``u_bank7``
     - 298.7 / 336.1
     - 215.8
     - 1_0_0, 2_1_0, 3_3_0, 4_7__f
     - 519
   * - ``u_bank1``
     - 300.4 / 338.1
     - 217.8
     - 1_0_0, 2_0_0, 3_0_0, 4_0__f
     - 475

In top-route-11 the pins spanned 54 ps from the earliest early arrival to the latest late one, 20.0 ps late against
late, because one pin (``u_bank2``) passed one more buffer than the rest. In top-route-12 every pin is at level 7
and they span 41.5 ps early to late, 4.6 ps late against late (the rest is the derate). The order still does not
follow the path length.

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
