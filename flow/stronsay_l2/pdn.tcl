# Top power grid: rails and M5 straps for the spine and strips, M8 and M9 from the bump array

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Via cut pitches that the ASAP7 rules need above M5: V5 to V7 at 0.078 um would do, but one pitch serves the
# whole stack from M5 to M8, so it takes the V8 figure of 0.114 um.
set stack_cut_pitch 0.114

# spine and strips
# M6 and M7 carry no straps, only the via stacks from M8 down to M5, to keep them for the spine's buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.552 -pitch 5.4 -offset 2.7 -extend_to_boundary

# bump straps
# M9 is covered by 2 um straps of both rails in turn, 6.4 um apart, so that each bump (16 um, every 50 um per
# rail) lands on two or three straps of its rail and the current spreads on M9 before it goes down. M8 runs
# across at 10.8 um per pair. Each M8 strap is three of 0.6 um, 0.1 um apart, over 2 um: a stack's M6 pad is as
# tall as the M8 strap above it, and the kit's rules allow M6 at most 0.64 um across (the drc deck's M6.W.2 found
# 1.99 um pads under single 2 um straps). The split straps hold 3.4 times fewer cuts in each stack, and at the old
# pitch of 21.6 um sign-off read 2.33% on VDD and 2.93% on VSS (top-signoff-3); at 10.8 um, 1.53% and 1.67%
# (top-ir-10). The old grid (1.6 um straps, one M9 strap per bump column) read 5% at the hub.
foreach piece {0 1 2} {
  add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 4.8 -pitch 10.8 -offset [expr {5.4 + 0.7 * $piece}] \
    -extend_to_boundary
}
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $stack_cut_pitch

# partitions
# Each l2_bank brings its supply out on M5 straps, which meet the top's M8 straps in via stacks.
define_pdn_grid -macro -cells l2_bank -name bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch $stack_cut_pitch
