# Synthesis of galatia_iq

source $::env(FLOW_CONFIG)
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read libraries
# The macro's Liberty comes last, since the first sets the time unit.
foreach lib $flow(libs_slow) {
  read_liberty $lib
}
read_lef $flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $lef
}
set patterns {}
foreach {pattern reason} $flow(dont_use) {
  lappend patterns {*}$pattern
}
set_dont_use $patterns

# Keep every register
# Every register of the RTL stays, in its own polarity, so that the sign-off checks and the
# equivalence check can pair it by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read design and constraints
read_rtl -top $flow(top) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Synthesize and write
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $out_dir/$flow(top).v
