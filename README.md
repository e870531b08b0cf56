# Stronsay-L2

Stronsay-L2 is the shared level-2 memory of a 16-core DSP cluster in ASAP7 at 1.2 GHz. It holds 128 KiB in 64
SRAMs of 256 x 64 bits, spread over eight banks, and executes atomic operations (add, logic ops, signed and unsigned
min and max, swap, saturating packed add, 32-bit compare-and-swap, LR and SC) next to the memory. Sixteen core ports
with valid/ready request and response channels sit on the north and south edges, and an AHB-Lite register port on the
fabric clock at mid-north. The top level `stronsay_l2` holds the port strips, the hub with both crossbars, the
reservation broadcast and the register block; the partition `l2_bank` is hardened once and placed eight times as four
mirrored pairs around the spine.

<img src="doc/images/stronsay_l2_final.png" width="200" alt="routed top level: signal wiring on M2 to M7 over the eight partitions">
<img src="doc/images/l2_bank_final.png" width="150" alt="routed partition l2_bank">

The register block was mended after release 1.0: a fabric reset that fell in the first cycle of a register write's
data phase let the write go to the core side with the bus data of a master already in reset (commit 192d023, with a
test in the bench's `resets` run that failed 16 of its 32 cases before the change). The top was laid out again from
the mended RTL (top-route-15) and run through sign-off again on that layout (top-signoff-9), beside the partition's
run on the same commit (bank-signoff-10). The partition `l2_bank` passes sign-off (bank-signoff-10, 29 checks). The
top level `stronsay_l2` is **not signed off**: its whole run on that layout (top-signoff-9) ended SIGNOFF OPEN, with
30 checks passed and only the mutant check open on its `tool:` row in `signoff/pending` (its six survivors stay
undecided because the check's own proofs stop at a fixed CPU limit; `make mutant-proofs` proves them equivalent). The
hand-off views, the pin order, the crossing report, the budget table and the integration notes are built from
top-route-15. Release 1.0 (b40ea75, top-route-13) carries the fault; the Release section records its runs.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, partition | 833 ps | setup +18.5 ps SS, hold +4.4 ps FF, routed | bank-signoff-10, 192d023 |
| Core clock at SS, top | 833 ps | setup +7.3 ps SS, hold +2.0 ps FF, routed, functional and shift modes | top-signoff-9, 221a086 |
| Slew, capacitance, fanout at the top | Liberty's limits (320 ps slew) | none over, every mode and corner; every input port behind a buffer | top-signoff-9, 221a086 |
| Flat timing, SS and FF, both modes | no setup or hold violation | none: setup +14.9 ps (func) and +118.3 ps (shift) at SS, hold +5.1 ps at FF in both | make checks on top-route-15, 221a086 |
| Crossing paths beside their budgets | every crossing listed | 3,216 rows, all met; 695 input pins overrun the top's share of their budget (up to 105.7 ps) on margin the partition leaves | `runs/crossing/`, top-route-15 |
| Partition budgets | revised once from flat timing | revised by group, table in `doc/budgets.rst` | top-route-6, 7a4f6d9; slack now top-route-15 |
| Uncontended load latency | at most 8 cycles | 8 at every port and bank | top-signoff-9 bench, 221a086 |
| Same-address atomic spacing | 1 cycle | 1 | top-signoff-9 bench, 221a086 |
| Throughput, uniform stream (half loads, a quarter full stores, a quarter fetch-and-ops) | at least 6 requests per cycle | 6.35 | top-signoff-9 bench, 221a086 |
| SLVT share | at most 28% of cells | 2.2% partition, 15.2% top (both routed) | make checks on top-route-15, 221a086 |
| Partition outline | aspect 1 to 1.5, 66% at the start, at most 11,254 um2 | 86.832 x 129.6 um (11,253 um2), aspect 1.49, 65.9% | bank-signoff-10; make checks |
| Channels between partitions | at most 8 um | 2.16 um | make checks on top-route-15, 221a086 |
| Static IR drop | 1% partition, 2% top | 0.24% partition; top 1.53% VDD, 1.72% VSS from the bump array | bank-signoff-10; top-signoff-9, 221a086 |
| Power, workload | (none set) | 495.0 mW for the macro, 55.7 mW per partition | top-signoff-9, 221a086 |
| Top's own logic | at most 72,000 cells | 66,887 synthesized | top-signoff-9, 221a086 |
| Partition cells | at most 16,000 | 7,959 synthesized | bank-signoff-10 |
| Hold buffers at the top | (none set) | 11,374, of which 9,934 on top-level ports | top-route-15, make report-hold-buffers |
| Clock insertion at the top's registers, mean | (none set) | 516.7 ps SS, 389.2 ps TT, 315.6 ps FF; flat skew 49.8 ps SS | make report-clock-levels on top-route-15 |
| drc over the die | every window | PASS on the windows read: 51.1% of the die on top-route-15 (four seeds); 55.0% of release 1.0's layout (five seeds) | top-signoff-9, top-drc-11 to top-drc-13; top-drc-7 to top-drc-10 on top-route-13 |
| Coverage | 90% of lines and branches | met at both levels | bank-signoff-10, top-signoff-9 |
| Router markers after the last re-route, open nets | none that `signoff/pending` does not list | 0 and 0 at both levels | route check of the flow gate, top-route-15 and the partition's layout |
| Sign-off | SIGNOFF PASS at both levels | `l2_bank` PASS; `stronsay_l2` OPEN only on the mutant check's `tool:` row (30 checks passed). Release 1.0: `l2_bank` PASS at the release bars, `stronsay_l2` FAIL at them on that check alone | bank-signoff-10, top-signoff-9, 221a086 |

Figures through the SRAM rest on its typical-only timing view and are estimates. Placement figures come from the
flow's own timing with estimated parasitics and ideal clocks. The runs are recorded in `runs/`.

## What is run and what is not

- The mended design was built in the working copy from an empty `build/` on a new machine, with the steps of `make
  signoff` run one at a time: the partition's flow and its whole sign-off (bank-signoff-10, `-j 8 --record`), the
  top's flow, views, equivalence and floorplan checks, the top's whole sign-off (top-signoff-9, `-j 8 --record`) and
  `make checks`. `make signoff` as one command was not run on it. CI passed in a clean clone of commit 6f08d8d (36
  steps, 3,678 s), whose final DEFs of both levels equal the working copy's byte for byte.
- The release bars were applied to release 1.0 only (bank-release-2 PASS, top-release-1 FAIL on the mutant check
  alone, Release section), not to the mended design.
- drc at the top reads 331 of the die's 1,653 windows for each seed, about a quarter of its area. On top-route-15
  the default seed (top-signoff-9) and seeds 3 to 5 (top-drc-11 to top-drc-13) reached a verdict, PASS all four,
  together 51.1% of the die (`runs/top-drc-coverage.rst`). The other 48.9% of the die has not been read against the
  layout rules on this layout. Release 1.0's layout had five seeds read, 55.0% of its die.
- The top carries 11,374 hold buffers (top-route-15): 9,934 behind top-level ports, nearly all core inputs, whose
  minimum input delay of 0 meets the derated clock, and 239 on scan inputs (`make report-hold-buffers`,
  `runs/top-hold-buffers.rst`). The port class needs a hold budget agreed with the cores.
- The clock tree is the tree builder's own binary tree along the spine, not the trunk with a tap per bank row that
  the plan designs (`runs/top-clock-tree.rst`).
- The top's flow ends with a hold touch-up stage after the ECO, which pads the paths within 3 ps of hold at one
  corner loaded at a time; on the current layout nothing was within 3 ps, so it changed nothing. CI does not gate on
  the clock tree stage's slack, which the ECO stages after it repair; it gates on the routed stages.
- The mutant check at the top catches 24 of 30 (bar 26). The six survivors are equivalent mutants, proved so with a
  failing control for each by `make mutant-proofs` (`doc/model.rst`); two of them (25 and 28) only from the all-ones
  start that the check uses, and the reset check's test-mode run fails on both. Raising `patience` to 16 did not let
  the check decide them. This stands as a `tool:` row in `signoff/pending`.
- The IR figures count each partition's current where sign-off's analysis feeds it, at the middle of each of its
  supply pin shapes, which the partition's abstract writes as 5.4 um pieces of each strap.
- The top's equivalence proof leaves registers free rather than pairing them by name; it proves the netlist equal at
  every output and partition pin but claims no one to one register map (`tools/README.rst`).
- CI runs each step and fails on any miss; nothing in it depends on `signoff/pending` except sign-off's own verdict
  and the flow gate. The gate reads the router's markers after the last re-route of each level and the signal nets
  without a wire in the final database (`flow/route_check.tcl`, 0 and 0 at both levels), and `make
  check-route-gate-fault` sees it fail on a net whose wire was taken away, on an added marker and on a marker line it
  cannot read. OpenROAD's own rule check, run once by hand on the partition's final DEF, lists 77 markers on M1 to M4
  that the router does not, while sign-off's rule deck passes that layout (`tools/README.rst`). The gate does not run
  it, and the difference is not explained.
- A fabric reset that falls within a setup time before a fabric edge can still let a register write through with
  whatever the bus carries at that edge, because the slave takes the data at the edge that ends the data phase. The
  integration notes suggest asserting `fabric_rst_n` from a `fabric_clk` flop. The bench's new test covers falls from
  0.2 to 2.2 ns after an edge only.
- The bench's `resets` run in the four-state simulator fails at power-on with `+seed=3` to `+seed=12` (a fabric clock
  offset of 1.28 ns or more), on the commit before the mend as after it: the core side leaves reset while the fabric
  side's request is still unknown, and the unknown reaches responses and `BASE`. Only seeds 1 and 2 are run, both
  pass, and the four-state reset check (`make xcheck`) passes. Whether this is more than four-state pessimism has not
  been settled.
- The rtl check compares with `scan_en` and `test_mode` at 0 and leaves the 48 scan outputs out; 8 of its 60,017
  compare points (counters of the register block) rest on 20,000 random cycles rather than a proof.

## Release

Release 1.0 is commit b40ea75 (tag `v1.0`), on the layout top-route-13. It carries the fabric reset fault that commit
192d023 mends, and the mended design has had no release run. The table is release 1.0's.

| Item | Result |
|---|---|
| Build | `make signoff SIGNOFF_FLAGS=--record` in a clean clone with an empty `build/`, 15 cores, `FLOW_THREADS` = 8, `SIGNOFF_CORES` = 8; 16,777 s in all (4 h 40 min), of which 14,009 s in the top's sign-off |
| `l2_bank` | bank-signoff-9: SIGNOFF PASS, 28 checks passed, six not applicable (lock, frozen, antenna, rebuilt, levels, record); setup +18.5 ps SS, hold +4.4 ps FF |
| `l2_bank` at the release bars | bank-release-2 (`make signoff-release-l2_bank` on the release build, 1,481 s): SIGNOFF PASS, 29 checks passed |
| `stronsay_l2` | top-signoff-8: SIGNOFF OPEN, 29 checks passed, open only on the mutant check's `tool:` row (24 of 30 caught, the same six survivors); setup +9.9 ps SS, hold +4.7 ps FF; IR 1.53% VDD, 1.58% VSS; 495.1 mW; drc PASS on the default seed |
| `stronsay_l2` at the release bars | top-release-1 (`make signoff-release-stronsay_l2` on the release build, 11,983 s): SIGNOFF FAIL, 30 checks passed, failed only the mutant check (24 of 30, 80% against 85%); figures equal to top-signoff-8's |
| Project checks | `make checks` passed: SLVT share, clock trees, scan flush of 48 chains, utilization, channels, flat timing (setup +15.1 ps func and +81.2 ps shift at SS, hold +4.5 ps FF), 3,216 crossing rows, both reset runs |
| Views | the LEF, the three Liberty files, the netlist, the SPEF, both SDC files and the merged GDS equal `views/stronsay_l2/manifest.txt` byte for byte; the view check passed (worst arc 6.6 ps SS, 4.0 ps FF) |
| Layout | final DEFs of both levels byte for byte as in CI's clean clone of the same commit; top 283.824 x 568.08 um, 0 router violations |
| CI | a clean clone of b40ea75: 35 steps passed in 4,723 s |
| Open | the mutant check's `tool:` row; a hold budget with the cores (9,723 port hold buffers); the designed clock trunk; drc over the whole die |

## RTL freeze

The RTL was frozen at commit a16f637. It has changed once since, in commit 192d023: the register block's AHB side
holds its request to the core side down while the raw `fabric_rst_n` is low and its synchronized reset has not yet
arrived. The failing test that called for it is the `resets` run's test of register writes cut by a fabric reset
with other data on the bus (16 of 32 cases failed before). Every other run since the freeze changed constraints,
layout scripts, the bench and the checks only. A later RTL change must name the report, review finding or failing
test that calls for it.

## Building

The project needs the sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which
tool runs each step.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's function checks at both levels, the flow at full size to GDS at both levels, the equivalence proofs, early sign-off, the floorplan and own checks |
| `make bench` | the testbench's eleven runs on the RTL |
| `make final-stronsay_l2` | both levels from RTL to GDS: the partition to its routed views, the top through routing, ECO and GDS |
| `make signoff` | every level from a clean checkout to GDS and its views, sign-off at each level, and the project's own checks (outside CI, about four and a half hours) |
| `make signoff-release-l2_bank`, `make signoff-release-stronsay_l2` | a level's whole sign-off at the release bars, into `build/signoff-release/` |
| `make views-stronsay_l2` | the top's hand-off views in `build/stronsay_l2/views/` (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, merged GDS, manifest); `make check-views-stronsay_l2` holds them to the layout |
| `make pin-order` | the pin order in `doc/pin_order/`, from the final DEFs; `make check-pin-order` checks every pin against the top's tracks in both orientations |
| `make check-flat` | flat timing of the whole hierarchy in both modes at SS and FF |
| `make crossing-report`, `make budget-table` | the crossing report in `runs/crossing/` and the budget table `doc/budgets.rst` (set `CROSSING_RUN` to the layout's run name) |
| `make report-hold-buffers`, `make report-clock-levels` | the top's hold buffers by class and its clock tree by level |
| `make final-l2_bank` | the partition through routing to its final database and GDS |
| `make model` | the Murphi models (not in CI; needs Debian's rumur) |
| `make mutant-proofs` | the proofs that the top's surviving mutants are equivalent, each with a control that must fail |
| `make checks` | the project's own checks on what the flow left |
| `make check-route-gate-fault` | the flow gate and its route check on damaged copies of the partition's final layout, each of which must fail |

`build/` holds every result and is never committed. Each stage keeps its database and is redone only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `l2_pkg.sv` holds the sizes, with `SUBBANKS` = 2 |
| `sim/` | simulation models of the SRAM macro and the clock gate |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models of the sub-bank pipeline and the reservation messages |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and report scripts for each level |
| `tools/` | the tool layer: command lines, the synthesis script and tool notes |
| `checks/`, `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `views/` | the top's committed LEF and Liberty views and the manifest of every hand-off view |
| `doc/` | the specification (`plan.rst`), the interface, the budget table, the pin order, the review table, the models and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | test inputs written here (`cases/`), the scan shift and reset benches |
