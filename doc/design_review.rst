Design review
=============

The plan was reviewed against the statement of work by working concrete cases through it. Each row gives the case
that failed, its severity, the change made to the plan, and the test or run that covers it. Rows 12 to 15 come from a
second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ADD to X books the write slot t+2. A full STORE to X at t+1 writes at once and the ADD's write then overwrites
       it; a partial STORE at t+1 reads stale data.
     - high
     - a request that finds a pending same-word result takes the forward and writes in its own slot t+2
     - pipeline model; bench run ``hazards`` (same-word pairs at spacings 0 to 3)
   * - 2
     - With head-only port queues, sixteen ports onto eight banks saturate below six requests per cycle.
     - high
     - four-entry hub queues, two-oldest grant rule on both sides, LR and SC as fences, eight-entry bank queue
     - bench run ``workload`` and the goal on ``bench_requests_per_cycle``
   * - 3
     - Core 0 sends SC X to bank 0, then LR Y to bank 1. The drop reaches bank 0 before the queued SC, which then
       fails with nothing between it and its LR.
     - high
     - LR and SC are fences; a bank applies a drop only after every request that reached it earlier
     - message model; bench run ``resv``
   * - 4
     - A rejected LR sends a drop, or an error answered at the port overtakes an older load to the same bank.
     - medium
     - the reject flag travels with the request through its bank's queues; no drop for a rejected LR or SC
     - bench run ``opcodes`` (rejects of every cause mixed with loads and a live reservation)
   * - 5
     - A credit counter or reservation bit behind a closed clock gate survives a synchronous reset; ``req_ready``
       is still high at the first reset edge.
     - high
     - every gate's enable includes the synchronized reset; the raw reset forces ``req_ready`` and ``rsp_valid`` low
     - bench run ``resets``; the four-state reset simulation
   * - 6
     - BASE lives in both domains and drifts apart when one reset pulses alone.
     - high
     - every register the core uses lives in the core domain, reached through the handshake; ERROR while the core
       domain is in reset
     - bench run ``resets`` (BASE read back after each reset alone)
   * - 7
     - The kit's SRAM model ORs writes into the old word and loses read data held past one cycle.
     - medium
     - ``l2_sram`` has its own overwriting model; reads only when the execute stage takes the data
     - bench run ``hazards`` (zeros over ones, partial stores), on RTL and netlists
   * - 8
     - A row of four macros rotated to face the logic is longer than the partition edge; unrotated, each macro's
       pins face its neighbour's back.
     - high
     - each row is two facing pairs with a pin channel; no 90-degree rotation
     - floorplan check in CI; the partition's congestion map
   * - 9
     - About 2,240 wires cross the spine north of the hub, more than a 36 um spine's vertical tracks.
     - high
     - port-to-hub buses on M7 over the bank columns, M6 for sideways legs
     - top-level global route overflow and congestion map
   * - 10
     - Arbitration, the 16:1 mux and 230 um of wire take about 817 of 833 ps, leaving the partition no input budget.
     - medium
     - the grant is registered; the partition's request pins get about 350 ps
     - placed timing at both levels; flat timing against the budgets; bench run ``latency``
   * - 11
     - The bank's worst path is from the SRAM's read data through the ALU, not the forward.
     - medium
     - the SRAM path is budgeted as the critical path; parallel result units, decode at issue
     - placed timing of ``l2_bank``, path by path
   * - 12
     - Atomics A to X at t, B to Y at t+1, C to X at t+2 in one sub-bank. C takes its operand from the result
       register, which by then holds B's result.
     - high
     - a second register keeps the previous result and its address one more cycle; the youngest match wins
     - pipeline model; bench run ``hazards``
   * - 13
     - Only LR sends drops. Core 0 holds a reservation on X, does a dummy SC in another bank, and a later SC X still
       succeeds on a stale value.
     - high
     - every accepted SC drops its core in the other banks and the other sub-bank, in queue order, like an LR
     - message model; bench run ``resv``
   * - 14
     - Response arbitration over sixteen candidates, the 8:1 mux and 300 to 400 um of wire share the cycle from edge
       7 to 8, which the request side's own estimate rules out.
     - high
     - the bank announces each response's port one cycle early; the response grant is registered at edge 7
     - placed timing of the top; bench run ``latency``
   * - 15
     - A write in the first cycle after ``fabric_rst_n`` rises is acknowledged while the register block is still in
       reset, and is lost.
     - medium
     - address phases are recorded by registers that the synchronized reset does not clear; ``ahb_hreadyout`` stays
       low until the block has performed the access
     - bench run ``regs`` with ``ahb_hready`` driven apart from ``ahb_hreadyout``
