# Detailed placement

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $flow(signal_layers)
run_hook session
estimate_parasitics -placement

# Buffer ports and repair
# Repair of fan-out also builds the scan enable tree.
buffer_ports
repair_design

# Repair setup and legalize
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report results
estimate_parasitics -placement
report_worst_slack -max
report_design_area
save_stage
write_def $stage_dir/$flow(top).def
