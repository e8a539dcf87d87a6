# Global placement

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $flow(signal_layers)
run_hook session

# Place timing-driven
global_placement -timing_driven -density $flow(place_density)
estimate_parasitics -placement
report_worst_slack -max
save_stage
