Partition sign-off
==================

Run bank-signoff-1 is the first whole sign-off of ``l2_bank`` that passed: 28 checks passed, six were not applicable
(no frozen design, no antenna rules in the kit, no rebuilt views, no hardened block inside, no goals of its own, and
the first record). The excerpt of its verdicts is in ``l2_bank-signoff-1.txt`` beside this file, and its figures are in
``signoff.csv``. The same final DEF came out of a clean checkout, byte for byte.

The trial route before it had missed setup by 12.9 ps on the path from the SRAM's read data through the ALU into the
result register, and needed 1,351 hold buffers. The SRAM clocks arrived 80 to 100 ps after the registers with 95 ps of
slew, because a single buffer at the pin-channel mouth drove the 42 um of wire to the macro's clock pin. The clock tree
script now gives each SRAM its own BUFx12 at the mouth, tapped on the way up the tree about 40 ps ahead of the
registers' mean arrival, which is useful skew for the read path. The SRAMs are not counted in the port-register mean,
so the offset of registers on port paths stayed at 9.6 ps (limit 41.65 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial route
     - bank-signoff-1
   * - Setup slack, SS
     - -12.9 ps (router's own timer)
     - +32.1 ps
   * - Hold slack, FF
     - not read
     - +6.8 ps
   * - Hold buffers
     - 1,351
     - 1,160 (932 of them on scan inputs)
   * - Router violations
     - 0
     - 0
   * - Cells placed
     - not read
     - 9,786
   * - Static IR drop
     - not run
     - 0.27% (limit 1%)
   * - Power
     - not run
     - 55.6 mW, 51 of it in the SRAMs

The SRAM timing rests on the macro's typical-only view, so the setup figure through it is an estimate. The kit ships
no GDS for the fakeram macro, so the merged GDS holds it as an empty cell and DRC and LVS see it by its LEF pins.
Equivalence of the final netlist with the RTL was proved with the scan enable held at 0 and the scan outputs left out,
with register polarity free and without the glitch rule, so glitches are not checked.

Runs bank-signoff-5 (commit 6ec2bfb) and bank-signoff-6 (commit d3f9365, on a new machine with every result
rebuilt from the committed files by ``make place-l2_bank final-l2_bank views-l2_bank``) ran the whole sign-off again
(``-j 4 --record``) and printed SIGNOFF PASS with the figures of bank-signoff-4 (``runs/l2_bank-signoff-4.txt``):
setup +18.5 ps at SS, hold +4.4 ps at FF, 28 checks passed. bank-signoff-6 took about 2,250 s, beside a build of the top.

Run bank-signoff-7 (commit 2eb3553, ``-j 4 --record``, about 2,700 s beside other runs) is the first under the new
locked limits: a goal on ``die_area_um2`` of at most 11,254 um2 (the outline at 66%) and a cell ceiling of 16,000.
It printed SIGNOFF PASS with 29 checks passed: die area 11,253 um2, 7,959 synthesized cells, setup +18.5 ps at SS,
hold +4.4 ps at FF, the figures of bank-signoff-6. Its 35 inputs, as its report lists them with their checksums (the
partition's DEF, GDS and netlist, its SDC, RTL and testbench), are unchanged at commit 5ee97e8, the commit of the
top's run top-signoff-6, and no file of the partition's flow or configuration changed in between.

Run bank-release-1 (``signoff run signoff/l2_bank.toml --release -j 8``, commit c93775e, whose partition inputs equal
those of 2eb3553 and 5ee97e8) applied the release bars and printed SIGNOFF PASS with 30 checks passed, the record
check among them (every figure within 2% of ``runs/signoff.csv``), in 1,169 s. It is not the release of the design:
the top's own release run was not made then. It was made on the release build (top-release-1) and fails on the open
mutant row.
