# Timing of the change's paths

source $::env(FLOW_CONFIG)
set corner $::env(CORNER)
foreach lib $flow(libs_$corner) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $flow(top)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "eco_paths: $::env(NETLIST) with $::env(SPEF), functional mode, $corner corner"

# Read the change's lists
set register {}
set file [open $::env(SPARES)]
foreach line [split [read $file] \n] {
  if {[lindex $line 2] eq "flop"} {
    set register [lindex $line 0]
  }
}
close $file
if {$register eq {}} {
  puts "FAIL eco_paths: no flop in $::env(SPARES)"
  exit 1
}
set file [open $::env(NETS)]
set changed [get_nets -quiet [split [string trim [read $file]] \n]]
close $file
if {![llength $changed]} {
  puts "FAIL eco_paths: no net of $::env(NETS) in the netlist"
  exit 1
}

set out [open $::env(REPORT) a]
puts $out "# $corner corner"

# Report the worst path of a class
proc report_class {label delay options} {
  global out
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$options]
  if {![llength $ends]} {
    puts "FAIL eco_paths: $label has no timed path"
    exit 1
  }
  set end [lindex $ends 0]
  set path [$end path]
  set cells [expr {([llength [$path pins]] - 1) / 2}]
  set start [get_full_name [[$path start_path] pin]]
  set finish [get_full_name [$path pin]]
  set slack [sta::time_sta_ui [$end slack]]
  puts $out [format "%-34s %-5s %10.1f  %5d  %-44s %s" $label $delay $slack $cells $start $finish]
  puts [format "eco_paths: %s (%s) %+.1f ps, %s to %s" $label $delay $slack $start $finish]
}

# Time each class
set from [get_pins $register/CLK]
set banks [get_pins {u_predictor.u_bank*.u_sram/addr_in* u_predictor.u_bank*.u_sram/wd_in* u_predictor.u_bank*.u_sram/ce_in u_predictor.u_bank*.u_sram/we_in u_predictor.u_bank*.u_sram/w_mask_in*}]
if {$corner eq "slow"} {
  report_class "disable bit to a bank" max [list -from $from -to $banks]
  report_class "disable bit to a lookup grant" max [list -from $from -to [get_pins u_predictor.l2_grant*/D]]
  report_class "disable bit to a training slot" max [list -from $from -to [get_pins u_predictor.train_state*/D]]
  report_class "disable bit to a counter" max [list -from $from -to [get_pins u_registers.counter_q*/D]]
  report_class "disable bit to the read data" max [list -from $from -to [get_pins u_registers.hs_rdata_q*/D]]
  report_class "into the disable bit" max [list -to [get_pins $register/D]]
  report_class "through the changed nets" max [list -through $changed]
}
report_class "through the changed nets" min [list -through $changed]
close $out
puts "eco_paths: wrote $::env(REPORT)"
