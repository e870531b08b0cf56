Top routing
===========

The first routing of ``stronsay_l2`` took six runs. Each changed one cause that the previous run's report showed.
Timing figures are the flow's own (the router's timer on extracted wires, or on global routes where so marked), with the
scan ports held as in sign-off; paths through the SRAMs rest on their typical-only view and are estimates.

Pin access
----------

Global routing first stopped before it began: the router found no access point on any of the partition's 1,584
instance pins. A one-instance test with the partition's abstract reproduced it. Without the abstract's M4
obstruction every pin had access; with it cut back one track pitch around each pin (0.048 um), none did. The
obstruction counts as wide metal, whose spacing rule asks more than the layer's minimum, and at 1.5 pitches every
pin had access. ``flow/l2_bank/abstract.py`` now cuts 1.5 pitches; the views were written again from the same
routed partition.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-grt-1
     - 84 um spine, 25% of each layer kept back
     - global routing stopped on congestion: 8,152 nets had to cross a 31 um band of the hub for 8,088 tracks;
       demand 155% at the peak, 84,017 gcell overflows in the last pass
   * - (placement trial)
     - each bank's mux split into a north and a south half in the RTL
     - nets across the hub's middle at y = 266 um: 3,058 for 3,855; at 290 um 3,400 for 3,325. Synthesis gave
       72,269 cells for 66,896, over the 72,000 ceiling. Not kept
   * - top-route-1
     - 110 um spine, 15% kept back; buses held to M6 and M7
     - global routing passed (106 gcell overflows, setup -8.3 ps at SS on global routes). The detailed router left
       399,141 violations after its first pass, 101,804 of them shorts on M7 all along the spine, and 327,976 after the
       second, and stopped: the strip-to-hub buses and their repeaters filled the spine's M7
   * - top-route-2
     - buses on M3 to M7
     - 0 router violations; setup -48.2 ps at SS, hold +4.7 ps at FF; 159,556 cells, 30,627 of them hold buffers
   * - top-route-3
     - buses on M4 to M7
     - 0 router violations; setup +2.2 ps at SS, hold +5.7 ps at FF; 162,546 cells, 32,174 hold buffers. Repair
       on global routes found one slew violation yet buffered 35,730 nets (38,691 buffers), most of them into or
       over the partitions for sharper edges that no limit asks for, and added 9,723 hold buffers behind them
   * - top-route-4
     - no repair on global routes; ECO rounds on extracted wires
     - after detailed routing setup -44.3 ps at SS (TNS -1.6 ns), hold -4.0 ps at FF at 36 ends; 116,571 cells,
       0 router violations. See the ECO below

A scan order that keeps the flops of one clock gate together was tried on the top-route-3 settings. After the
clock tree it had 10,810 hold buffers for 16,055, but setup at SS read -100.9 ps for +2.6; the cause was not
looked into, and the change was not kept.

ECO of top-route-4
------------------

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup, SS
     - Hold, FF
     - Cells added
   * - one round, hold margin 5 ps
     - -8.4 ps
     - +6.4 ps
     - 8,693 (8,513 hold buffers for 36 failing ends)
   * - three rounds, hold margin 2 ps
     - 0.0 ps
     - +5.0 ps
     - 8,513
   * - three rounds, only the failing hold ends (kept)
     - +0.2 ps
     - +2.1 ps (+1.5 ps with the scan ports held)
     - 38

The hold repair pads every end that meets by less than its margin at both corners, and the routed top met hold at
SS by only 4.5 ps, so either margin padded thousands of ends that met. The kept ECO pads only the 36 ends that miss.

Final layout (top-route-4, commit 6632e78)
------------------------------------------

- Die 283.824 x 568.080 um, eight partitions in two columns, 2.16 um channels, spine 110.16 um.
- 116,609 cells (clock tree 1,812 cells, 16,093 hold buffers), SLVT 14.8%, 66% of the die used with the partitions.
- 0 router violations; wire 2.15 m, 1.82 million vias.
- Flow timing: setup +0.2 ps at SS, hold +1.5 ps at FF.
- Project checks on it: ``check-crossing`` (flat, both levels' extracted parasitics, all eight copies) setup +0.2 ps
  at SS and hold +2.1 ps at FF, every partition-crossing pin within its budget; ``check-clock-stronsay_l2``
  core_clk insertion 446.2 to 563.0 ps, skew 55.6 ps, partitions' clock pins at 280.3 to 335.9 ps;
  ``check-clock-flat`` 437.7 to 563.0 ps, skew 61.7 ps over 36,165 registers; ``check-channels`` 2.16 um;
  ``check-slvt-stronsay_l2`` 14.8%.
- The flow's own IR analysis, with its default activity and every M9 strap as a source, read 5.12% on VDD and
  4.98% on VSS. Sign-off's, at the workload's activity from the bump positions, is in the sign-off record.

Top-route-6: ECO with the test_mode port repeater and a shift round
--------------------------------------------------------------------

The layout of top-route-5, rebuilt byte for byte on a new machine, with two ECO changes: a repeater beside the
``test_mode`` port, and the shift-mode hold round reading the shift SDC after the functional one's false paths from
``scan_in`` were reset. A partial sign-off (``--only slack,electrical``) on it showed both were wrong in part:

- The slew miss was not at the port's repeater but at the north repeater, 0.375 ns at SS, whose input one bank pitch
  (132 um) of wire and the next repeater drive.
- Shift hold at the chains' first flops met (+1.2 ps), but the shift round, timing the shift SDC on top of the
  functional one in one session, padded the fabric chain by about a nanosecond: shift setup -1.048 ns from
  ``scan_in[47]`` and -0.454 ns at ``scan_out[47]`` output.

Sign-off's IR check on this layout (power and ir only) read 26.1% on VDD at ``u_bank3``. Its voltage file shows why:
each partition's current enters at the middle of each of its M5 pin shapes, and with one shape per strap that is the
partition's middle row, 11 um of 0.12 um M5 from the nearest via stack. Estimates with the router's own IR solver on
this layout, the grid rebuilt, sign-off's instance powers, the kit's resistances and the bump points (runs ir-lab-A
to E; VSS did not solve in these estimates, since the rebuilt grid left the die's bottom rail unconnected):

.. list-table::
   :header-rows: 1

   * - Run
     - Partition pins
     - M8
     - M9
     - VDD drop
   * - sign-off, ir only
     - one shape a strap
     - 1.6 um every 21.6 um a pair
     - one 1.6 um strap a bump column
     - 183 mV (26.1%)
   * - ir-lab-A
     - 5.4 um pieces
     - 1.6 um, 21.6 um
     - one strap a bump column
     - 13.8 mV
   * - ir-lab-C
     - one shape a strap
     - 2 um, 10.8 um
     - 2 um straps of both rails in turn, 6.4 um apart
     - 50.7 mV
   * - ir-lab-B
     - 5.4 um pieces
     - 2 um, 10.8 um
     - interleaved, 6.4 um
     - 2.5 mV
   * - ir-lab-E
     - 5.4 um pieces
     - 1 um, 10.8 um
     - interleaved, 6.4 um
     - 3.9 mV
   * - ir-lab-D (kept)
     - 5.4 um pieces
     - 2 um, 21.6 um
     - interleaved, 6.4 um
     - 5.5 mV

We kept D: its M8 stacks stand where they stood, so the spine's M6 and M7 lose no more tracks.

Top-route-7: new grid, revised budgets, rebuilt partition
---------------------------------------------------------

Changes: the partition rebuilt with its revised budgets (``runs/budget-revision.rst``) and its supply pins written as
5.4 um pieces; the top's grid of ir-lab-D; in the ECO, a ``test_mode`` repeater at every bank row and midway between
rows, and no shift round; in the functional SDC, the false path from ``scan_in`` for setup only, so that the main
repair rounds pad the first flop of each chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7
   * - Setup WNS at SS after the ECO (ECO's timer, two corners)
     - +2.2 ps
     - +2.7 ps
   * - Setup WNS at SS (stage report, SS alone)
     - not kept
     - -2.7 ps (TNS -9.0 ps), at input ports into clock-gate enables
   * - Hold WNS at FF after the ECO
     - +4.8 ps (+5.1 ps after its shift round)
     - +4.9 ps
   * - Cells (hold buffers)
     - not counted (top-route-5: 117,015 and 16,196)
     - 122,907 (21,136)
   * - Router violations
     - 0
     - 0
   * - Flat setup / hold (check-crossing)
     - +2.2 ps / +5.0 ps
     - +2.2 ps / +2.4 ps
   * - core_clk insertion, skew (check-clock)
     - 446 to 563 ps, 55 ps
     - 448.0 to 554.9 ps, 43.9 ps
   * - SLVT share
     - 14.8%
     - 13.3%

The top's equivalence proof passes on this netlist (free registers, 8 partitions compared at their pins). Scan shift
passes through all 48 chains, and the floorplan, channel and clock checks pass.

Sign-off's IR check on top-route-7 (power and ir only, run ir2) read 2.15% on VDD (15.0 mV at ``u_bank7``) and 1.8% on
VSS (12.7 mV in the south port strip). VDD's bumps stood in five columns, the last 47 um from the east edge, and VSS's
first row 50 um above the south edge; the port strips along both edges dropped 10 to 15 mV. The bump plan was changed
so that each rail's rows are shifted by half a pitch and the array is centred, at the same density
(``scripts/bump_sources.py``); the layout did not change.

Top-route-8: 10 ps of setup margin in the ECO
---------------------------------------------

The stage report of top-route-7, which times the slow corner alone as sign-off does, read -2.7 ps at SS from input
ports into clock-gate enables, where the ECO's own timer, with both corners loaded, had read +2.7 ps. The input
delays count from the mean clock arrival, and in the two-corner session that reference came out 5.4 ps later. The
ECO's setup margin went from 3 to 10 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
   * - Setup WNS at SS (stage report)
     - -2.7 ps
     - +5.7 ps
   * - Hold WNS at FF (stage report)
     - not read
     - +3.9 ps
   * - Flat setup / hold (check-crossing)
     - +2.2 / +2.4 ps
     - +8.4 / +2.4 ps

Top-route-9 and 10: split M8 straps, hold touch-up after the ECO, M8 pairs every 10.8 um
-----------------------------------------------------------------------------------------

The drc windows that top-signoff-2 finished (224 of 331) carried one rule that stock blocks do not break and that
lay away from the window edges: M6.W.2, M6 at most 0.64 um across, 496 markers. Each sat on the M6 pad of a via stack
from M5 up to a 2 um M8 strap; a stack's pad is as tall as the strap above it (1.992 um). Each M8 strap is now three
of 0.6 um, 0.1 um apart, over the same 2 um, which gives pads of 0.51 um (measured on the rebuilt grid, router
session on the floorplan database). The deck run on a clip of the new GDS at the first window of top-signoff-2 shows
no M6.W.2 and 10 V7.M8.AUX.2 markers (a stock class) against 36.

The new grid changed the placement a little, and the clock tree came out later with the same settings. The ECO's
two-corner timer and the single-corner stage reports then disagreed more than before at the ports: the reference
register of the port budgets (the register nearest the mean arrival) is chosen over both corners in the ECO and
for one corner in sign-off. Run top-route-9a kept the ECO of top-route-8 (setup margin 10 ps); top-route-9 raised
the setup margin to 16 ps and added the hold touch-up stage (``flow/stronsay_l2/touchup.tcl``), which pads each
hold end that the ECO's single-corner reports list within 3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-8
     - top-route-9a
     - top-route-9
   * - Setup WNS at SS, ECO's timer (two corners)
     - +10.0 ps
     - +10.2 ps
     - +14.7 ps
   * - Setup WNS at SS, stage report (SS alone)
     - +5.7 ps
     - +1.2 ps
     - +8.7 ps
   * - Hold WNS at FF, ECO's timer (two corners)
     - not kept
     - +5.0 ps
     - +5.1 ps
   * - Hold WNS at FF, stage report (FF alone)
     - +3.9 ps
     - -1.7 ps (3 output ports)
     - -2.0 ps after the ECO; +2.7 ps after the touch-up (33 ends, 33 buffers)
   * - core_clk insertion at SS, skew (check-clock)
     - 448.0 to 554.9 ps, 43.9 ps
     - 551.9 to 676.9 ps, 51.9 ps
     - 551.8 to 676.9 ps, 52.0 ps
   * - Flat setup at SS / hold at FF (check-crossing)
     - +8.4 / +2.4 ps
     - not run
     - +14.7 / +5.1 ps; 1,608 crossing pins within budget
   * - Cells (hold buffers)
     - 122,907 (21,136)
     - 116,746 (16,239)
     - 116,780 (16,273)
   * - Router violations
     - 0
     - 0
     - 0
   * - Global-route overflow
     - 48 gcell overflows
     - 30
     - 30

Top-route-9a and top-route-9 share every stage up to the ECO; both runs of those stages gave the same figures. In
top-route-9 the project's checks pass: SLVT 13.3%, channels 2.16 um, scan 48 chains of 128 bits, flat skew 66.4 ps
(insertion 535.5 to 676.9 ps across the hierarchy). The tree's later insertion is not explained yet: the tree
settings did not change, and the port budgets count from the mean arrival, so it moves no budget.

Top-route-10 halves the M8 pitch (pairs every 10.8 um), since sign-off read 2.33% and 2.93% of static drop on
top-route-9 (top-signoff-3). Its placement and tree came out differently again, nearer to top-route-8:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-9
     - top-route-10
   * - core_clk mean arrival at SS (stage report after the tree)
     - 636.1 ps
     - 508.2 ps
   * - Setup WNS at SS, after the global route (ECO's timer)
     - -28.0 ps
     - -60.8 ps
   * - Setup WNS at SS, ECO's timer / stage report
     - +14.7 / +8.7 ps
     - +7.9 / +12.6 ps
   * - Hold WNS at FF, ECO's timer / stage report
     - +5.1 / +2.7 ps (after the touch-up)
     - +4.0 / +4.0 ps (nothing within 3 ps, so no touch-up)
   * - Router violations
     - 0
     - 0
   * - Global-route overflow
     - 30
     - 27
   * - Static drop VDD / VSS (sign-off)
     - 2.33% / 2.93% (top-signoff-3)
     - 1.53% / 1.67% (top-ir-10)

Two builds of top-route-10 from the same files, one in a second work tree and one in the project, gave the same
final DEF and netlist byte for byte.

A third build, run top-route-11, on a new machine at commit d3f9365 with every result rebuilt from the committed
files, gave the stage figures of top-route-10 again: setup +12.6 ps at SS, hold +4.0 ps at FF, 116,913 cells,
global-route overflow 27 and 0 router violations.

The M8 grid as built
--------------------

``flow/stronsay_l2/pdn.tcl`` asks for each M8 strap as three straps of 0.6 um, 0.1 um apart. The final DEF of
top-route-11 holds 105 M8 straps of 0.6 um, one of each rail every 10.8 um (52 VDD, 53 VSS), at the offset of the
first piece only; the power grid step drops the other two without a message. The M6.W.2 fault went away because
each strap is 0.6 um wide, and the IR figures of top-ir-10 and top-signoff-5 were read on this grid, so they stand.
The script and its comment still ask for three pieces. Top-route-14 rebuilt the top from synthesis for the register
block's reset mend alone, with the script unchanged, and its final DEF holds the same M8 straps.

Top-route-14 and 15: the mended register block
----------------------------------------------

The register block's AHB side now holds its request to the core side down while ``fabric_rst_n`` is low and its own
synchronized reset has not yet arrived (commit 192d023). That changes the top's RTL, so the top was laid out again
from synthesis with the flow of top-route-13 (``make final-stronsay_l2``, on a new machine with an empty ``build/``,
15 cores, ``FLOW_THREADS`` = 8). The partition was rebuilt from the same files and came out as before, and the whole
top flow from synthesis to the final GDS took about 15 minutes.

The small netlist change moved the placement and the tree, and the global route came out worse than top-route-13's.
The detailed router still ended with no violation, and the ECO's repair rounds closed setup from -52.9 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-13
     - top-route-14
     - top-route-15
   * - Setup WNS at SS after the global route (flow's timer)
     - not kept
     - -82.4 ps (TNS -8,166 ps), 401 ends listed
     - as top-route-14
   * - Global-route overflow (gcell edges)
     - not kept (27 in top-route-11)
     - 91
     - as top-route-14
   * - Setup WNS at SS, ECO's timer / stage report
     - not kept / +11.9 ps
     - +14.2 / +7.7 ps
     - +15.0 / +7.9 ps
   * - Hold WNS at FF, stage report
     - +5.1 ps
     - +5.1 ps
     - +5.1 ps
   * - Input ports buffered by the ECO
     - not kept
     - 278
     - 283
   * - Cells / hold buffers
     - 113,742 (top-route-12) / 10,973
     - 112,449 / 11,375
     - 112,453 / 11,374
   * - Router markers after the last re-route, open nets
     - 0 (route stage count)
     - 0, 0
     - 0, 0

The worst paths after the global route were the response crossbar's, from the hub's stations to the ports' response
heads (``u_hub.gen_station[5].u_station.gen_front[0].payload_n_q[47]`` to ``gen_port[7].u_rsp.head_n_q[55]``), the
class that the ECO has repaired on every layout so far.

Sign-off's slack and electrical checks on top-route-14 (top-eco-3, ``--only slack,electrical -j 6``, 820 s) passed
slack (setup +9.7 ps at SS, hold +2.1 ps at FF) and failed electrical on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 818 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: req_addr[2], req_addr[317], req_op[2], req_op[3]

Each of the four nets reached a gate (an AND2, an XOR2 and an AND3) and also a hold buffer or a rebuffer. The ECO's
port step skipped every port with a buffer among its loads, so a gate beside a buffer stayed on the port. The step
now buffers every port whose net reaches a cell other than a buffer, and runs again after the repair rounds, where it
found none. Top-route-15 is that ECO on the routed database of top-route-14; the stages before it were not redone.

The final database goes through the new route check of the flow gate: the router's markers after the last
re-route (the ECO's slew step) and the signal nets without a wire, both 0. Scripts of earlier layouts are all still
in use, so nothing was retired.
