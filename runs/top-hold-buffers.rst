Top hold buffers
================

The routed top of top-route-11 (``build/stronsay_l2/final.odb``, commit 2eb3553's build, the layout of d3f9365)
holds 16,984 hold buffers among its 116,913 cells. The hold repair names its buffers ``holdN`` (the touch-up's would
be ``hold_touchup``), and the count agrees with the logs: 16,509 at the clock tree stage, 455, 19 and 1 in the ECO's
three rounds and none in the touch-up. The stage report's own count after the ECO is also 16,984. Every figure below
comes from ``make report-hold-buffers`` on that database (``checks/hold_buffers.tcl``, one corner a session, and
``checks/hold_buffers.py``). The timing uses the flow's own view, with ``scan_en`` free and propagated clocks on
extracted wires, which is how the repair saw the paths.

Buffers by class
----------------

Each chain of hold buffers is followed down to the pins it drives, and each such end is classed by its worst hold
path. A chain that fans out to several ends shares its buffers evenly among them, so the shares add up to the count.

.. list-table::
   :header-rows: 1

   * - Class, ends / buffers
     - top-route-11
   * - (a) scan input fed by its chain neighbour, top flop to top flop
     - 5,427 / 6,582
   * - (b) scan path through a partition's ``scan_in`` or ``scan_out``
     - 0 / 0
   * - (c) functional path inside the top
     - 923 / 770
   * - (d) functional path from or to a partition pin
     - 74 / 64
   * - (e) top-level port: ``req_wdata`` 6,278, ``req_addr`` 2,076, ``req_op`` 544, ``req_be`` 469, others 201
     - 2,126 / 9,568
   * - (f) other
     - 0 / 0
   * - all
     - 8,550 / 16,984

Class (e) takes 56% of the buffers, and the scan neighbours 39%. The partitions' scan pins need none, since
``scan_in`` reaches them straight from the ports and ``scan_out`` is false in the functional mode.

Skew and slack
--------------

Skew here is the capture register's late clock arrival less the launch register's early one, as the hold check
takes them before common path pessimism is removed. "Without" is the hold slack less the delay of the path's hold
buffers, an estimate of the slack had they never been placed. Figures are the 10th percentile, the median and the
90th percentile, in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Skew FF
     - Skew SS
     - Slack FF now
     - Without, FF
     - Without, SS
   * - (a)
     - 35.5 / 39.7 / 44.9
     - 58.9 / 65.3 / 73.3
     - 12.5 / 17.3 / 24.5
     - -6.9 / 3.7 / 7.6
     - 1.7 / 18.1 / 25.8
   * - (c)
     - 37.0 / 43.5 / 47.7
     - 55.8 / 66.2 / 93.4
     - 15.4 / 20.7 / 29.9
     - -3.9 / 3.6 / 9.8
     - 11.7 / 22.6 / 39.1
   * - (d)
     - 148.6 / 149.6 / 157.0
     - 256.6 / 257.8 / 266.5
     - 12.8 / 15.9 / 17.7
     - -2.6 / 1.0 / 2.9
     - 7.0 / 10.6 / 17.1
   * - (e)
     - 43.7 / 46.8 / 48.2 (output ports, to the reference register)
     - 86.3 / 90.3 / 93.4
     - 30.2 / 40.2 / 47.6
     - -31.0 / -22.5 / 4.4
     - -21.8 / -5.6 / 39.3

The skew of class (d) counts to the partition's clock pin, so it holds the partition's own insertion delay; its
timing view takes that back in its hold arcs. FF sets the padding everywhere.

The repair ran at the clock tree stage on estimated wires, with a margin of 5 ps, and the ECO only adds buffers. On
the routed layout, 3,780 of the padded scan ends (3,980 buffers) would meet hold at both corners without their
buffers, and 1,940 of them (2,006 buffers) by 5 ps or more. For the ports the figures are 312 ends (603 buffers)
and 192 (330). These are estimates, since removing a buffer also changes the wire it splits.

Scan neighbours
---------------

The top has 19,269 flops whose scan input comes from another top flop. Chain neighbours sit close together (median
1.4 um apart, 90% within 6 um), yet most of them hang from different clock gates.

.. list-table::
   :header-rows: 1

   * - Neighbour pairs: pairs / padded / buffers
     - top-route-11
   * - same leaf buffer
     - 4,333 / 0 / 0
   * - same clock gate, other leaf
     - 993 / 34 / 42
   * - other clock gate
     - 13,943 / 5,393 / 6,689
   * - all
     - 19,269 / 5,427 / 6,731

The buffer column counts every hold buffer on the way back from a scan input, so a chain shared by two ends counts
twice here (6,731 against 6,582 in the class table). For the padded pairs at FF (SS in brackets), in ps:

.. list-table::
   :header-rows: 1

   * - Padded pairs, median
     - top-route-11
   * - nominal skew, midway between early and late
     - 0.7 (0.9)
   * - skew with the derates, before pessimism removal
     - 39.7 (65.3)
   * - skew after common path pessimism removal
     - 14.4 (25.9)
   * - hold requirement after the launch clock (skew, uncertainty 8 ps, library hold)
     - 28.7 (45.1)
   * - data path without the buffers (clock to QN and wire)
     - 30.8 (60.4)

Cause
-----

The neighbours have no real skew: half of them differ by less than 1 ps. What they have is the 5% early and late
derate on the part of the two clock paths that they do not share. Each clock gate has its own small tree (two levels
below the gate), and the gates hang from leaves of the top's tree that lie far apart in the tree, so two flops 1.4 um
apart typically share only the upper half of a 500 ps path. The derates on the rest come to 14 ps at FF after
pessimism removal. With 8 ps of uncertainty and the flop's hold time the scan input needs about 29 ps after the
launch clock, and the flop's own clock to QN and a short wire give 31 ps. The repair margin of 5 ps then pads about
two pairs in five of those under different gates, and none of the 4,333 pairs under one leaf.

The scan chains are stitched after the first global placement (``flow/l2_bank/scan_stitch.tcl``), in one serpentine
over bands of four rows for each clock, before the clock tree exists. The gates exist by then (they come from the
RTL), but the order ignores them: 72% of neighbour pairs cross from one gate to another.

The ports have a different cause. Their minimum input delay is 0 from the register nearest the mean clock
arrival (``u_hub.gen_station[6].u_station.gen_front[0].payload_n_q[10]``), and the check launches the data at that
register's early arrival and captures it at the capturing register's late one, with no common path removed. At FF
the reference register's clock arrives at 287.6 ps early and 327.6 ps late, and the capture registers' at a median
of 321.4 ps late. The data reaches them at a median of 310.6 ps against a requirement of 335.0 ps. The 34 ps between
the reference's early arrival and the capture's late one, almost all of it derate, is what the 2,099 input ends pay
for, in 9,541 buffers.

Proposal
--------

The smallest change with evidence behind it is in the stitch: order each clock's flops by clock gate first (the
gates in serpentine order by their centre, and each gate's flops in serpentine order among themselves), then cut the
runs as now. Chain lengths stay balanced, and nothing changes after the tree. Pairs under one gate were padded at 34
of 5,326, so class (a) should fall from 6,582 buffers to about the number of gate boundaries in the chains (about 350
pairs, of which about 40% padded), that is about 6,300 fewer buffers, 5% of the top's cells. The trial of
top-route-3 with such an order cut 16,055 to 10,810, which fits.

The risk is the hops between gate groups. They are longer than today's, and the flow times the scan inputs for setup
at 833 ps in the functional mode, since it leaves ``scan_en`` free. The trial read -100.9 ps of setup at SS; a long
hop between groups, timed at the functional period, would explain it, but that was not checked. If it is so, a setup
false path to the scan inputs in the layout flow's view (the shift mode times them at 5 ns) would cover it.

A re-stitch after the tree, with neighbours on one leaf, would clear the rest (0 of 4,333 such pairs padded today)
but changes the netlist between the tree and its hold repair. It would need the scan check and the equivalence run
again, and the DEF's scan order would no longer follow placement. It gains little over the order by gate.

The ports are a question of budget: about 4,900 of their 9,568 buffers are needed on the routed layout at a minimum
input delay of 0, about 2,000 at 20 ps and about 800 at 30 ps (estimates from the same tables, at 12.5 ps a buffer
at FF). A hold budget for the core ports would have to be agreed with the cores' side and written into
``doc/interface.rst``, which gives none today.

Not established
---------------

- The cause of the trial's -100.9 ps at SS. Its database is gone.
- How many buffers a repair on routed wires alone would place. The estimate above neglects the wire each buffer
  splits, and the repair's sizing at FF is not modelled.
- Whether sign-off's shift mode, with ``scan_en`` at 1, reads the same hold need at the scan inputs. The uncertainty
  and the derates are the same, so it should.

Trial: scan order by clock gate
-------------------------------

Run top-trial-12 built the top again from the floorplan in a scratch work tree, with the partition of top-route-11
unchanged, and one change: the stitch puts each clock's flops in groups by clock gate before it cuts the chains (the
gates in serpentine order by the centre of their flops, each group's flops in serpentine order over bands of four
rows, flops on no gate as one group), set for the top only. Chain count and lengths stay as they were (15 chains of
1,280 or 1,281 flops, and 80 on ``fabric_clk``), with 346 gate boundaries along the chains.

.. list-table::
   :header-rows: 1

   * - Hold buffers, ends / buffers
     - top-route-11
     - top-trial-12
   * - after the clock tree (stage report)
     - 16,509
     - 10,868
   * - added by the ECO
     - 475
     - 105
   * - (a) scan neighbour
     - 5,427 / 6,582
     - 195 / 265
   * - (c) functional, inside the top
     - 923 / 770
     - 608 / 923
   * - (d) partition pin
     - 74 / 64
     - 120 / 62
   * - (e) top-level port
     - 2,126 / 9,568
     - 2,358 / 9,723
   * - all, on the final database
     - 8,550 / 16,984
     - 3,281 / 10,973
   * - cells of the top
     - 116,913
     - 113,742

Neighbour pairs under one leaf buffer rose from 4,333 to 15,387, and pairs under different gates fell from 13,943 to
346 (97 of them padded). Setup did not suffer (stage reports, setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, top-route-11
     - top-trial-12
     - Hold WNS, top-route-11
     - top-trial-12
   * - clock tree
     - -0.6
     - +0.7
     - +5.0
     - +5.4
   * - global route (flow's view, ``scan_en`` free)
     - -99.1
     - -76.3
     - -30.9
     - -18.1
   * - detailed route
     - -60.8
     - -36.7
     - -5.5
     - +3.8
   * - ECO and touch-up
     - +12.6
     - +11.8
     - +4.0
     - +5.1

The router left no violation. On the trial's clock tree database, timed at SS with ``scan_en`` free, the worst scan
input has +359.3 ps of setup at the functional period, on the longest hop between groups (332.8 um); the median hop
between groups is 4.9 um. A scan input would need about 900 ps of data delay to fail, so the long hops cannot explain
the -100.9 ps of the earlier trial. The worst setup ends on global routes are functional station-to-port and
hub-to-bank paths, as in top-route-11, and -100.9 ps is about what the present build reads on global routes before
the ECO (-99.1 ps). That earlier figure was most likely read there, but its database is gone, so this is not proved.

The change is not in the signed-off layout: top-signoff-6 was already running on top-route-11 when the trial ended,
and the order must first pass the scan flush, the equivalence proof and a whole sign-off of its own. Because the
stitch script is also a place-stage input of the partition, adopting it rebuilds ``l2_bank`` from placement; its own
order is meant to stay as it is, which a rebuild must confirm. The rise of class (c) by 153 buffers and of class (e)
by 155 was not looked into. Class (e), the core ports, keeps 9,723 buffers either way, since it follows from a
minimum input delay of 0 against the derated clock; only a hold budget agreed with the cores would reduce it.

Adopted: top-route-12
---------------------

Commit ccba0c7 sets the order by clock gate for the top (``SCAN_ORDER = gate`` in ``flow/stronsay_l2/config.mk``;
the partition keeps the order by location). ``make final-stronsay_l2`` then rebuilt the top from its floorplan as
top-route-12. The partition was placed again, since the stitch script is one of its place-stage inputs, and its
placed database, final DEF, abstract and three timing views came out byte for byte as before, so nothing after its
placement was redone. The top's result equals the trial's to the last figure:

.. list-table::
   :header-rows: 1

   * - Hold buffers, ends / buffers
     - top-route-11 (before)
     - top-route-12 (after)
   * - inserted by the clock tree stage's repair
     - 16,509
     - 10,868
   * - added by the ECO's rounds
     - 475
     - 105
   * - (a) scan neighbour
     - 5,427 / 6,582
     - 195 / 265
   * - (c) functional, inside the top
     - 923 / 770
     - 608 / 923
   * - (d) partition pin
     - 74 / 64
     - 120 / 62
   * - (e) top-level port
     - 2,126 / 9,568
     - 2,358 / 9,723
   * - all, on the final database
     - 8,550 / 16,984
     - 3,281 / 10,973

Stage reports: setup +11.8 ps at SS and hold +5.1 ps at FF after the ECO (top-route-11: +12.6 and +4.0). Flat
timing on this layout (``make check-flat``): setup +15.4 ps at SS and hold +4.3 ps at FF in the functional mode,
+81.2 ps and +4.3 ps in the shift mode, no violation. The scan flush (``make checks``: 48 chains, 128 bits through
each) and the reset checks pass on it. Of the 19,269 neighbour pairs, 196 are padded (97 of them under different
gates).

Still open: class (e), 9,723 buffers on the core input ports, follows from the minimum input delay of 0 against the
derated clock and needs a hold budget agreed with the cores (``doc/interface.rst`` gives none). Class (c) rose by
153 buffers and (e) by 155 with the new placement; that was not looked into.

The release layout, top-route-13, adds only the ECO's 15 slew repeaters. ``make report-hold-buffers`` on it gives the
same counts in every class as top-route-12 (10,973 buffers on 3,281 ends, 9,723 of them on top-level ports).

Top-route-15, the layout of the mended register block, was placed and routed again from synthesis. ``make
report-hold-buffers`` on it gives 11,374 buffers on 3,253 ends: (a) scan inputs 239 on 185 ends, (c) inside the top
1,001 on 760, (d) to or from a partition pin 200 on 146, and (e) top-level ports 9,934 on 2,162 (``req_wdata``
6,519, ``req_addr`` 2,355, ``req_op`` 467, ``req_be`` 449). Class (e) is 211 buffers above top-route-13's with the
new placement, for the same reason as before.
