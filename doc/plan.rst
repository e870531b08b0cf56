Stronsay-L2 specification
=========================

Stronsay-L2 is the shared level-2 memory of a 16-core DSP cluster in ASAP7. It holds 128 KiB in 64 single-port SRAMs
of 256 words by 64 bits, spread over eight banks, and it executes atomic operations next to the memory so that a core
never holds a line while it computes on it. The core clock is 1.2 GHz (833 ps) at the SS corner, 0.63 V and 100 C.

The design has two levels. The top level ``stronsay_l2`` contains the spine: the sixteen core port strips, the hub with
the request and response crossbars, the reservation broadcast and the AHB-Lite register block. The partition
``l2_bank`` is hardened once and placed eight times, as four mirrored pairs on either side of the spine. What is seen
at the ports and registers is specified in doc/interface.rst. This page covers how the design does it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Used by
   * - ``core_clk``
     - 833 ps
     - pin at mid-north
     - everything but the register port's bus side
   * - ``fabric_clk``
     - 3.333 ns, asynchronous to ``core_clk``
     - pin at mid-north
     - the AHB-Lite side of the register block

There are two modes. In ``func`` both clocks run at their periods with ``scan_en`` and ``test_mode`` at 0. In
``shift`` both clocks run at 5 ns with ``scan_en`` at 1. Setup uncertainty is 25 ps and hold uncertainty 8 ps in both,
with 5% derates on cells and nets, early and late, and 10% on the SRAM, which has a typical view only. Every timing
figure through the SRAM is therefore an estimate.

Pipeline
--------

Every partition port is registered on its own side of the boundary, and every long wire starts and ends in a
register. Flow control between stages uses credits, so no ready signal crosses a long wire in the cycle it is used.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Where
     - Work in the cycle before the edge
   * - 1
     - port request register
     - core edge strip
     - two-entry skid buffer, ``req_ready`` from a flop, reject check
   * - 2
     - hub request queue
     - spine centre
     - 300 um of wire from the port strip; four entries per port
   * - 3
     - hub grant register
     - spine centre
     - round-robin arbiter per bank over sixteen ports, bank credit check, drop mask
   * - 4
     - bank input queue
     - ``l2_bank``, spine edge
     - 16:1 mux driven by the registered grant and up to 230 um of wire; eight entries
   * - 5
     - sub-bank issue
     - ``l2_bank``
     - hazard check, reservation search and clear, SRAM address latched by the macro
   * - 6
     - execute and response register
     - ``l2_bank``
     - SRAM read data or forward, ALU, result register, response announcement for edge 7
   * - 7
     - hub response station and response grant
     - spine centre
     - wire from the bank; per-port round-robin arbiter over eight banks works on the announced tags
   * - 8
     - port response register
     - core edge strip
     - station and 8:1 mux driven by the registered grant, 300 to 400 um of wire

An uncontended load therefore answers in exactly eight cycles, the limit, with no spare cycle. Two stages were split
because their work does not fit one period at SS. On the request side the grant is registered because collection of
sixteen requests, arbitration, grant fan-out, the 16:1 mux and 230 um of wire come to about 817 ps of 833 with derates
and uncertainty. On the response side the same holds with more wire. Since the bank knows the destination port of a
response when it issues the request, it announces each response one cycle before the data, on ``rsp_next_valid`` and
``rsp_next_port``. The hub arbitrates on those tags in cycle 6 to 7 and registers the grant together with the arrival
of the data at edge 7, which leaves only muxes and wire between edges 7 and 8.

Head-of-line blocking at the hub sets the throughput. With only the queue heads visible, sixteen ports onto eight banks
saturate near 5.7 requests per cycle with atomics and the credit loops. So a bank's arbiter may grant, for each port,
the oldest entry to that bank among the port's two oldest entries, and a port's response arbiter may take either of a
bank station's two oldest entries when they belong to different ports. Order to one bank is kept. LR and SC are fences
in the port queue: they are granted only as the port's oldest entry, and the entry behind them waits until they are
granted. The queue depths (four at the hub, eight at the bank, four in each response station and port buffer) and the
window of two are the knobs if the workload falls short.

Credits
~~~~~~~

The bank's station credit returns at the grant, not when the entry is freed. A credit used at an announcement at edge
5 then comes back for an announcement at edge 9, so four credits let a bank answer every cycle. Returned at the free,
the loop is five cycles and a bank answers at most four responses in five, which cost the uniform stream about one
request per cycle. A new tag for the granted entry cannot reach the hub before the edge after the entry is freed.

.. list-table::
   :header-rows: 1

   * - Loop
     - Holder of the count
     - Credits
     - Returned when
   * - port strip to hub queue
     - port request station
     - 4
     - the hub queue entry is read by the request mux, one cycle after its grant
   * - hub to bank input queue
     - bank arbiter
     - 8
     - the bank issues the entry (``req_credit``)
   * - bank to response station
     - bank
     - 4
     - the station entry is granted to a port (``rsp_credit``), one cycle before the entry is freed
   * - response station to port buffer
     - port response arbiter
     - 4
     - the core takes the response

Partition interface
~~~~~~~~~~~~~~~~~~~

The hub drives ``req_valid`` and the request fields into ``l2_bank`` for one cycle for each request, only with a
credit. Its fields are the reject flag, port, opcode, the bank-local word (``addr[16:6]``: sub-bank, SRAM and row), the
byte enables and the write data. For CAS32 the port strip folds ``addr[2]`` into the byte enables (``0x0F`` for the low
half, ``0xF0`` for the high half), since a fetch-and-op has no other use for them.

``drop_core`` is a sixteen-bit mask beside the request. Bit c asks the bank to clear core c's reservation in both of
its sub-banks. A drop is ordered after the request that arrives in the same cycle, if any, and after everything already
in the bank, and it takes effect once all of those have passed the reservation table. Drops need no credit, since the
bank merges them into the newest entry of its input queue.

The bank answers on ``rsp_*`` from its response register. Every response is announced in the cycle before on
``rsp_next_valid`` and ``rsp_next_port``, and the bank announces only with a station credit.

The partition's reset input ``core_rst_n`` is the top's synchronized core reset, which the bank registers once more.

Sub-bank
--------

A sub-bank contains four SRAMs behind the wrapper ``l2_sram``, a sixteen-entry reservation table and the
read-modify-write pipeline with its fetch-and-op ALU ``l2_amo_alu``. The SRAM has one read-write port and no byte mask.
Its read data is valid only in the cycle after the read, so a sub-bank issues a read only when the execute stage takes
the result in that cycle. The bank issues at most one request per cycle, in queue order, into the sub-bank that the
word's sub-bank bit selects.

A plain access (LOAD, LR, a STORE or a successful SC with all byte enables) uses the port in its issue cycle. A
read-modify-write (every fetch-and-op, a partial STORE, a successful partial SC) reads in its issue cycle t, computes in
t+1 and writes from the result register in t+2, so it reserves the port slot t+2 when it issues. A request that needs
the port in a reserved slot waits.

A request that finds a pending result for the same word never reads the SRAM. It takes the forward, and if it writes,
it writes in its own slot t+2 like an atomic, so writes to one word always leave the pipeline in order. A result is
pending in cycle t if its writer issued in t-1 or t-2. The writer from t-1 is still in the result register when the
request computes in t+1, but the writer from t-2 has been replaced there by whatever issued in t-1. So a second
register keeps the previous result with its word address for one more cycle, and the youngest match wins. Example: A
to X at t, B to Y at t+1, C to X at t+2. C computes in t+3 and takes A's result from the second register, not B's from
the result register.

A same-address atomic may therefore issue in t+1 and take its operand from the forward in t+2, so a chain of them runs
at one per cycle. Two atomics to different words of one sub-bank take two port cycles each.

The reservation table has one entry for each core: a valid bit and the word address within the sub-bank. LR sets the
entry of its core. SC succeeds only if that entry is valid with the same address, and clears it either way. Every write
searches the table at issue and clears each entry with the same address. An accepted LR or SC also clears its core's
entry in the other sub-bank, at the same point in queue order.

Critical paths
~~~~~~~~~~~~~~

Three one-cycle paths in the bank must close at SS:

* SRAM read data through the 4:1 macro select and the ALU into the result register. With about 218 ps of SRAM
  clock-to-output (typical view, so an estimate), about 485 ps remain for the operand mux, the 64-bit add or compare
  and the result mux. This is the longest of the three. The ALU computes every result unit in parallel and selects at
  the end, with the opcode decode registered at issue.
* The forward from the result registers through the ALU, about 660 ps available.
* The reservation search and clear on a write at issue.

Hub
---

The hub holds a four-entry queue for each port. Each queue shows its two oldest entries to the eight bank arbiters.
Bank b's arbiter takes, for each port, the oldest of those two entries that goes to bank b, and grants one port per
cycle by round robin, if it holds a credit for the bank. The second-oldest entry is eligible only when the oldest goes
to another bank and neither is an LR or SC. One port can thus be granted twice in a cycle, to two banks. The grant is
registered. In the next cycle the bank's 16:1 mux reads the granted entry, drives it to the bank and frees it.

When the hub grants an accepted LR or SC of core c to bank b, it sends a drop of core c to the seven other banks in the
same cycle as the request. A write of 1 to ``CTRL`` bit 0 is sent as a drop of all sixteen cores to every bank.

Each bank has a four-entry response station in the hub. The station takes the announced tag at edge 6 and the data at
edge 7. Port p's arbiter takes one station entry per cycle by round robin over the eight banks, the oldest entry of a
station if it is for p, or the second-oldest if that is for p and the oldest is not. It needs a credit for the port's
response buffer.

Register block
--------------

The AHB-Lite slave runs on ``fabric_clk``. Every register that the core logic uses lives in the core domain alone, and
the AHB side reads and writes it through a request and acknowledge handshake with two-flop synchronizers behind
``l2_sync``. The ``fabric_rst_n`` therefore never changes what the core logic uses, and a read always shows it. The
handshake is a four-phase request and acknowledge, so a reset of either side in any cycle of a transfer returns both
sides to idle: the side in reset drops its signal, and the other side completes or abandons its phase. The AHB side's
synchronized reset arrives two fabric edges after the pin falls, while the master is already in reset and its bus data
is no longer that of the write. The raw pin therefore holds the request down in those edges, so a cut write takes
effect with its own data or not at all.

Clocks, resets and test
-----------------------

``core_clk`` and ``fabric_clk`` enter at mid-north. The core clock runs down the spine as a trunk with a tap at each
bank row, and the top's tree is balanced to the latency of the partitions' own trees, since most paths that cross the
boundary run between a hub register and a bank register.

Every register that can hold its value sits behind a clock gate (``l2_clock_gate``, with the test enable on
``scan_en``). Each gate's enable includes its domain's synchronized reset, because the resets are synchronous and a
closed gate would otherwise keep a register, such as a credit counter or a reservation valid bit, through reset.

Each reset is synchronized in its own domain by ``l2_reset_sync``. The asserted ``core_rst_n`` forces ``req_ready`` and
``rsp_valid`` low at once, before the next clock edge, so that no port accepts a transfer while the logic behind it is
in reset.

Scan is full. The kit's scan flops have no asynchronous reset, so the RTL uses synchronous resets behind the reset
synchronizers, which ``test_mode`` bypasses. Each ``l2_bank`` has four chains with ports in its RTL, and the top brings
every chain out, with sixteen more for its own logic. Chains keep to one clock and never end on a synchronizer's first
stage.

Floorplan
---------

::

            north edge: ports 0-7, AHB and clocks at mid-north
   +-------------------------------------------------------+
   |  port strip (request and response registers, 0-7)     |
   |  bank0 (MY) |        spine          |  bank1 (R0)     |
   |  bank2 (MY) |  trunk, pipelined     |  bank3 (R0)     |
   |             |  hub: stations,       |                 |
   |             |  arbiters, crossbars  |                 |
   |  bank4 (MY) |                       |  bank5 (R0)     |
   |  bank6 (MY) |                       |  bank7 (R0)     |
   |  port strip (request and response registers, 8-15)    |
   +-------------------------------------------------------+
            south edge: ports 8-15

The partition is a rectangle of aspect 1.3 to 1.5 with its long edge on the spine, sized for 66% utilization at the
start. Its signal pins sit on the spine edge on M4, centred, in one order along the edge, so that the mirrored copies
on the west see the same order from north to south. Sub-bank 0's four SRAMs form a row along the partition's north
edge and sub-bank 1's along its south edge. The macro's pins all lie on one 42 um side, so each row is two facing
pairs (MY, a pin channel of about 8 um, R0), and each pin channel opens into the logic band between the rows. No macro
is rotated by 90 degrees. Partitions route M1 to M5 and bring power out on M5 straps. The top routes to M7 and carries
power on M8 and M9 from a bump array at about 50 um per rail. Channels between partitions are at most 8 um.

About 2,240 wires cross the spine just north of the hub, more than the M3, M5 and M7 tracks of a 36 um spine. So the
buses between the port strips and the hub run on M7 over the bank columns, with M6 for the sideways legs, and the
spine's own M3 and M5 carry the hub and the bank buses.

As built, the spine is 110.16 um wide, not 36. The hub came out at about 8,200 um2 of cells, and its request crossbar
gives every port's two front slots to all eight bank muxes, so about 3,900 hub nets cross the hub's middle from north
to south. At 84 um global routing counted 8,152 nets across a band of the hub for 8,088 tracks and stopped
on congestion; at 110 um, with 15% of each layer kept back for detailed routing in place of 25%, it passed. Splitting
each bank's mux into a north and a south half was tried at placement: it cut the nets across the middle by a fifth
only, and added 5,400 cells, so it was not kept. The record of the top's routing in runs/ has the figures.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Partition request pins
     - 458 ps outside, 350 ps inside
     - the hub grant register, the 4:1 entry and 16:1 port muxes and about 230 um of spine wire take the outside
       share; 833 ps less 350 and 25 ps of uncertainty
   * - Partition outputs
     - 608 ps outside, 200 ps inside
     - every output comes from a flop; the outside share covers about 230 um of repeated wire (about 140 ps) and the
       station's write mux and setup (about 60 ps), with derates and skew
   * - Partition outline
     - 86.832 x 129.6 um
     - two facing SRAM pairs set the width; 66% utilization of cells, taps and SRAMs sets the height; aspect 1.49
   * - Static IR drop
     - 1% in a partition, 2% at the top
     - 3% in all; the drops add
   * - SRAM power for IR
     - 3 mW per macro
     - statement of work
   * - SLVT share
     - at most 28% of cells
     - LVT elsewhere

The port budgets as first set and as revised from flat timing, with the flat slack of each group now, are in
doc/budgets.rst.

Sizes
-----

The first synthesis of ``l2_bank`` gave 7,854 cells with 2,120 registers, 66 clock gates and 8 SRAMs, against 33,000
cells in the first estimate. ``SUBBANKS`` is already at the top of its range (2), so it stays there, and the partition
outline follows from the SRAM rows and the cell area rather than from the estimate. The SRAMs hold 5,504 of the
partition's 6,765 um2 of synthesized area.
