# Global route congestion

source [file join [file dirname [info script]] .. flow load.tcl]
read_corner_libraries
read_db $::env(IN_DB)
read_built_constraints $::env(FLOW_SDC)
set_routing_layers -signal $flow(signal_layers)
run_hook session

# Route as the route stage does
# The stage routes, repairs and routes again, and its second route is the one that detailed
# routing follows, so both are repeated here.
global_route -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
global_route -verbose

# Write gcell usage and capacity
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set range [split [string map {M {}} $flow(signal_layers)] -]
set file [open $stage_dir/gcells.txt w]
puts $file "source $::env(IN_DB)"
puts $file "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc write_gcells {file kinds} {
  global block tech range
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "congestion: global route left no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  puts $file "grid_x $grid_x"
  puts $file "grid_y $grid_y"
  for {set level [lindex $range 0]} {$level <= [lindex $range 1]} {incr level} {
    set layer [$tech findLayer M$level]
    puts $file "layer M$level [$layer getDirection]"
    set totals {}
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
      set values {capacity {} usage {}}
      for {set column 0} {$column < [llength $grid_x]} {incr column} {
        dict lappend values capacity [expr {int([$grid getCapacity $layer $column $row])}]
        dict lappend values usage [expr {int([$grid getUsage $layer $column $row])}]
      }
      foreach {kind name} $kinds {
        puts $file "$name M$level $row [dict get $values $kind]"
        dict incr totals $name [tcl::mathop::+ {*}[dict get $values $kind]]
      }
    }
    puts "congestion: M$level [$layer getDirection] $totals"
  }
}
write_gcells $file {capacity capacity usage usage}

# Count blocked tracks
# The gcell grid counts tracks taken by blockages, macros and the supply grid as used. A
# second route without signal nets leaves only those, so the difference is the wire demand.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "congestion: $removed signal nets removed"
global_route -allow_congestion
write_gcells $file {usage blocked}
close $file
