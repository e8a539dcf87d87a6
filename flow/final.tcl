# Final database and netlist

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Check supplies and wiring
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "flow: $open supply pins are on no net"
}
check_placement -verbose

# Write results
save_stage
write_def $stage_dir/$flow(top).def
set physical [list $flow(tap_cell)]
foreach pattern $flow(filler_cells) {
  lappend physical {*}$pattern
}
write_verilog -remove_cells $physical $stage_dir/$flow(top).v
puts "flow: wrote $flow(top).odb, $flow(top).def and $flow(top).v"
