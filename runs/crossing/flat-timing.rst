Flat timing in both modes
=========================

Flat timing reads the top's netlist with the partition's netlist and extracted parasitics in each of the eight
copies of ``l2_bank``. It used to time the functional mode only, so the scan chains, which enter every copy, were not
timed across the boundary. ``make check-flat`` now times both modes at SS and FF, one corner a session, and beside
each session it times the partition alone with its own SDC of the mode on the same netlist and parasitics, as its
sign-off does. ``make check-crossing`` and ``make crossing-report`` read the same sessions. The figures below are
from the final databases of both levels of top-route-12 (commit ccba0c7), read with the flow's timer, unless a run
is named. ``runs/crossing/crossing_report.txt`` holds the same tables for the current layout.

Results
-------

.. list-table:: Whole design, top-route-12 (commit ccba0c7), ps
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Violating endpoints
     - Worst setup path
     - Worst hold path
   * - func, SS
     - +15.4 / 0
     - +16.7 / 0
     - 0 / 0
     - ``core_rst_n`` to ``req_ready[12]``
     - hub grant register to another arbiter's grant register, at its scan input
   * - func, FF
     - +180.3 / 0
     - +4.3 / 0
     - 0 / 0
     - ``core_rst_n`` to ``rsp_valid[15]``
     - ``req_addr[509]`` to port 15's request register
   * - shift, SS
     - +81.2 / 0
     - +16.7 / 0
     - 0 / 0
     - AHB command register to ``count_reject_q[29]``, across the clocks
     - as in func at SS
   * - shift, FF
     - +416.1 / 0
     - +4.3 / 0
     - 0 / 0
     - as at SS
     - as in func at FF

The layout of top-route-11 (commit d3f9365, the scan order by location) read +12.6 ps of setup at SS and +4.0 ps of
hold at FF in the functional mode, and +148.1 ps of setup at SS in the shift mode. The shift mode's worst path is a
register block path that crosses from ``fabric_clk`` to ``core_clk``, not a scan path.

Each of the four flat sessions took 16 to 19 s and up to 1.5 GB on four threads, and each partition session under
2 s. The whole of ``make -j2 check-flat`` took 46 s, and 75 s one session at a time.

What flat timing reads that sign-off does not
---------------------------------------------

Sign-off times the top with the partition as its Liberty view, and the partition alone against its port budgets.
Flat timing reads the real clock and the real arrivals on both sides of every pin.

The clock reaches each copy's registers about 320 ps later than it reaches the partition alone: the mean late
arrival at SS is 541 to 545 ps across the copies against 217.7 ps alone (332 to 335 ps against 122.2 ps at FF). The
top's tree is common to both ends of a path inside a copy, and the timer removes its pessimism, so the worst path
between a copy's own registers reads exactly what the partition alone reads, in every copy and both orientations:
+16.8 ps setup at SS (an SRAM read into the result register) and +6.6 ps hold at FF. Every copy takes the same SPEF,
so the mirrored copies have the same parasitics inside as the others.

At the pins the two views differ. The partition alone meets its budgets with +18.2 ps of setup at SS (``rsp_op``)
and +4.6 ps of hold at FF (``rsp_credit``). Flat timing puts the worst crossing paths elsewhere: +15.4 ps of setup
at ``u_bank6/req_wdata[18]`` and +5.4 ps of hold at ``u_bank4/rsp_data[3]``. The request inputs arrive later than
their budgets allow, by up to 102.2 ps on ``req_wdata``, 90.7 ps on ``req_word`` and 23.8 ps on ``core_rst_n`` (693
input pins in all), and close on the time that the partition leaves unused inside, +97.6 ps on ``req_wdata`` alone. Neither level's sign-off
sees such an overrun, since each passes with its own side. Every output arrives within its budget, by 26.3 ps at the
least for setup and 30.3 ps for hold.

The hold margin at the pins depends on the copy and not on the orientation: +5.4 ps in ``u_bank4``, +5.8 ps in
``u_bank5`` and +6.2 ps in ``u_bank3``, against +25.9 to +54.8 ps in the other five.

In the shift mode each of the 32 chains of the copies starts at one of the top's ``scan_in`` ports and ends at a
``scan_out`` port. No chain runs from one copy into another, so the chains cross a boundary only between the top's
ports and one copy. Those paths are timed for the first time: ``scan_in`` +3,183.5 ps setup at SS and +25.9 ps hold
at FF, ``scan_out`` +3,154.3 ps and +92.7 ps (top-route-12). The partition alone reads +5.2 ps of hold at ``scan_in``. Hold in the
shift mode is otherwise the functional mode's, because the flops' data pins keep their hold checks with ``scan_en``
at 1.

Changes to the flat check
-------------------------

Three things in the old check read wrong, and each is fixed in ``checks/flat_design.tcl`` or ``checks/crossing.tcl``.

* The top's SDC has no SRAM, so the partition's 10% derate on the SRAM's typical-only view was missing inside the
  copies. The session now sets it. Without it the worst path inside ``u_bank0`` read +29.5 ps at SS and missed the
  SRAM read path at +16.8 ps.
* The parasitics were read after the SDC, whose budgets take their reference register from the clock arrivals. The
  partition alone read its worst hold at FF as -0.2 ps that way, not the +4.6 ps of its own final report; with the
  parasitics first it reads +4.6 ps. The whole design's figures did not move.
* The boundary arrival was read from the points of each path, and the timer returned no pin for them over a
  stretch of about a thousand paths, after the first thousand of a session. 504 of the 1,608 rows at SS (in
  ``u_bank2`` to ``u_bank5``) had no arrival. It is now read from the leaf pins of the copy's own net at the pin, and
  no row lacks one. The slacks were not affected: 28 rows of that stretch agree with single queries in a fresh
  session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Modes and corners
     - func at SS and FF
     - func and shift at SS and FF
   * - Rows of a copy's pin
     - 1,608
     - 3,216
   * - Rows without a boundary arrival at SS
     - 504
     - 0
   * - Worst path inside a copy, setup at SS
     - +29.5 ps
     - +16.8 ps
   * - Flat setup WNS SS / hold WNS FF, func
     - +12.6 / +4.0 ps
     - +12.6 / +4.0 ps

What is not checked
-------------------

``check-crossing`` fails on a negative path slack, on a timed pin without a path or a budget, and on an output that
arrives after its budget. An input that overruns the top's share is listed but does not fail, since the budget
revision let the top take what the partition leaves over and flat timing holds the whole path. The flow's timer
reads the partition at +16.8 ps of setup and +4.6 ps of hold where sign-off's timer reads +18.5 ps and +4.4 ps, and
every path through the SRAM rests on its typical-only view. ``check-flat`` is in ``make checks`` but not yet a CI step of its own; CI's
``check-crossing`` step runs the same four sessions.
