# Flow checks after scan stitching

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set failures {}

# Catch queries that match nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach command $queries {
  rename $command flow_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [flow_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_constraints $::env(FLOW_SDC)
foreach command $queries {
  rename $command {}
  rename flow_$command $command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Find untimed endpoints
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  lappend failures "check_setup reports unconstrained or unclocked pins"
}

# Check macro placement
set core_box [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_pitch [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  if {([$box xMin] - [$core_box xMin]) % $site_pitch != 0} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check supply connections
# The cells are not legalized yet, so the grid is checked as at the floorplan.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid_errors.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# Report the verdict
set file [open $stage_dir/ci_check.rpt w]
foreach failure $failures {
  puts $file $failure
}
close $file
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "flow: FAIL $failure"
  }
  error "flow: [llength $failures] flow checks failed"
}
puts "flow: constraints, macros and supplies pass"
