Partition budget revision
=========================

The first plan gave every ``l2_bank`` input 458 ps outside the partition and 350 ps inside, and every output 608 ps
outside and 200 ps inside, each counted from the mean clock arrival at the registers. We revised them once, from the
flat timing of both routed levels in run top-route-6 (``make check-crossing``, both levels' extracted parasitics, all
eight copies).

Method
------

For each pin of each copy the flat report gives the setup arrival at the boundary and the path's slack at SS. We take
the copy's mean late clock arrival at its registers as the reference (the latest arrival less half the spread, from
``check-clock-flat``: 509 to 527 ps) and split each path there. The partition then keeps, for each group of pins, the
inside delay that its worst pin took plus 15 ps, and the top gets the rest of the 808 ps (833 ps less 25 ps of setup
uncertainty). The 15 ps covers the reference, which is an estimate, and the difference between the partition's own
timer and the flat one. No group was given more than the first plan's figure, so the inputs whose inside delay is
long (``core_rst_n``) keep 458 ps.

The split cannot satisfy both sides pin by pin: in a group such as ``req_wdata`` the pin with the longest wire at
the top (646 ps) is not the pin with the longest path in the partition (243 ps). The partition is held to its
figure by its own sign-off; the top is held by flat timing, which counts both.

Before and after
----------------

Flat figures are from ``check-crossing``; the partition's slack is its own sign-off run.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget before (outside/inside)
     - Budget after
     - Worst flat setup slack before, ps
     - After, ps
   * - ``req_wdata``
     - 458/350
     - 549/259
     - +3.5
     - +2.2
   * - ``req_be``
     - 458/350
     - 556/252
     - +4.1
     - +9.7
   * - ``req_word``
     - 458/350
     - 551/257
     - +5.2
     - +10.4
   * - ``req_op``
     - 458/350
     - 515/293
     - +10.7
     - +2.8
   * - ``req_reject``
     - 458/350
     - 595/213
     - +26.8
     - +11.4
   * - ``req_valid``, ``req_port``
     - 458/350
     - 493/315, 556/252
     - +241.8, +298.2
     - +209.6, +336.8
   * - ``drop_core``, ``rsp_credit``
     - 458/350
     - 586/222, 611/197
     - +123.2, +357.9
     - +189.7, +349.2
   * - ``core_rst_n``
     - 458/350
     - 458/350
     - +94.2
     - +203.1
   * - ``rsp_data``, ``rsp_op``, ``rsp_err``
     - 608/200
     - 663/145, 671/137, 662/146
     - +339.3, +349.9, +395.6
     - +342.9, +375.6, +439.8
   * - ``rsp_valid``, ``rsp_next_valid``, ``rsp_next_port``
     - 608/200
     - 667/141, 662/146, 665/143
     - +168.0, +125.0, +164.0
     - +160.7, +129.5, +158.5
   * - ``req_credit``
     - 608/200
     - 677/131
     - +286.2
     - +315.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (top-route-6, bank-signoff-2)
     - After (top-route-7, bank-signoff-4)
   * - Partition sign-off, setup at SS / hold at FF
     - +32.1 ps / +6.8 ps
     - +18.5 ps / +4.4 ps
   * - Partition, synthesized cells / cell area
     - 7,846 / 1,618.5 um2
     - 7,959 / 1,610.8 um2
   * - Flat setup WNS at SS
     - +2.2 ps
     - +2.2 ps
   * - Flat hold WNS at FF
     - +5.0 ps
     - +2.4 ps

The partition's figures before are those that bank-signoff-2 recorded in ``runs/signoff.csv``, for the same partition
layout that top-route-6 used. Top-route-7 also carries the new power grid and the other changes listed in
``runs/top-route.rst``, so the flat figures after are not the revision's alone.
