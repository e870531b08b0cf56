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

The design is **not signed off**. The partition `l2_bank` passes sign-off. The top level is routed to GDS with 0 router
violations and meets functional timing in sign-off, but its static IR drop is far over its limit, a few shift-mode hold
ends and one slew miss remain, and no whole sign-off run has finished at this level. The open items are in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, partition | 833 ps | setup +32.1 ps SS, hold +6.8 ps FF, routed | bank-signoff-2, f1b4be1 |
| Core clock at SS, top | 833 ps | setup +1.4 ps SS, functional hold met at FF, routed; shift hold -50.5 ps at 4 scan inputs | sign-off partial run, top-route-5 |
| Flat timing across the hierarchy | every crossing within its budget | met at every partition pin; flat WNS -0.4 ps at SS on a reset path, hold +5.1 ps at FF | check-crossing, top-route-5 |
| Uncontended load latency | at most 8 cycles | 8 at every port and bank | bench run latency, 859222d |
| Same-address atomic spacing | 1 cycle | 1 | bench run hot_atomic, 859222d |
| Throughput, uniform stream, one atomic in four | at least 6 requests per cycle | 6.35 | bench run workload, 859222d |
| SLVT share | at most 28% of cells | 3.0% partition, 14.8% top (both routed) | bank-signoff-1; top-route-5 |
| Partition outline | aspect 1 to 1.5, 66% at the start | 86.832 x 129.6 um, aspect 1.49, 65.9% | bank-place-2, 0b0f3d5 |
| Channels between partitions | at most 8 um | 2.16 um | top-route-5 |
| Static IR drop | 1% partition, 2% top | 0.27% partition; top 26.1% VDD, 21.4% VSS from the bump array | bank-signoff-1; top-signoff-1 |
| Top's own logic | at most 72,000 cells | 66,896 synthesized | top-cts-2, a16f637 |
| Sign-off | SIGNOFF PASS at both levels | `l2_bank` PASS; `stronsay_l2` not signed off (first whole run stopped; see `runs/top-signoff.rst`) | bank-signoff-2, top-signoff-1 |

Figures through the SRAM rest on its typical-only timing view and are estimates. Placement figures come from the
flow's own timing with estimated parasitics and ideal clocks. The runs are recorded in `runs/`.

## What is run and what is not

- The partition's whole sign-off run passes (bank-signoff-2). The top's first whole run (top-signoff-1) was stopped
  after 64 minutes, when the layout was rebuilt under it; its checks up to gatesim are in `runs/top-signoff.rst`. A
  partial run on the final top layout passed structure and crossings and failed slack and electrical, as
  `signoff/pending` lists.
- CI runs each step and fails on any miss that `signoff/pending` does not list. Two steps are listed misses: the
  top's equivalence proof, which ends INCONCLUSIVE (sign-off's own rtl check of the same netlist passed), and the
  flat timing check, which reads -0.4 ps on a reset path.
- The partition budgets have not yet been revised from flat timing, and no RTL freeze has been declared.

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
