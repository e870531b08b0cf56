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
   * - top-grt-1
     - ``stronsay_l2``
     - 742b0cd, 84 um spine
     - global routing, stopped on congestion
     - not read
     - not read
     - not read
     - 84,017 gcell overflows, 155% at the peak
     - not routed
     - 257.904 x 568.080 um
   * - top-route-1
     - ``stronsay_l2``
     - 742b0cd, 110 um spine, buses on M6 and M7
     - detailed routing, stopped
     - -8.3 (global routes)
     - -64.6 (global routes)
     - +5.5 (FF, global routes)
     - 106 gcell overflows
     - 327,976
     - 283.824 x 568.080 um
   * - top-route-2
     - ``stronsay_l2``
     - 742b0cd, buses on M3 to M7
     - detailed routing
     - -48.2
     - -3,785
     - +4.7 (FF)
     - not read
     - 0
     - 159,556 cells
   * - top-route-3
     - ``stronsay_l2``
     - 742b0cd, buses on M4 to M7
     - detailed routing
     - +2.2
     - 0
     - +5.7 (FF)
     - not read
     - 0
     - 162,546 cells
   * - top-route-4
     - ``stronsay_l2``
     - 6632e78
     - ECO and GDS
     - +0.2
     - 0
     - +1.5 (FF)
     - 106 gcell overflows
     - 0
     - 283.824 x 568.080 um, 116,609 cells
   * - top-route-5
     - ``stronsay_l2``
     - this record's commit
     - ECO with design rules and margins, GDS
     - -0.4 (flow); +1.4 (sign-off, partial)
     - -0.4 (flow)
     - +5.1 (FF, flow); functional hold met in sign-off, shift hold -50.5
     - 106 gcell overflows
     - 0
     - 283.824 x 568.080 um, 117,015 cells
   * - top-signoff-1
     - ``stronsay_l2``
     - top-route-4 layout
     - whole sign-off, stopped after gatesim
     - -0.4 (sign-off)
     - not read
     - -1.9 (FF, sign-off)
     - not read
     - not reported
     - IR drop 26.1% VDD, 21.4% VSS
   * - bank-signoff-3
     - ``l2_bank``
     - 0fc6a3e
     - whole sign-off, rebuilt on a new machine
     - +32.1
     - 0
     - +6.8
     - not read
     - 0
     - FAIL on faults only: the placed DEF that one fault's check reads had not been written
   * - top-route-6
     - ``stronsay_l2``
     - d905fdf, ECO edits not kept
     - ECO with a port repeater and a shift round, GDS
     - +2.2 (flow); -1,048 (shift, sign-off partial)
     - 0 (flow)
     - +4.8 (FF, flow); shift hold +1.2 (sign-off partial)
     - 106 gcell overflows
     - 0
     - IR 26.1% VDD in sign-off (power and ir only); slew 0.375 ns at the north test_mode repeater
   * - bank-signoff-4
     - ``l2_bank``
     - cba4b2e
     - whole sign-off with the revised budgets
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS, 28 checks; 9,702 cells
   * - top-route-7
     - ``stronsay_l2``
     - 5fe824d
     - new grid, revised budgets, ECO, GDS
     - +2.7 (ECO, two corners); -2.7 (stage report, SS alone)
     - -9.0 (stage report)
     - +4.9 (FF)
     - 48 gcell overflows
     - 0
     - 283.824 x 568.080 um, 122,907 cells; IR 2.15% VDD, 1.8% VSS in sign-off (power and ir only)
   * - top-route-8
     - ``stronsay_l2``
     - 9a58200
     - ECO with 10 ps of setup margin, GDS
     - +5.7 (stage report); +8.4 (flat)
     - 0
     - +3.9 (FF, stage report); +2.4 (flat)
     - 48 gcell overflows
     - 0
     - 283.824 x 568.080 um
   * - top-signoff-2
     - ``stronsay_l2``
     - 1be4fb8, top-route-8 layout
     - whole sign-off, stopped in drc at the session's end
     - +2.9 (functional); -1,045 (shift, fabric chain ports)
     - not read
     - +4.2 (FF)
     - not read
     - 0 (sign-off routing check)
     - IR 1.43% VDD, 1.68% VSS; electrical, clocks, sdc, constrained, exceptions pass
   * - top-partial-4
     - ``stronsay_l2``
     - 86d4700 shift SDC, top-route-8 layout
     - slack with the corrected shift SDC
     - +2.9 (functional); shift met
     - 0
     - +4.2 (FF)
     - not read
     - not read
     - slack 36 of 36
   * - bank-signoff-5
     - ``l2_bank``
     - 6ec2bfb
     - whole sign-off again, before the top's third whole run
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS, 28 checks; the same figures as bank-signoff-4
   * - top-route-9a
     - ``stronsay_l2``
     - 0aadc15
     - M8 straps split for the M6 width rule, ECO of top-route-8, GDS
     - +1.2 (stage report)
     - 0
     - -1.7 (FF, stage report, 3 output ports)
     - 30
     - 0
     - 283.824 x 568.080 um
   * - top-route-9
     - ``stronsay_l2``
     - 0da0cdf
     - ECO setup margin 16 ps, hold touch-up, GDS
     - +8.7 (stage report); +14.7 (flat)
     - 0
     - +2.7 (FF, stage report); +5.1 (flat)
     - 30
     - 0
     - 283.824 x 568.080 um
   * - top-signoff-3
     - ``stronsay_l2``
     - 0da0cdf, top-route-9 layout
     - whole sign-off, stopped after drc for the grid of top-route-10
     - met (slack 36 of 36)
     - 0
     - met
     - not read
     - 0 (sign-off routing check)
     - drc PASS; IR 2.33% VDD, 2.93% VSS (fail)
   * - top-ir-10
     - ``stronsay_l2``
     - grid of dd436fc, built in a second work tree before the commit
     - power and ir only
     - not read
     - not read
     - not read
     - not read
     - not read
     - IR 1.53% VDD, 1.67% VSS
   * - top-route-10
     - ``stronsay_l2``
     - dd436fc
     - M8 pairs every 10.8 um, ECO, touch-up (nothing to pad), GDS
     - +12.6 (stage report); +12.6 (flat)
     - 0
     - +4.0 (FF, stage report); +4.0 (flat)
     - 27
     - 0
     - 283.824 x 568.080 um
   * - top-signoff-4
     - ``stronsay_l2``
     - 4e436b3, top-route-10 layout
     - whole sign-off, cut off in the exceptions check when its machine was shut down; its log was lost with the
       build folder, so it decided nothing
     - not kept
     - not kept
     - not kept
     - not read
     - not kept
     - not kept
   * - bank-signoff-6
     - ``l2_bank``
     - d3f9365
     - whole sign-off on a new machine, every result rebuilt from the committed files
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS, 28 checks; IR 0.24%
   * - top-route-11
     - ``stronsay_l2``
     - d3f9365
     - top-route-10 rebuilt on the new machine by ``make final-stronsay_l2``
     - +12.6 (stage report); +12.6 (flat)
     - 0
     - +4.0 (FF, stage report); +4.0 (flat)
     - 27
     - 0
     - 283.824 x 568.080 um, 116,913 cells
   * - top-signoff-5
     - ``stronsay_l2``
     - d3f9365, top-route-11 layout
     - whole sign-off in every mode (``-j 8 --record``), with the partition of bank-signoff-6
     - +13.4
     - 0
     - +4.4
     - not read
     - 0 (sign-off routing check)
     - SIGNOFF OPEN only for the mutants tool row: 29 checks passed; IR 1.53% VDD, 1.67% VSS; 496 mW
   * - bank-signoff-7
     - ``l2_bank``
     - 2eb3553 (inputs equal at 5ee97e8)
     - whole sign-off under the new locked limits (die-area goal, cell ceiling 16,000)
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS, 29 checks; die 11,253 um2; 7,959 synthesized cells
   * - top-mutants-1
     - ``stronsay_l2``
     - e775543
     - ``--only mutants`` at patience 16
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24 of 30 caught (bar 26), the same six survivors; their proofs stop at 20 s and 52 s of CPU at any patience
   * - top-trial-12
     - ``stronsay_l2``
     - 79243f6 with the scan order by clock gate, not committed
     - trial in a scratch work tree, floorplan to final
     - +11.8 (stage report)
     - 0
     - +5.1 (FF, stage report)
     - not read
     - 0
     - hold buffers 10,973 against 16,984; 113,742 cells
   * - top-drc-2, top-drc-3
     - ``stronsay_l2``
     - e775543, top-route-11 layout
     - ``--only drc --seed 2`` and ``--seed 3``, stopped to leave the cores to the whole runs
     - not run
     - not run
     - not run
     - not run
     - no verdict
     - 331 windows drawn each; 61 and 64 of them checked before the stop
   * - top-signoff-6
     - ``stronsay_l2``
     - 5ee97e8, top-route-11 layout
     - whole sign-off in every mode (``-j 8 --record``), with the partition of bank-signoff-7 and the top's views
     - +13.4
     - 0
     - +4.4
     - not read
     - 0 (sign-off routing check)
     - SIGNOFF OPEN only for the mutants tool row: 30 checks passed; IR 1.53% VDD, 1.67% VSS; 496.5 mW
   * - top-drc-4
     - ``stronsay_l2``
     - 5ee97e8 configuration, top-route-11 layout
     - ``--only drc --seed 4``
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 270,292 markers, all in the 11 stock rules; checked die area with the default seed 36.1%
   * - bank-release-1
     - ``l2_bank``
     - c93775e (partition inputs as 2eb3553)
     - whole sign-off with ``--release``
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS under the release bars, 30 checks
   * - top-mutants-2
     - ``stronsay_l2``
     - d02bf1c
     - ``--only mutants``, tried again at patience 16 on the same sign-off release (1.6d)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24 of 30 caught (bar 26), the same six survivors undecided; the tool row stays
   * - top-route-12
     - ``stronsay_l2``
     - ccba0c7
     - ``make final-stronsay_l2`` with the top's scan order by clock gate; the partition placed again, unchanged
     - +11.8 (stage report); +15.4 (flat)
     - 0
     - +5.1 (FF, stage report); +4.3 (flat)
     - not read
     - 0
     - 283.824 x 568.080 um; hold buffers 10,973 against 16,984 (runs/top-hold-buffers.rst)
   * - bank-signoff-8
     - ``l2_bank``
     - 3cfba8f
     - whole sign-off (``-j 8 --record``); the partition placed again with the new stitch script, unchanged
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS, 29 checks; die 11,253 um2; 7,959 synthesized cells
   * - top-signoff-7
     - ``stronsay_l2``
     - 3cfba8f, top-route-12 layout
     - whole sign-off in every mode (``-j 8 --record``), with the partition of bank-signoff-8
     - +9.9
     - 0
     - +4.7
     - not read
     - 0 (sign-off routing check)
     - SIGNOFF FAIL: electrical (slew, 10 pins over 320 ps at SS, up to 432 ps) and the mutants tool row; 29 passed;
       IR 1.53% VDD, 1.58% VSS; 495.1 mW
   * - top-drc-5
     - ``stronsay_l2``
     - 3cfba8f configuration, top-route-12 layout
     - ``--only drc --seed 2 -j 4``
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 238,800 markers in 12 stock rules; die area read with the default seed 36.8%
   * - top-drc-6
     - ``stronsay_l2``
     - 3cfba8f configuration, top-route-12 layout
     - ``--only drc --seed 3 -j 4``, stopped after 23 windows for the slew fix
     - not run
     - not run
     - not run
     - not run
     - no verdict
     - not counted
   * - top-trial-13
     - ``stronsay_l2``
     - f139b01 with the flow's design repair at the end of the ECO, not committed
     - ECO in a scratch work tree, stopped
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 1,091 slew misses at a 10% margin; 9,489 buffers on 8,823 nets and 7,338 cells resized, so it was stopped
   * - top-route-13
     - ``stronsay_l2``
     - ceab679 (views at 147ca88)
     - ``make final-stronsay_l2`` with the vias' resistance in the flow's extraction and the ECO's slew step
     - +11.9 (stage report); +15.1 (flat)
     - 0
     - +5.1 (FF, stage report); +4.5 (flat)
     - not read
     - 0
     - 15 slew repeaters, 32 nets laid again; the same final DEF in CI's clean clone
   * - top-eco-1
     - ``stronsay_l2``
     - f139b01 with the vias' resistance and the slew step but without the ``test_mode`` release, not committed
     - ``--only`` the checks an ECO touches (clocks left out), on a scratch build
     - +9.9
     - 0
     - +4.7
     - not read
     - not run
     - electrical failed on one pin (the inverted ``test_mode``, 336 ps at SS); the rest passed
   * - top-eco-2
     - ``stronsay_l2``
     - 147ca88, top-route-13 layout
     - ``--only electrical, slack, corners, parasitics, clocks, routing, lvs, rebuilt, placement, structure, equiv``
     - +9.9
     - 0
     - +4.7
     - not read
     - 0 (sign-off routing check)
     - 10 checks passed, electrical 13 of 13; clocks stopped without a verdict
   * - bank-signoff-9
     - ``l2_bank``
     - b40ea75, clean clone (release 1.0)
     - whole sign-off in ``make signoff`` (``-j 8 --record``), beside the top's build
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS, 28 checks; lock not applicable (no locked limits beside the clone); 1,590 s
   * - top-signoff-8
     - ``stronsay_l2``
     - b40ea75, clean clone (release 1.0), top-route-13 layout
     - whole sign-off in ``make signoff`` (``-j 8 --record``), with the partition of bank-signoff-9
     - +9.9
     - 0
     - +4.7
     - not read
     - 0 (sign-off routing check)
     - SIGNOFF OPEN only for the mutants tool row: 29 checks passed, electrical 13 of 13; IR 1.53% VDD, 1.58% VSS; 495.1 mW; 14,009 s
   * - top-drc-7
     - ``stronsay_l2``
     - 147ca88 configuration, top-route-13 layout
     - ``--only drc --seed 3 -j 3``, beside the release build
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 235,027 markers in 12 stock rules; die area read with the default seed 36.3%
   * - bank-release-2
     - ``l2_bank``
     - b40ea75, clean clone (release 1.0)
     - whole sign-off with ``--release`` (``make signoff-release-l2_bank``), after top-signoff-8
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS under the release bars, 29 checks; 1,481 s
   * - top-drc-8
     - ``stronsay_l2``
     - 147ca88 configuration, top-route-13 layout
     - ``--only drc --seed 4 -j 10``, after the release build
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 240,018 markers in 11 stock rules; die area read with the default seed and seed 3 43.8%
   * - top-release-1
     - ``stronsay_l2``
     - b40ea75, clean clone (release 1.0), top-route-13 layout
     - whole sign-off with ``--release`` (``make signoff-release-stronsay_l2``), after bank-release-2
     - +9.9
     - 0
     - +4.7
     - not read
     - 0 (sign-off routing check)
     - SIGNOFF FAIL on the mutant check alone (24 of 30, 80% against 85%), 30 checks passed; 11,983 s
   * - top-drc-9
     - ``stronsay_l2``
     - b40ea75, clean clone (release 1.0), top-route-13 layout
     - ``--only drc --seed 5 -j 7``, after the release runs
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 234,366 markers in 12 stock rules; die area read with seeds default and 3 to 5 50.9%; 4,809 s
   * - top-drc-10
     - ``stronsay_l2``
     - b40ea75, clean clone (release 1.0), top-route-13 layout
     - ``--only drc --seed 6 -j 7``, after the release runs
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 243,175 markers in 11 stock rules; die area read with seeds default and 3 to 6 55.0%; 4,901 s
   * - top-route-14
     - ``stronsay_l2``
     - 192d023 (the mended register block), new machine, empty ``build/``
     - ``make final-stronsay_l2`` from synthesis
     - +7.7 (stage report); -82.4 after the global route
     - 0
     - +5.1 (FF, stage report)
     - 91 gcell edges at the global route
     - 0 after the last re-route, 0 open nets
     - 283.824 x 568.080 um; 112,449 cells, 11,375 hold buffers
   * - top-eco-3
     - ``stronsay_l2``
     - 484f29c, top-route-14 layout
     - ``--only slack,electrical -j 6``
     - +9.7
     - 0
     - +2.1
     - not read
     - not run
     - electrical FAIL: four core ports with a gate beside a hold buffer on the port's net; 820 s
   * - top-route-15
     - ``stronsay_l2``
     - 8cb79b8
     - the ECO, touch-up and final stages again on top-route-14's routed database (port buffers for every port with
       a load that is not a buffer)
     - +7.9 (stage report); +14.9 (flat)
     - 0
     - +5.1 (FF, stage report); +5.1 (flat)
     - as top-route-14
     - 0 after the last re-route, 0 open nets
     - 112,453 cells, 11,374 hold buffers, 283 port buffers; the same final DEF in CI's clean clone of 6f08d8d
   * - bank-signoff-10
     - ``l2_bank``
     - 192d023
     - whole sign-off (``-j 8 --record``) beside the top's build
     - +18.5
     - 0
     - +4.4
     - not read
     - 0
     - SIGNOFF PASS, 29 checks; 799 s
   * - top-signoff-9
     - ``stronsay_l2``
     - 221a086, top-route-15 layout
     - whole sign-off in every mode (``-j 8 --record``), with the partition of bank-signoff-10
     - +7.3
     - 0
     - +2.0
     - not read
     - 0 (sign-off routing check)
     - SIGNOFF OPEN on the mutant check's ``tool:`` row alone, 30 checks passed; IR 1.53% VDD, 1.72% VSS; 495.0 mW;
       8,383 s
   * - top-drc-11
     - ``stronsay_l2``
     - 221a086 configuration, top-route-15 layout
     - ``--only drc --seed 3 -j 10``, beside top-signoff-9's timing audits
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 247,715 markers in 12 stock rules; die area read with the default seed 36.5%; 2,409 s
   * - top-drc-12
     - ``stronsay_l2``
     - 221a086 configuration, top-route-15 layout
     - ``--only drc --seed 4 -j 7``, after top-signoff-9, beside top-drc-13
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 256,835 markers in 11 stock rules; die area read with seeds default, 3 and 4 44.1%; 3,478 s
   * - top-drc-13
     - ``stronsay_l2``
     - 221a086 configuration, top-route-15 layout
     - ``--only drc --seed 5 -j 7``, after top-signoff-9, beside top-drc-12
     - not run
     - not run
     - not run
     - not run
     - drc PASS
     - 331 windows; 251,559 markers in 12 stock rules; die area read with seeds default and 3 to 5 51.1%; 3,391 s
