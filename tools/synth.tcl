# gatesyn script for a hardened block; the make include passes its inputs through the environment

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir/stages

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Flops must map to DFFHQN, whose scan twin SDFH the layout swaps in, so DFFHQx4 is barred and
# scan flops come from the swap alone. Clock gates come from the RTL and stay as instantiated,
# since no goal here infers more.
set_dont_use $::env(SYNTH_DONT_USE)

# register policy
# Registers keep their RTL names and none is joined or dropped for being constant or equal
# from reset on, so sign-off's RTL checks can pair them. Registers keep their polarity so that
# the equivalence check pairs them too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules named in SYNTH_KEEP_MODULES give their path to every cell inside them, in a flat netlist.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_flatten_separator .
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

read_rtl -top $top {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt

write_netlist -flat -paths $out_dir/$top.v
