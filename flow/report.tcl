# Timing at the slow corner, functional mode

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $flow(signal_layers)
estimate_parasitics -placement

set report $stage_dir/timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
check_setup -verbose >> $report
run_hook report

set slack [sta::worst_slack -max]
set period [get_property [get_clocks clk] period]
puts [format "flow: worst setup slack %.1f ps in func at the slow corner (%.1f%% of the period)" \
  $slack [expr {100.0 * $slack / $period}]]
set file [open $stage_dir/summary.rpt w]
puts $file [format "worst_setup_slack_ps %.1f" $slack]
puts $file [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $file [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
close $file
