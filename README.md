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

The design is **not signed off**. The partition `l2_bank` passes sign-off (bank-signoff-6). The top level's whole
sign-off run (top-signoff-5) passed 29 checks and stands open on the mutant check alone, whose six survivors are
proved equivalent mutants (`make mutant-proofs`); that item is a `tool:` row in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, partition | 833 ps | setup +18.5 ps SS, hold +4.4 ps FF, routed | bank-signoff-6, d3f9365 |
| Core clock at SS, top | 833 ps | setup +13.4 ps SS, hold +4.4 ps FF, routed, functional and shift modes | top-signoff-5, d3f9365 |
| Flat timing across the hierarchy | every crossing within its budget | met at each of 1,608 partition pins; flat WNS +12.6 ps at SS, hold +4.0 ps at FF | check-crossing on top-route-11, d3f9365 |
| Partition budgets | revised once from flat timing | revised by group, `runs/budget-revision.rst` | top-route-6, 7a4f6d9 |
| Uncontended load latency | at most 8 cycles | 8 at every port and bank | top-signoff-5 bench, d3f9365 |
| Same-address atomic spacing | 1 cycle | 1 | top-signoff-5 bench, d3f9365 |
| Throughput, uniform stream, one atomic in four | at least 6 requests per cycle | 6.35 | top-signoff-5 bench, d3f9365 |
| SLVT share | at most 28% of cells | 2.2% partition, 13.9% top (both routed) | make checks on top-route-11, d3f9365 |
| Partition outline | aspect 1 to 1.5, 66% at the start | 86.832 x 129.6 um, aspect 1.49, 65.9% | make checks, d3f9365 |
| Channels between partitions | at most 8 um | 2.16 um | make checks on top-route-11, d3f9365 |
| Static IR drop | 1% partition, 2% top | 0.24% partition; top 1.53% VDD, 1.67% VSS from the bump array | bank-signoff-6; top-signoff-5, d3f9365 |
| Top's own logic | at most 72,000 cells | 66,858 synthesized | top-signoff-5, d3f9365 |
| Coverage | 90% of lines and branches | met at both levels (sign-off's coverage check, in CI) | bank-signoff-6, top-signoff-5 |
| Sign-off | SIGNOFF PASS at both levels | `l2_bank` PASS; `stronsay_l2` OPEN on the mutant check's tool row | bank-signoff-6, top-signoff-5 |

Figures through the SRAM rest on its typical-only timing view and are estimates. Placement figures come from the
flow's own timing with estimated parasitics and ideal clocks. The runs are recorded in `runs/`.

## What is run and what is not

- Both levels ran the whole sign-off on one commit, d3f9365, with every result rebuilt from the committed files:
  `l2_bank` SIGNOFF PASS (bank-signoff-6), `stronsay_l2` SIGNOFF OPEN with 29 checks passed (top-signoff-5,
  `runs/top-signoff.rst`). drc at the top reads 331 of the die's 1,653 windows, as the command draws them.
- The top's flow ends with a hold touch-up stage after the ECO, which pads the paths within 3 ps of hold at one
  corner loaded at a time; on the current layout nothing was within 3 ps, so it changed nothing. CI does not gate on
  the clock tree stage's slack, which the ECO stages after it repair; it gates on the routed stages.
- The mutant check at the top catches 24 of 30 (bar 26). The six survivors are equivalent mutants, proved so with a
  failing control for each by `make mutant-proofs` (`doc/model.rst`); two of them only from the all-ones start that
  the check uses. This stands as a `tool:` row in `signoff/pending`.
- The IR figures count each partition's current where sign-off's analysis feeds it, at the middle of each of its
  supply pin shapes, which the partition's abstract writes as 5.4 um pieces of each strap.
- The top's equivalence proof leaves registers free rather than pairing them by name; it proves the netlist equal at
  every output and partition pin but claims no one to one register map (`tools/README.rst`).
- CI runs each step and fails on any miss that `signoff/pending` does not list. The last dry run in a clean clone, at
  commit 4e436b3, passed every step with no listed miss; the commits after it change run records, documents and the
  text of `signoff/pending` only, and were not run through CI again before they went in.
- The rtl check compares with `scan_en` and `test_mode` at 0 and leaves the 48 scan outputs out; 9 of its 60,017
  compare points (counters of the register block) rest on 20,000 random cycles rather than a proof.

## RTL freeze

The RTL is frozen at commit a16f637, its last change. The runs since then changed constraints, layout scripts, the
bench and the checks only. A later RTL change must name the report, review finding or failing test that calls for it.

## Building

The project needs the sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which
tool runs each step.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's function checks at both levels, the flow at full size to GDS at both levels, the equivalence proofs, early sign-off, the floorplan and own checks |
| `make bench` | the testbench's eleven runs on the RTL |
| `make final-stronsay_l2` | both levels from RTL to GDS: the partition to its routed views, the top through routing, ECO and GDS |
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level, and the project's own checks (outside CI, about two hours) |
| `make final-l2_bank` | the partition through routing to its final database and GDS |
| `make model` | the Murphi models (not in CI; needs Debian's rumur) |
| `make mutant-proofs` | the proofs that the top's surviving mutants are equivalent, each with a control that must fail |
| `make checks` | the project's own checks on what the flow left |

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
| `doc/` | the specification (`plan.rst`), the interface, the review table, the models and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | test inputs written here (`cases/`), the scan shift and reset benches |
