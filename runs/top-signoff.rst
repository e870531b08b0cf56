Top sign-off
============

Run top-signoff-1
-----------------

The first whole sign-off run of ``stronsay_l2`` (``signoff run signoff/stronsay_l2.toml -j 4``, patience 4) ran on the
layout of top-route-4 with its first ECO (three rounds, hold margin 2 ps, only failing hold ends). It was stopped after
3,832 s, once gatesim had passed, because the layout was being rebuilt under it; routing, drc, clocks, sdc, constrained,
exceptions, levels, goals, faults and mutants did not report. Its printout is excerpted in
``runs/stronsay_l2-signoff-1.txt``. Peak memory stayed under 25 GB at 116,609 cells.

Passed: lock, size, placement, design, equiv, grid, rtl (9 of 60,017 compare points by 20,000 random cycles), coverage,
lvs (metal and vias traced; no device extraction for asap7), bench, macros, parasitics, corners, power, gatesim.

Failed, with the fix that followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - structure
     - 16 unread inputs: ``ahb_htrans[0]``, ``ahb_hwdata[2]`` to ``[16]``
     - listed under ``[[allow]]`` with the register map as reason; passes in top-partial-2
   * - crossings
     - 5,448 crossings with no entry
     - seven ``[[crossing]]`` entries: both resets' synchronizers, the raw core reset that gates ``req_ready`` and
       ``rsp_valid``, the register block's handshake synchronizers and its held command and read data, and the scan
       inputs into the partitions; passes in top-partial-2 (9 of 9)
   * - electrical
     - ``test_mode`` unbuffered to all eight partitions: 2.87 ns of slew (limit 0.32); 11 input ports with no buffer
     - ECO step: a repeater at each bank row up the spine, and a buffer on each input port with none among its loads.
       In top-partial-2 one pin is left at 0.369 ns, the first repeater's input
   * - slack
     - setup -0.4 ps at one end (SS), hold -1.9 ps at two ends (FF); shift-mode hold -226 ps at SS on paths from the
       fabric clock to the core clock; ``scan_out[47]`` output hold -4.9 ps
     - ECO margins of 3 ps setup and 5 ps hold; in the shift SDC the functional crossing bound and no hold check
       between the clocks, since no chain crosses them; a shift-mode hold round in the ECO. In top-partial-2 functional setup is +1.4 ps at SS and functional
       hold meets; 4 chains' first flops miss shift hold by up to 50.5 ps at SS, which the router's timer did not show
   * - ir
     - 26.1% on VDD and 21.4% on VSS (limit 2%), worst inside the partitions
     - open: the top's grid reaches the partitions' M5 straps only through via stacks under its M8 straps every
       21.6 um, and M8 and M9 are thin. A denser grid over the partitions is the next change

Run top-partial-2
-----------------

``--only structure,crossings,slack,electrical`` on the layout of top-route-5, 776 s: structure
7 of 7, crossings 9 of 9, electrical 7 of 13 (the slew above), slack 33 of 36 (shift hold above). Figures:
setup_slack_ns 0.001431, hold_slack_ns -0.050472.

top-route-5 is top-route-4 with the ECO described above: 117,015 cells, 16,196 hold buffers, 0 router violations in the
ECO's detailed routing, setup -0.4 ps at SS and hold +5.1 ps at FF in the flow's timing. The project's checks on it:
flat timing (``check-crossing``) meets at every partition pin and reads -0.4 ps at SS on the reset path from
``core_rst_n`` to ``gen_port[0].u_req.event_addr[1]``, with hold +5.1 ps at FF; core_clk insertion 446.3 to 562.9 ps,
skew 55.4 ps; flat 437.7 to 562.9 ps, skew 61.6 ps; SLVT 14.8%; scan shift through all 48 chains passes.

Run top-signoff-2
-----------------

The second whole sign-off run of ``stronsay_l2`` (``signoff run signoff/stronsay_l2.toml -j 4 --record``), on the
layout of top-route-8 at commit 1be4fb8, with the partition of bank-signoff-4. Its printout is excerpted in
``runs/stronsay_l2-signoff-2.txt``.

The run was stopped at the session's end after about 8,000 s, in drc (198 of 331 windows done); drc, levels, goals,
faults, mutants and record did not report. Every check that reported passed but ``slack``: exceptions, constrained,
clocks and sdc (with the old shift SDC) as well as lock, size, structure, design, equiv, placement, crossings (9
entries), coverage, bench, grid, rtl, lvs (metal and vias traced), parasitics, electrical, corners, power, macros, ir
and gatesim.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1 (top-route-4)
     - top-signoff-2 (top-route-8)
   * - Functional setup at SS
     - -0.4 ps
     - +2.9 ps
   * - Functional hold at FF
     - -1.9 ps
     - +4.2 ps
   * - Slew misses
     - 15 pins (test_mode, 2.87 ns)
     - none
   * - Static drop, VDD / VSS
     - 26.1% / 21.4%
     - 1.43% (10.0 mV at ``u_bank7``) / 1.68% (11.8 mV in the south port strip)
   * - Power at the workload
     - not kept
     - 496 mW, 445 mW of it in the eight partitions

The one miss is shift-mode setup on the register block's fabric chain: -1.045 ns at SS from ``scan_in[47]`` into
``u_regs.u_ack_sync.stage1_q[0]`` and -0.522 ns from the chain's last flop to ``scan_out[47]``. The shift SDC timed
every scan port on the core clock's mean arrival, so these two ports, whose chain is clocked by ``fabric_clk``, met the
crossing bound of 833 ps with 546 ps of the core tree and the 1 ns port budget counted into it. The functional SDC
already times them on ``fabric_clk``. With the shift SDC corrected the same way, a partial run on the same layout
(``--only slack,constrained,exceptions,sdc``, run top-partial-4) passed slack 36 of 36, and an early run on the placed
design with it passed sdc, constrained and exceptions.

The drc windows done so far hold markers of many classes (``V5.M6.AUX.2``, ``V4.M5.AUX.2``, ``M4.S.5`` and others, and
``V7.M8.AUX.2`` at the top's M8 straps), which sign-off judges against a stock block's classes only at the end of the
check; that verdict was not reached.

Run top-signoff-3
-----------------

The third whole run (``-j 8 --record``), on the layout of top-route-9 (M8 straps split in three, hold touch-up) at
commit 0da0cdf, with the partition of bank-signoff-5. Its printout is excerpted in ``runs/stronsay_l2-signoff-3.txt``.

It was stopped after drc, in the exceptions check, about 80 minutes in: it had failed ``ir``, and a power and IR run
on the grid of top-route-10 (run top-ir-10, ``--only power,ir``) had passed, so the whole run went to that layout.
levels, goals, faults, exceptions, constrained, clocks, sdc and record did not report.

- drc passed, the first whole verdict of it at the top: 331 of the die's 1,653 windows, 240,193 markers in 11 rules
  that stock blocks break too, none in any other. M6.W.2 no longer appears.
- slack passed 36 of 36 with the corrected shift SDC.
- ir failed: 2.33% on VDD (16.3 mV at ``u_bank7``) and 2.93% on VSS (20.5 mV at ``u_bank7``). The split straps hold
  3.4 times fewer cuts in each M5-to-M8 stack (6,632 against 22,320 V5 cuts on VDD, counted on the floorplan
  database), and the partitions' current reaches M8 only through those stacks.
- mutants: 24 of 30 caught (bar 26) and one more drawn mutant proved equivalent by the check itself; the six
  survivors are those of top-signoff-2, proved equivalent by ``make mutant-proofs``. The control-logic item passed.
- Every other check that reported passed, as in top-signoff-2.

Run top-ir-10 (``signoff run signoff/stronsay_l2.toml --only power,ir``), on top-route-10: M8 strap pairs every
10.8 um in place of 21.6 um, everything else as top-route-9. VDD 1.53% (10.7 mV at ``u_bank7``), VSS 1.67%
(11.7 mV at the south port strip), power 496 mW.

Run top-signoff-4
-----------------

A whole run on the layout of top-route-10 at commit 4e436b3. It was cut off in the exceptions check when its machine
was shut down, and its log went with the build folder, so it decided nothing.

Run top-signoff-5
-----------------

The first whole run of the top that reached its verdict (``-j 8 --record``, about 11,530 s), on a new machine at
commit d3f9365: every result was rebuilt from the committed files, the partition by bank-signoff-6 (SIGNOFF PASS)
and the top by top-route-11, whose stage figures equal top-route-10's. Its printout is excerpted in
``runs/stronsay_l2-signoff-5.txt``.

- Verdict SIGNOFF OPEN: 29 checks passed; the only open item is the mutant check's ``tool:`` row.
- slack 36 of 36 in both modes at every corner: setup +13.4 ps at SS, hold +4.4 ps at FF, 82,114 timed endpoints.
- ir passed: 1.53% on VDD (10.7 mV) and 1.67% on VSS (11.7 mV) from the 720 and 655 bump points; power 496 mW.
- drc passed on 331 of the die's 1,653 windows: 258,974 markers in the 11 rules that stock blocks break too, none in
  any other.
- exceptions, constrained, clocks and sdc passed; levels passed against the partition's report of bank-signoff-6.
- mutants, tried again: 24 of 30 caught (bar 26) and one other proved equivalent by the check, the six survivors
  (8, 25, 27, 28, 29, 30) as before. ``make mutant-proofs`` ran again on the same commit: 12 of 12 as expected (each
  survivor proved equivalent, each control failed). The control-logic item passed.

Mutants at patience 16
----------------------

Run top-mutants-1 (``--only mutants``, commit e775543, patience raised from 4 to 16) took 1,172 s and left the same
six survivors (8, 25, 27, 28, 29, 30): 24 of 30 caught against the bar of 26, "1 others proved equivalent", and the
control-logic item passed. For each survivor the check writes two proof commands, an equivalence proof under a CPU
limit of 20 s and a search under 52 s; their logs are empty, so both ran out of time. A second run with the same
configuration at patience 4, stopped once its proof commands were written, wrote the same commands with the same
limits, file for file. Patience therefore does not reach these proofs, and the row in ``signoff/pending`` stays, with
what the check printed.

Survivors 25 and 28 take the reset term out of the hub queue's control gate enable. A register behind that gate then
misses its reset on silicon whenever it powers up with the gate closed, while in simulation an unknown gated clock
still counts as an edge, so the reset check passed on both. ``make xcheck`` now runs the reset testbench a second time
with the reset taken straight from the pins (test mode), where every gated clock must be known from its first edge
(from the second inside a partition, which registers its reset once more). It fails on both mutants (16 gates each),
and the top's configuration plants both as faults for the ``faults`` check (``--only faults``: 3 of 3 passed).

Run top-signoff-6
-----------------

The whole run (``-j 8 --record``, 12,084 s) at commit 5ee97e8, on the layout of top-route-11 and the partition of
bank-signoff-7, with the top's hand-off views held to a fresh build, patience 16 and the two new reset faults. Its
printout is excerpted in ``runs/stronsay_l2-signoff-6.txt``.

- Verdict SIGNOFF OPEN: 30 checks passed; the only open item is the mutant check's ``tool:`` row.
- rebuilt passed: the committed LEF and the three Liberty files equal those of ``make views-stronsay_l2``.
- slack 36 of 36 in both modes at every corner: setup +13.4 ps at SS, hold +4.4 ps at FF, 82,114 timed endpoints.
- ir: 1.53% on VDD (10.7 mV at ``u_bank7``) and 1.67% on VSS (11.7 mV at the south edge); power 496.5 mW.
- drc passed on the default seed's 331 windows, with 258,974 markers in the 11 stock rules (``runs/top-drc-coverage.rst``).
- faults 3 of 3, the reset check failing on mutants 25 and 28 as planted.
- mutants: 24 of 30 caught (bar 26), the same six survivors; the control-logic item 20 of 20.
- Every figure equals top-signoff-5's, so ``runs/signoff.csv`` did not change.

CI ran in a clean clone of the same commit (35 steps passed, none failed, about 85 minutes). Its rebuild from the
committed files gave both final DEFs, the top's LEF and Liberty and the views' manifest byte for byte as the build
that was signed off. ``make checks`` on the same build passed every check (SLVT 2.2% and 13.9%, 48 chains flushed,
flat timing clean in both modes, 3,216 crossing rows, XCHECK PASS in both runs).

Run top-signoff-7
-----------------

The whole run (``-j 8 --record``, 11,772 s) at commit 3cfba8f, on the layout of top-route-12 (the scan order by
clock gate) and the partition of bank-signoff-8, which passed on the same commit. Its printout is excerpted in
``runs/stronsay_l2-signoff-7.txt``.

- Verdict SIGNOFF FAIL: 29 checks passed, electrical failed, and the mutant check stays open on its ``tool:`` row.
- electrical failed on slew: 10 pins over the library's 320 ps at SS (5 at TT and FF), on eight nets. The worst is
  the enable of a clock gate in bank arbiter 5, 432 ps, driven over 52 um by an INVxp33; five are single loads
  160 to 170 um from a rebuffer cell of the placement's repair (up to 354 ps); one is the inverted ``test_mode``
  (336 ps at ``_4936_/B1``). top-route-11 had none over the limit.
- slack 36 of 36: setup +9.9 ps at SS, hold +4.7 ps at FF (top-signoff-6: +13.4 and +4.4).
- ir 1.53% on VDD (10.7 mV) and 1.58% on VSS (11.1 mV); power 495.1 mW; cell area 16,818 um2 (17,079 before).
- drc passed on the default seed's 331 windows: 234,300 markers in the 11 stock rules.
- rebuilt, levels (against bank-signoff-8), faults 3 of 3, goals and every other check passed.

Cause. The flow's extraction left every via without resistance: the extraction takes a cut's resistance from the
technology, which holds none, while sign-off sets the platform's figures (17.2 ohm on V1 to V3 down to 6.3 ohm on
V8 and V9) before it extracts. Read with sign-off's parasitics, the flow's timer finds the same pins over the limit;
with its own it found none. The net of the inverted ``test_mode`` is also invisible to the flow's timer, since its
SDC holds ``test_mode`` by case analysis. No stage repairs design rules on routed wires (``SKIP_INCREMENTAL_REPAIR``),
and the flow's own repair on the ECO's wires, tried once, buffered 8,823 nets and resized 7,338 cells for 1,091
misses at a 10% margin, mostly for sharper edges that no limit asks for; that trial was stopped.

Fix. ``flow/stronsay_l2/eco_steps.tcl`` sets the cut resistances before each extraction, and the ECO ends with a
slew step (``flow/stronsay_l2/eco.tcl``): each net over the limit at either corner, with ``test_mode`` released for
the check, gets one repeater midway between its driver and the centre of its loads, and its wires are laid again.

Run top-route-13 and the partial run top-eco-2
----------------------------------------------

``make final-stronsay_l2`` with the fix, in a scratch work tree at commit ceab679 (CI's clean clone of 147ca88 then
gave the same final DEF byte for byte). The ECO's slew step found 15 nets over the limit with the vias' resistance
and ``test_mode`` released, placed 15 repeaters (BUFx12f) and laid 32 nets again; a second look found none. The
timing rounds before it read exactly what they read without the vias' resistance. Stage reports after the touch-up:
setup +11.9 ps at SS, hold +5.1 ps at FF. Flat timing: setup +15.1 ps at SS and hold +4.5 ps at FF, both modes clean.

Sign-off was then run on that layout for the checks that an ECO touches (``--only electrical, slack, corners,
parasitics, clocks, routing, lvs, rebuilt, placement, structure, equiv``, ``-j 6``), as top-eco-2:

- electrical 13 of 13 passed: no pin over a slew, capacitance or fanout limit in either mode at any corner.
- slack 36 of 36, corners, parasitics, lvs, rebuilt (the views of top-route-13), placement, structure and equiv
  passed.
- routing passed (6 of 6). The clocks check had not reported after 55 minutes and was stopped without a verdict.
- Slack equals top-signoff-7's: setup +9.9 ps at SS, hold +4.7 ps at FF (+93.4 ps setup at SS in the shift mode).

An earlier partial run on the same flow without the ``test_mode`` release (top-eco-1) left one pin over, the
inverted ``test_mode`` at ``_4936_/B1`` (336 ps at SS), which led to that part of the step. Not run on top-route-13:
drc, ir, power, gatesim, bench and the project checks of the whole run, which no part of the ECO should move but
which only a whole run settles.

Release 1.0: runs bank-signoff-9 and top-signoff-8
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit b40ea75 with an empty ``build/``. Both levels were
built from RTL to GDS and their views in about 45 minutes, with the partition's sign-off beside the top's build. The
top's final DEF, its views and their manifest came out byte for byte as committed (top-route-13). The excerpts are in
``runs/l2_bank-signoff-9.txt`` and ``runs/stronsay_l2-signoff-8.txt``.

- bank-signoff-9: SIGNOFF PASS, 28 checks passed; setup +18.5 ps at SS, hold +4.4 ps at FF, as bank-signoff-8.
- top-signoff-8: SIGNOFF OPEN, 29 checks passed, open only on the mutant check's `tool:` row (24 of 30 caught, the same six survivors); setup +9.9 ps SS, hold +4.7 ps FF; IR 1.53% VDD, 1.58% VSS; 495.1 mW; drc PASS on the default seed
- electrical 13 of 13: the slew fix holds on the release build, with no pin over any limit in either mode.
- drc passed on the default seed's 331 windows (234,682 markers in the 11 stock rules).
- The mutant check drew the same 30 mutants and left the same six survivors undecided, so the ``tool:`` row stands
  as written.
- Both runs report the lock check as not applicable, since the clone has no locked limits beside it; ``signoff lock``
  in the working copy passes on the same commit.
- ``make checks`` on the release build passed (SLVT, clock, scan flush of 48 chains, utilization, channels, flat
  timing in both modes at SS and FF, crossings, flat clock, both reset runs). Flat timing: setup +15.1 ps (func) and
  +81.2 ps (shift) at SS, hold +4.5 ps at FF.

The top's run took 14,009 s, against 11,772 s for top-signoff-7. Its timing audits, one thread each, ran at
half their speed while CI and two seeded drc runs shared the cores in the first three hours.

The partition's release run followed on the same build (``make signoff-release-l2_bank``, bank-release-2, 1,481 s,
excerpt in ``runs/l2_bank-release-2.txt``): SIGNOFF PASS with 29 checks passed.

Release run top-release-1
-------------------------

``make signoff-release-stronsay_l2`` on the same release build, after bank-release-2, with nothing else running
(11,983 s, excerpt in ``runs/stronsay_l2-release-1.txt``). It printed SIGNOFF FAIL with 30 checks passed and one
failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 6596 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL stronsay_l2 (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, antenna

The release bars accept no open row of ``signoff/pending``, so the mutant check's ``tool:`` row, which leaves the
whole run OPEN, fails the release run. The check drew the same 30 mutants on signoff 1.6d and left the same six
survivors (8, 25, 27, 28, 29, 30) undecided, so the row stands as written. Every other figure equals top-signoff-8's
(setup +9.9 ps SS, hold +4.7 ps FF, 495.14 mW, 82,114 timed endpoints, drc PASS with 234,682 stock markers on the
default seed's windows), and the record check passed. Without the CI run and the drc seeds beside it, the run took
11,983 s against top-signoff-8's 14,009 s; the single-threaded timing audits (about 2 h 45 min each) set its length.

The mended register block: runs bank-signoff-10, top-eco-3 and top-signoff-9
------------------------------------------------------------------------------

The register block's AHB side was changed after release 1.0 (commit 192d023), so the top was laid out again
(top-route-14, then top-route-15 after the ECO's port-buffer fix, ``runs/top-route.rst``) on a new machine with an
empty ``build/``. The partition was rebuilt from the same files and its final DEF came out as before.

- bank-signoff-10 (``-j 8 --record``, 799 s, beside the top's build, excerpt ``runs/l2_bank-signoff-10.txt``):
  SIGNOFF PASS, 29 checks passed, with every figure as in bank-signoff-9. Its bench is the top's bench, so the new
  ``resets`` test ran in it.
- top-eco-3 (``--only slack,electrical -j 6``, 820 s) on top-route-14: slack passed (setup +9.7 ps at SS, hold
  +2.1 ps at FF) and electrical failed on four core ports with a gate on the port's net beside a hold buffer. The
  ECO's port step was mended, which gave top-route-15.
- top-signoff-9 (``-j 8 --record``, 8,383 s, excerpt ``runs/stronsay_l2-signoff-9.txt``) on top-route-15: SIGNOFF
  OPEN with 30 checks passed and only the mutant check open on its ``tool:`` row (24 of 30, the same six survivors).
  The lock check passed, and the levels check passed on bank-signoff-10.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1483 s
   PASS  slack        36 of 36 items passed, 1497 s
   PASS  crossings    10 of 10 items passed, 433 s
           note: listed with a reason, and not verified: other/fabric_rst_n, other/core_rst_n, static/scan_in
   OPEN  mutants      1 of 2 items passed, 5110 s
   PASS  drc          3 of 3 items passed, 5679 s
   SIGNOFF OPEN stronsay_l2 (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-8 (top-route-13)
     - top-signoff-9 (top-route-15)
   * - Setup WNS at SS / hold WNS at FF
     - +9.9 / +4.7 ps
     - +7.3 / +2.0 ps
   * - Static IR drop, VDD / VSS
     - 1.53% / 1.58%
     - 1.53% / 1.72%
   * - Workload power
     - 495.1 mW
     - 495.0 mW
   * - Synthesized cells of the top's own logic
     - 66,858
     - 66,887
   * - Wire length
     - 2.156 m
     - 2.134 m
   * - drc, default seed
     - PASS, 234,682 stock markers
     - PASS, 250,459 stock markers in 11 rules
   * - rtl check, compare points on random cycles
     - 9 of 60,017
     - 8 of 60,017

The crossing check takes the new ``fabric_rst_n`` entry (scheme other) on its reason, as it does the core reset's,
and prints it as not verified; the bench's ``resets`` run is what checks it. The run shared the machine with CI in a
clean clone for its first hour and with two seeded drc runs near its end. ``make checks`` on the same layout passed
(SLVT 15.2%, clock trees, scan flush of 48 chains, utilization, channels, flat timing with setup +14.9 ps func and
+118.3 ps shift at SS and hold +5.1 ps at FF, 3,216 crossing rows, both reset runs), as did the view check, the pin
order check and each own check's fault case.
