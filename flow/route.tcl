# Routing

source [file join [file dirname [info script]] load.tcl]
read_corner_libraries
read_db $::env(IN_DB)
read_built_constraints $::env(FLOW_SDC)
set_routing_layers -signal $flow(signal_layers)
run_hook session

# Route globally
# An overflow stops the stage, since the router would only spread it.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair at global route
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Check antennas
# The kit's technology LEF has no antenna rules and no diode cell, so a violation here
# stops the stage.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "flow: $antennas antenna violations on global routes"
if {$antennas > 0} {
  error "flow: $antennas antenna violations, and the kit has no diode cell"
}

# Route in detail
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Repair on extracted wires
# Clock latencies read lower once extracted than on the estimate, and the port paths that
# count from the mean arrival lose hold by the difference, so hold is repaired again here.
run_hook routed_repair
report_worst_slack -max
report_worst_slack -min

# Fill rows
filler_placement $flow(filler_cells)
global_connect
check_placement -verbose

# Count violations
file delete $stage_dir/drc.rpt
if {![run_hook route_check]} {
  error "flow: no check of the routing is set up"
}
set file [open $stage_dir/drc.rpt]
set markers [regexp -all -line {violation type} [read $file]]
close $file
puts "flow: $markers routing violations after fill"
if {$markers > 0} {
  error "flow: $markers routing violations, listed in $stage_dir/drc.rpt"
}
save_stage
write_def $stage_dir/$flow(top).def
