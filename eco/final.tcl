# Final database and netlist of the metal-only change

source [file join [file dirname [info script]] .. flow load.tcl]
read_libraries
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Check supplies and placement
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
  error "eco: $open supply pins are on no net"
}
check_placement -verbose

# Restore dont_touch
# The DEF carries no dont_touch, so the spare stage's marks are set again: every spare
# gate and tie cell and the revision tie cells, but not the spare flops, which the tree
# builder must be free to reach.
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match spare_* $name] && ![regexp {^spare_[a-z]+_\d+_flop_\d+$} $name]) || [regexp {^u_registers\.g_revision} $name]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[a-z]+_\d+_(high|low)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: dont_touch set again on $marked spare and revision cells"

# Write results
save_stage
write_def $stage_dir/$flow(top).def
set physical [list $flow(tap_cell)]
foreach pattern $flow(filler_cells) {
  lappend physical {*}$pattern
}
write_verilog -remove_cells $physical $stage_dir/$flow(top).v
puts "eco: wrote $flow(top).odb, $flow(top).def and $flow(top).v"

