Layout rules over the top die
=============================

Sign-off's drc check cuts the top's die (283.824 x 568.08 um) into 1,653 windows of about 10 um and runs the
flow's KLayout deck on a fifth of them, 331 windows drawn by its seed. Each window is read with a halo, so 331
windows cover about a quarter of the die's area. ``scripts/drc_windows.py`` finds each window from the wiring
clipped into its GDS and adds up the area of the die that a set of runs has read (``--checked`` counts only the
windows whose deck run finished). The draw is not uniform: the spine's crossbar and the port strips along both
edges are drawn far more often than the partitions, so further seeds add less and less.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows checked
     - Die area read
     - Union read
   * - top-signoff-6 (commit 5ee97e8)
     - default
     - 331 of 331
     - 25.8%
     - 25.8%
   * - top-drc-4 (top-route-11, configuration of 5ee97e8)
     - 4
     - 331 of 331
     - 24.7%
     - 36.1%
   * - top-drc-2
     - 2
     - 61 of 331 (stopped)
     - 4.2%
     - 36.1%
   * - top-drc-3
     - 3
     - 64 of 331 (stopped)
     - 4.4%
     - 36.1%

The windows drawn by the default seed and seeds 2 to 4 together would cover 50.4% of the die. Two runs reached a
verdict, both drc PASS with every marker in the 11 rules that stock blocks break too: the default seed in
top-signoff-6, with 258,974 markers, and seed 4 in top-drc-4 (``--only drc --seed 4``, 6,058 s at ``-j 6``), with
270,292 in the same rules. No marker of any other rule was found, so there was nothing to fix in the layout scripts.
The default seed's markers by rule (``V5.M6.AUX.2`` 127,270, ``V4.M5.AUX.2`` 42,467, ``M4.S.5`` 21,814, ``V2.M3.AUX.2`` 20,535, ``M1.S.2``
14,493, ``LIG.S.4-5`` 14,380, ``M5.S.5`` 11,980, ``V7.M8.AUX.2`` 5,542 and three smaller ones). Runs with seeds 2
and 3 were started beside the whole runs and stopped after an hour, since each window takes about three core minutes
and a seed needs about 16 core hours; they had reached no verdict, so their markers are not judged here.

The union that has been checked to a verdict is 36.1% of the die (``runs/top-drc-coverage.png``, written by
``scripts/drc_windows.py --checked --picture`` from the four runs' window files; blue is read). The partitions'
interiors and the middle of each column are the least read. Checking the rest needs further seeds run to their
verdict, at least two more to reach the four that closure asks for.

Layout of top-route-12
----------------------

The scan order by clock gate (commit ccba0c7) changed the top's layout, so the runs above read top-route-11 only.
On top-route-12 two seeds were run to a verdict, and seed 3 was started and stopped after 23 windows to leave the
cores to the whole run and the slew fix:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows checked
     - Die area read
     - Union read
   * - top-signoff-7 (commit 3cfba8f)
     - default
     - 331 of 331
     - 25.8%
     - 25.8%
   * - top-drc-5 (``--only drc --seed 2 -j 4``, 7,899 s beside the whole run)
     - 2
     - 331 of 331
     - 25.5%
     - 36.8%

Both passed, with 234,300 and 238,800 markers in the rules that stock blocks break too (11 rules and 12; the
twelfth is also one of the deck's stock rules, which sign-off does not judge). No other rule was hit. The map of
the union is ``runs/top-drc-coverage-12.png`` (``scripts/drc_windows.py --checked --picture``). Over the two layouts
four seeds have now reached a verdict (default, 2 and 4, the default on both), but on no single layout more than
two, and 63% of the die area of top-route-12 has not been read. The slew fix that followed (top-route-13) changes
the wiring of about 20 nets, which no drc run has read yet.

Release layout, top-route-13
----------------------------

The release build (``make signoff`` from a clean clone of commit b40ea75) gave top-route-13 again, with the final
DEF byte for byte as in the scratch work tree where the seeded runs read it. Its whole sign-off run read the default
seed, and seed 3 ran beside it at ``-j 3``:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows checked
     - Die area read
     - Union read
   * - top-signoff-8 (commit b40ea75, clean clone)
     - default
     - 331 of 331
     - 25.8%
     - 25.8%
   * - top-drc-7 (``--only drc --seed 3 -j 3``, 12,938 s beside the whole run)
     - 3
     - 331 of 331
     - 25.1%
     - 36.3%
   * - top-drc-8 (``--only drc --seed 4 -j 10``, 4,180 s after the whole run)
     - 4
     - 331 of 331
     - 25.0%
     - 43.8%
   * - top-drc-9 (``--only drc --seed 5 -j 7``, 4,809 s after the release runs, beside top-drc-10)
     - 5
     - 331 of 331
     - 25.4%
     - 50.9%
   * - top-drc-10 (``--only drc --seed 6 -j 7``, 4,901 s beside top-drc-9)
     - 6
     - 331 of 331
     - 25.4%
     - 55.0%

All five passed, with 234,682, 235,027, 240,018, 234,366 and 243,175 markers in the stock rules (11, 12, 11, 12 and
11 rules). No other rule was hit, so nothing was fixed. The map of the union is ``runs/top-drc-coverage-13.png``. An
earlier start of seed 4 at ``-j 3`` was stopped after 182 windows, to leave the cores to the whole run. Seeds 5 and 6
ran in the release build after its release runs, each at ``-j 7``, at about 3.5 windows a minute together.

On the release layout five seeds (default and 3 to 6) have reached a verdict and cover 55.0% of the die. The
partitions' interiors in the middle rows are read most thinly, since the draw favours the spine and the port
strips. The other 45% of the die has not been read against the layout rules on this layout.

Layout of the mended register block (top-route-15)
--------------------------------------------------

The top was placed and routed again for the register block's reset mend, so the windows read on top-route-13 say
nothing of the new layout. Four seeds have been run on it:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Die area, this seed
     - Die area, union so far
   * - top-signoff-9 (whole run, ``-j 8``)
     - default
     - 331 of 331
     - 26.0%
     - 26.0%
   * - top-drc-11 (``--only drc --seed 3 -j 10``, 2,409 s beside the whole run's timing audits)
     - 3
     - 331 of 331
     - 25.1%
     - 36.5%
   * - top-drc-12 (``--only drc --seed 4 -j 7``, 3,478 s after the whole run, beside top-drc-13)
     - 4
     - 331 of 331
     - 24.9%
     - 44.1%
   * - top-drc-13 (``--only drc --seed 5 -j 7``, 3,391 s beside top-drc-12)
     - 5
     - 331 of 331
     - 25.2%
     - 51.1%

All four passed, with 250,459, 247,715, 256,835 and 251,559 markers in the stock rules (11, 12, 11 and 12 rules),
and no other rule was hit. An
earlier start of seeds 3 and 4 at ``-j 3`` each was stopped after about 20 windows, as too slow to end in the
session. The map of the union is ``runs/top-drc-coverage-15.png`` (``scripts/drc_windows.py``). On this layout 48.9%
of the die has not been read against the layout rules.
