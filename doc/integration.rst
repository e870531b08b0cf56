Integration notes
=================

Stronsay-L2 is delivered to the chip as one hard macro, ``stronsay_l2``, which holds the spine logic and eight copies
of the partition ``l2_bank``. The chip places four of them. This page gives what the chip needs to place, feed, clock,
reset, test and time the macro. The behaviour at the ports is specified in the interface (doc/interface.rst) and the
design behind it in the specification (doc/plan.rst).

The figures come from the layout top-route-15 (commit 221a086, the register block's fabric reset mended after
release 1.0) and its sign-off runs, bank-signoff-10 for the partition and top-signoff-9 for the top, unless a row
names another source. The top is not signed off: top-signoff-9 ended SIGNOFF OPEN, with 30 checks passed and only the
mutant check open on its tool row (README, Targets and results).

Outline and placement
---------------------

The macro is 283.824 x 568.080 um (``build/stronsay_l2/final.def`` of top-route-15, and the ``SIZE`` of the abstract
from ``make views-stronsay_l2``). It is two columns of four partitions of 86.832 x 129.6 um with a spine of 110.16 um
between them, and port strips of 21.6 um along the north and south edges. The partitions sit 2.16 um apart in y. The
even banks (``u_bank0``, 2, 4, 6) are placed MY in the west column and the odd banks R0 in the east column, with
``u_bank0`` and ``u_bank1`` in the north row.

The macro was built on the ASAP7 rows and tracks of the OpenROAD flow scripts. Its standard-cell rows are 0.27 um high
with a 0.054 um site, from the die's origin, and its signal pins sit on the M5 tracks at x = 0.012 + 0.048k um. The
rules below assume that the chip's rows and tracks start at the same offsets from its own origin.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
     - Reason
   * - Orientation
     - R0 or MX
     - The width is exactly 5,913 M5 pitches, so in MY or R180 every pin lands midway between two M5 tracks. MX
       moves ports 0 to 7 to the south edge.
   * - Origin in x
     - a multiple of 0.432 um
     - the common multiple of the M5 pitch (0.048 um) and the site (0.054 um), which puts the pins on the chip's M5
       tracks and the macro's sites on the chip's
   * - Origin in y
     - a multiple of 0.54 um
     - two rows, so that the macro's N and FS rows keep in step with the chip's in R0 and MX
   * - M8 and M9 grid
     - none, if the bumps land on the macro's own straps
     - A chip grid that runs across the macro must put its M9 straps on the macro's (x = 1.0 + 6.4k um for VSS and
       4.2 + 6.4k um for VDD) and its M8 straps on y = 5.4 + 10.8k um (VSS) and 10.8k um (VDD).

The abstract blocks every routing layer from M1 to M9 over the whole macro, and the threshold-voltage implant layers
(LVTN, LVTP, SLVTN, SLVTP) too, so the chip can route nothing across it. M5 is opened only at the pin groups along
the north and south edges, to 0.156 um inside the edge, and M8 and M9 only at the supply straps. The obstructions run
0.023 um past the north and south edges, as the router's abstract writes them.

The macro uses these layers.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - cell rails (0.018 um) on every row
   * - M2 to M7
     - signal routing of the top (``flow/stronsay_l2/config.mk``); the clock tree uses M4 to M7
   * - M1 to M5
     - signal routing inside each partition
   * - M5
     - the signal pins, and supply straps of 0.12 um every 5.4 um over the spine and strips
   * - M6, M7
     - buses only; they carry the via stacks from M8 to M5 but no supply strap
   * - M8, M9
     - the supply grid and its pins (see Supplies)

The halo that the chip needs around the macro has not been established. Standard cells and rails of the macro run up
to every edge, and no DRC was run with anything placed against it. Inside the top the flow keeps cells 2.16 um off
each partition (``MACRO_ROWS_HALO_X`` and ``_Y`` in ``flow/stronsay_l2/config.mk``), which is where we would start.
The north and south edges also need room on M5 for the cores' wires into the pins.

Pins
----

Every signal pin is on M5, 0.024 um wide and 0.084 um long, on the north or south edge, three M5 tracks (0.144 um)
apart. The east and west edges have no pins. The full list, with the position and track of each pin, is in
``doc/pin_order/stronsay_l2.csv`` and is summarized in the pin order page (doc/pin_order/README.rst, Top ports), both
written by ``make pin-order`` from the final DEF and checked by ``make check-pin-order``.

.. list-table:: Pin groups, positions from the die's west end
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - From, to (um)
   * - Core ports 0 to 3 (``core0`` to ``core3``)
     - north
     - 188 each
     - 3.228 to 130.812
   * - AHB-Lite register port, inputs to the west, outputs to the east
     - north
     - 86
     - 134.268 to 147.084
   * - ``core_rst_n``, ``core_clk``, ``fabric_clk``, ``fabric_rst_n`` (in this order)
     - north
     - 4
     - 141.756, 141.900, 142.044, 142.188
   * - Core ports 4 to 7
     - north
     - 188 each
     - 152.700 to 280.284
   * - Core ports 8 to 11
     - south
     - 188 each
     - 3.228 to 130.812
   * - ``scan_en``, ``test_mode``
     - south
     - 2
     - 134.844, 134.988
   * - ``scan_in[0]`` to ``scan_in[47]``, then ``scan_out[0]`` to ``scan_out[47]``
     - south
     - 96
     - 135.132 to 148.812
   * - Core ports 12 to 15
     - south
     - 188 each
     - 152.700 to 280.284

Each core port is one bundle of 188 pins over 26.928 um, ports 0 to 7 from west to east on the north edge and 8 to
15 on the south edge. Within a bundle the
request channel comes first from west to east (``req_valid``, ``req_ready``, ``req_core``, ``req_op``, ``req_be``,
``req_addr``, ``req_wdata``), then the response channel (``rsp_ready``, ``rsp_valid``, ``rsp_err``, ``rsp_bank``,
``rsp_op``, ``rsp_data``). The order is the same in all sixteen bundles, so the bundles on the south edge are not
mirrored.

Sixteen AHB inputs, ``ahb_htrans[0]`` and ``ahb_hwdata[16:2]``, are read by nothing inside. They have their pin shape
and label but no wire (``make check-views-stronsay_l2``), and the chip should drive them like the other AHB inputs.

Supplies
--------

The chip connects to VDD and VSS on M9 and M8. Both are full-length straps of the macro's top-level grid
(``flow/stronsay_l2/pdn.tcl``), and the abstract gives them as pins.

.. list-table:: Supply pins in the abstract (``make views-stronsay_l2``, from the final DEF of top-route-15)
   :header-rows: 1

   * - Net
     - M9, vertical, full height
     - M8, horizontal, full width
   * - VDD
     - 44 straps of 2 um, centres at x = 4.2 + 6.4k um
     - 52 straps of 0.6 um, centres at y = 10.8k um (k from 1)
   * - VSS
     - 45 straps of 2 um, centres at x = 1.0 + 6.4k um
     - 53 straps of 0.6 um, centres at y = 5.4 + 10.8k um

The M9 straps of the two nets alternate every 3.2 um, so every bump of 16 um lands on two or three straps of its own
net. The abstract writes each strap as abutting pieces about one crossing pitch long (6.45 um on M8 and 10.72 um on
M9), because a chip's IR analysis feeds a block's current in at the middle of each pin shape. The pieces then spread it
along the strap as the crossings do.

The top's IR analysis assumed the bump array of ``scripts/bump_sources.py``, as written into
``signoff/stronsay_l2.power.toml``. Each net has one bump for every 50 x 50 um, with pads of 16 um. The bumps sit on a
grid of 25 um, 11 columns by 23 rows centred on the macro. VDD takes the even rows and VSS the odd ones, and each row
holds every other column, shifted by one column from the last row of the same net. The first VDD bump is centred at
(16.912, 9.040) um and the first VSS bump at (41.912, 34.040) um.

.. list-table:: Bump array of the IR analysis
   :header-rows: 1

   * - Net
     - Bumps
     - Strap landings
     - Feed points
   * - VDD
     - 66
     - 144
     - 720
   * - VSS
     - 60
     - 131
     - 655

Each landing is fed at five points spread over the middle 80% of the pad. The chip's bumps must sit at these places,
or closer together, for the top's figure below to hold.

The specification allows a static drop of 3% in all, of which 1% is the partition's and 2% the top's. The drops add,
since the top's analysis feeds each partition's current in at its supply pins. The chip has what the measured figures
leave of the 3%.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Source
   * - ``l2_bank``
     - 0.22%
     - 0.24%
     - bank-signoff-10 (one figure for the partition)
   * - ``stronsay_l2``, from the bumps
     - 1.53% (10.7 mV, at ``u_bank7``)
     - 1.72% (12.0 mV, at a hold buffer on the south edge)
     - top-signoff-9
   * - Both levels
     - 1.75%
     - 1.96%
     -
   * - Left to the chip
     - 1.25%
     - 1.04%
     - 3% less the sum

The workload power in top-signoff-9 is 495.0 mW for the macro, of which 445 mW is in the eight partitions. Each SRAM is
counted at 3 mW (``signoff/l2_bank.toml``).

Clocks
------

``core_clk`` (833 ps) and ``fabric_clk`` (3.333 ns) are asynchronous to each other. Their pins are next to each other
at mid-north (x = 141.900 and 142.044 um, on M5). The register block is the only logic that sees both clocks, and it
crosses between them with two-flop synchronizers and a four-phase handshake, so the chip need not relate the two
clocks in the functional mode. While shifting, the tester drives both pins from one source with the same edges
(``constraints/stronsay_l2/shift.sdc``).

The core clock's tree starts at a root buffer at (129.6, 488.8) um, 79 um south of the pin. It is a binary tree of 13
levels whose upper levels stand on the spine, with a leaf buffer of its own at each partition's clock pin
(runs/top-clock-tree.rst, Structure). The tree is balanced to the partitions' own insertion delay, so their pins are
tapped about 200 ps before the top's registers.

The port budgets count from the mean clock arrival at the top's registers, and the core ports connect only to top
registers in the port strips. The chip's tree must therefore reach the macro's ``core_clk`` pin earlier than the cores'
registers by the mean at the top's registers. The timing views carry the same delay in their arcs, as they are written
with propagated clocks and no source latency.

.. list-table:: Insertion delay from the clock pin, min / mean / max (ps), top-route-15, ``make report-clock-levels``
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk``, top registers (19,205)
     - 464.2 / 516.7 / 566.3
     - 352.5 / 389.2 / 425.2
     - 284.2 / 315.6 / 346.3
   * - ``core_clk``, flat, partition registers (16,960)
     - 450.4 / 502.8 / 552.3
     - 339.5 / 378.8 / 418.4
     - 273.9 / 307.7 / 342.5
   * - ``core_clk``, flat, all registers (36,165)
     - 450.4 / 510.2 / 566.3
     - 339.5 / 384.3 / 425.2
     - 273.9 / 311.9 / 346.3
   * - ``core_clk``, partition clock pins (8)
     - 283.7 / 311.5 / 339.1
     - 217.3 / 240.0 / 261.8
     - 178.8 / 198.5 / 218.2
   * - ``fabric_clk``, top registers (80)
     - 198.4 / 215.3 / 230.4
     - 147.1 / 159.3 / 170.5
     - 117.0 / 127.0 / 136.1

The flat skew of all core-clock registers is 46.2 ps at SS, 37.2 ps at TT and 33.9 ps at FF (runs/top-clock-tree.rst).
The macro's own tree takes 76% at TT and 62% at FF of its delay at SS, so a chip tree that scales differently will
match at one corner only. We suggest balancing at SS and checking hold at FF.

Resets
------

Both resets are active low, may be asserted asynchronously, and are released through a two-flop synchronizer in their
own domain (``l2_reset_sync``, instances ``u_core_reset_sync`` and ``u_fabric_reset_sync``). Inside, each reset stays
asserted for two more cycles of its clock after the pin rises. The partitions get the core reset already synchronized
from the top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock that must run
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``core_clk``
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - ``fabric_clk``

The lengths are given in the interface (doc/interface.rst, Resets) and are the ones that the reset testbench
``tests/reset/l2_reset_xcheck_tb.sv`` uses (``make xcheck``, XCHECK PASS). The asserted ``core_rst_n`` also forces
``req_ready`` and ``rsp_valid`` low through gates before the next clock edge, so the timing view has an arc from
``core_rst_n`` to those outputs. Either reset may be asserted alone.

The asserted ``fabric_rst_n`` also holds the register block's request to the core side down in the two fabric edges
before its synchronized reset arrives, so that a register write cut by the reset is never issued with the data of a
master that is already in reset. A fall that lands within a setup time before a fabric edge may still let the write
through with whatever the bus carries at that edge. We suggest asserting ``fabric_rst_n`` from a flop on
``fabric_clk``, as a reset controller usually does, so that it falls early in a cycle.

The functional SDC gives each reset pin an input delay of 0 from its clock at the pin, bounds the paths from the pin to
one period of its own clock (833 ps and 3.333 ns, ignoring clock latency), and drops their hold checks, since the
synchronizers take the metastability of a release. The chip therefore needs no timed release.

With ``test_mode`` at 1 the synchronizers are bypassed and each reset reaches its registers straight from the pin, so
that the tester controls it. The reset testbench has a second run that powers up this way (``make xcheck``,
``+test_mode_power_up``). In the functional mode ``test_mode`` must be tied to 0.

Scan and test
-------------

Scan is full and has 48 chains, each on one clock. The lengths below are those that the scan check traced on the
routed netlist of top-route-15 (``make check-scan-stronsay_l2``, which writes them to
``build/checks/stronsay_l2/scan/scan_glue.sv`` through ``checks/scan_chains.py``). The same check shifts 128 bits
through every chain in simulation and reported "SCAN PASS stronsay_l2: 48 chains, 128 bits through each".

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Clock
     - Flops
     - Flops per chain
     - Inverts
   * - ``[4k+3:4k]``, k = 0 to 7
     - ``core_clk``
     - ``u_bank<k>``, four chains each
     - 530
     - no
   * - 32, 33, 35, 36, 38, 39, 41, 42, 44, 45
     - ``core_clk``
     - the top's own logic
     - 1,280
     - no
   * - 34, 37, 40, 43, 46
     - ``core_clk``
     - the top's own logic
     - 1,281
     - yes
   * - 47
     - ``fabric_clk``
     - the register block's fabric side
     - 80
     - no

The chains hold 36,245 flops. The longest has 1,281 flops, so a full load takes 1,281 shift cycles, 6.4 us at the
shift period of 5 ns. The kit's scan flop (SDFH) has only an inverted output, so every flop inverts the bit that it
passes on. A chain with an odd number of flops therefore returns the complement of what was shifted in, and a test
program must take each flop's polarity from the netlist, as the scan check does.

For shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 5 ns from one source
(``constraints/stronsay_l2/shift.sdc``). ``scan_en`` also drives the test enable of every clock gate, so all gates are
open while it is 1. In the functional mode both pins are 0. Only these two modes were timed. The capture cycle, with
``scan_en`` at 0 and ``test_mode`` at 1, is in neither.

Timing views
------------

``make views-stronsay_l2`` writes the top's views into ``build/stronsay_l2/views/`` from the routed top and the
partition's views, and lists them with their checksums in ``manifest.txt``. ``make views-commit-stronsay_l2`` copies
the abstract, the three Liberty files and the manifest to ``views/stronsay_l2/``, which is committed. The partition's
views come from ``make views-l2_bank``.

.. list-table::
   :header-rows: 1

   * - View
     - ``stronsay_l2``
     - ``l2_bank``
   * - Abstract LEF
     - ``views/stronsay_l2/stronsay_l2.lef``
     - ``build/l2_bank/l2_bank.lef`` (202 pins on M4, supply on M5)
   * - Liberty
     - ``views/stronsay_l2/stronsay_l2_{SS,TT,FF}.lib``
     - ``build/l2_bank/l2_bank_{SS,TT,FF}.lib``
   * - Netlist
     - ``build/stronsay_l2/views/stronsay_l2.v``
     - ``build/l2_bank/final.v``
   * - Parasitics
     - ``build/stronsay_l2/views/stronsay_l2_SS.spef``, with TT and FF as links to the same file
     - ``build/l2_bank/views/{SS,TT,FF}.spef``
   * - Constraints
     - ``stronsay_l2_func.sdc``, ``stronsay_l2_shift.sdc`` in ``build/stronsay_l2/views/``
     - ``constraints/l2_bank/func.sdc``, ``shift.sdc``
   * - GDS
     - ``build/stronsay_l2/views/stronsay_l2.gds``, with the partition merged into each copy
     - ``build/l2_bank/final.gds``

Each Liberty file is written in a session of its own, one corner each, from the routed database with extracted
parasitics, propagated clocks and no source latency. The session reads the functional SDC without its
``set_driving_cell`` line, since a driver on the inputs, the clock pins included, would be counted into every arc.
``test_mode`` is held at 0 and ``scan_en`` is left free, so the scan ports keep their arcs. The views therefore serve
the functional mode. The shift mode has its own constraints in ``stronsay_l2_shift.sdc``, a copy of
``constraints/stronsay_l2/shift.sdc``. The view does not model the paths that ``test_mode`` = 1 opens (the resets
straight from the pins), which the top's sign-off run times in both modes (top-signoff-9, slack 36 of 36 at every corner).

``make check-views-stronsay_l2`` compares the abstract with the DEF and the GDS, and the SS and FF Liberty files with
flat timing of 58 sample ports (the first, middle and last bit of each port group) within 10 ps. On the views of
top-route-15 it passed, with the worst arc 6.1 ps off at SS and 2.8 ps at FF (``rsp_data[512]``, early rise). The TT Liberty is
not compared with anything. The setup and hold arcs hold the 5% cell derate of the functional SDC, but the
clock-to-output and reset-to-output arcs do not (about 35 ps faster at SS without it), so the chip's constraints must
apply the same derate to the macro's delay arcs. The check applies it before it compares them.

Both SDC files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which refers the port delays to the
register nearest the mean clock arrival. A chip flow without that file should refer the delays of the next section to
the mean arrivals given under Clocks.

Port budgets
------------

The top's ports are constrained in ``constraints/stronsay_l2/func.sdc`` as below. Every delay is in ps from the mean
arrival of its clock at the top's registers, every input has a BUFx4 driver and every output a 2 fF load.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
   * - ``req_*``, ``rsp_*``
     - ``core_clk``
     - 330 / 0
     - 375 / 0
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,500 / 0
     - 1,500 / 0
   * - ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``core_clk``
     - 330 / 0, setup not timed
     - 375 / 0, not timed
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``fabric_clk``
     - 1,500 / 0
     - 1,500 / 0
   * - ``core_rst_n``, ``fabric_rst_n``
     - own clock at the pin
     - 0, then at most one period inside, no hold check
     -
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     -

.. list-table:: Shift mode, both clocks at 5 ns
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
   * - ``req_*``, ``rsp_*``, ``core_rst_n``, ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``core_clk``
     - 1,000 / 0
     - 1,000 / 0
   * - ``ahb_*``, ``fabric_rst_n``, ``scan_in[47]``, ``scan_out[47]``
     - ``fabric_clk``
     - 1,000 / 0
     - 1,000 / 0
   * - ``scan_en``, ``test_mode``
     - none
     - held at 1
     -

The minimum delay of 0 on the core inputs means that the cores must not change ``req_*`` or ``rsp_ready`` at the pins
before the mean clock arrival at the macro's registers. No positive hold budget has been agreed with the cores, and
the interface gives none. The macro pays for this in hold buffers. In top-route-15, 9,934 of its 11,374 hold buffers
sit behind the top-level ports, nearly all on core inputs. On the layout of top-route-11 about 4,900 of that
class's 9,568 were estimated to be needed at a minimum delay of 0, about 2,000 at 20 ps and about 800 at 30 ps
(runs/top-hold-buffers.rst, from ``make report-hold-buffers``); the estimate was not repeated on top-route-12. On the outputs, the minimum of 0 means that the macro
holds each output until its mean clock arrival, and a core's capture register must need no more than that.

Inside the top, each ``l2_bank`` pin has its own budget, counted from the mean clock arrival at the partition's
registers and split between the top (outside) and the partition (inside). The two shares add up to 808 ps, the period
less the setup uncertainty. The budgets were revised once from flat timing (top-route-6, runs/budget-revision.rst) and
are set in ``constraints/l2_bank/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Outside (the top), ps
     - Inside (the partition), ps
   * - ``req_valid``
     - 493
     - 315
   * - ``req_reject``
     - 595
     - 213
   * - ``req_port``, ``req_be``
     - 556
     - 252
   * - ``req_op``
     - 515
     - 293
   * - ``req_word``
     - 551
     - 257
   * - ``req_wdata``
     - 549
     - 259
   * - ``drop_core``
     - 586
     - 222
   * - ``rsp_credit``
     - 611
     - 197
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - 458
     - 350
   * - ``rsp_valid``, ``rsp_next_valid``, ``rsp_next_port``
     - 667, 662, 665
     - 141, 146, 143
   * - ``rsp_op``, ``rsp_err``, ``rsp_data``
     - 671, 662, 663
     - 137, 146, 145
   * - ``req_credit``
     - 677
     - 131
   * - ``rsp_port`` (open at the top), ``scan_out``
     - 608
     - 200

Every partition input has a minimum delay of 0, so the partition keeps the hold margin at its pins. The budgets as
first set, the flat slack of each group and the budget slack are in the budget table (doc/budgets.rst, from
``make budget-table``), and every pin of every copy is in ``runs/crossing/crossing_report.txt`` and
``runs/crossing/crossing_paths.csv`` (``make crossing-report`` on top-route-15). The flat design meets every crossing,
with a setup WNS of +14.9 ps at SS and a hold WNS of +5.1 ps at FF (runs/crossing/flat-timing.rst).

Known limits of the kit
-----------------------

The SRAM ``fakeram_256x64`` has a typical timing view only. The same view is used at SS, TT and FF, so every timing
figure through an SRAM is an estimate, in the partition's views and in the top's. To cover part of that, the
partition's constraints derate the SRAM's cell delays by 15% late and 15% early (``set_timing_derate`` 1.15 and 0.85
in ``constraints/l2_bank/func.sdc`` and ``shift.sdc``), 10% beyond the 5% on every other cell. The derate is inside
the partition's Liberty files and so inside the top's.

The kit has no GDS of the SRAM either. The merged GDS holds ``fakeram_256x64`` as an empty cell of its LEF's size, and
DRC and LVS see it only by its LEF pins. The chip's own merge will have the same hole.

The kit has a single RC deck, so the three parasitic files are one extraction. The top's DRC in sign-off reads 331 of
the die's 1,653 windows, as the sign-off command draws them (README, What is run and what is not).
