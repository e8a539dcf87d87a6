# Global route figures

source [file join [file dirname [info script]] .. flow load.tcl]

# Check inputs
foreach name {IN_DB FLOW_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "figures: input $name is missing"
  }
}

# Choose the power corner
# The flow times at the slow and fast corners only. The typical libraries are read as a third
# corner for power, and the slow corner stands in when they are not all there.
set power_corner typ
foreach lib $flow(libs_typ) {
  if {![file isfile $lib]} {
    puts "figures: typical library $lib is missing, so power is taken at the slow corner"
    set power_corner slow
    break
  }
}
if {$power_corner eq "typ"} {
  lappend flow(corners) typ
}

# Read the tree database
read_corner_libraries
read_db $::env(IN_DB)
read_built_constraints $::env(FLOW_SDC)
set_routing_layers -signal $flow(signal_layers)
run_hook session
set block [ord::get_db_block]
puts "figures: read $::env(IN_DB)"

# Route globally
# The log is read back for the router's summary, because its last lines never reach
# with_output_to_variable.
set log_file [file join $stage_dir [file rootname [file tail [info script]]].log]
if {![file isfile $log_file]} {
  error "figures: no log at $log_file, so the router's report can't be read"
}
set log_start [file size $log_file]
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "figures: global route done"

# Read the router's report
proc router_text {} {
  global log_file log_start
  set file [open $log_file]
  seek $file $log_start
  set text [read $file]
  close $file
  return $text
}

set text [router_text]
if {![regexp {Total wirelength: ([0-9.]+) um} $text -> wire_length]} {
  error "figures: no total wire length in the router's report"
}
set report_start [string first "Final congestion report" $text]
if {$report_start < 0} {
  error "figures: no final congestion report from the router"
}
set peak_usage -1
set overflow {}
foreach line [split [string range $text $report_start end] \n] {
  if {[regexp {^(M[0-9]+)\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer usage horizontal vertical total]} {
    if {$usage > $peak_usage} {
      set peak_usage $usage
      set peak_layer $layer
    }
  } elseif {[regexp {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> total_usage horizontal vertical overflow]} {
    break
  }
}
if {$peak_usage < 0 || $overflow eq {}} {
  error "figures: the congestion report has no layer rows or no total"
}

# The router also names its tightest gcell area against what detailed routing can fill.
if {![regexp {Tightest area[^:]*: ([0-9.]+)% of what detailed routing can fill; ([0-9.]+)% of the die is above 100%} \
      $text -> tightest above_full]} {
  error "figures: no tightest area in the router's report"
}

puts "figures: wire_length $wire_length um"
puts "figures: peak_usage $peak_usage % $peak_layer"
puts "figures: total_usage $total_usage %"
puts "figures: overflow $overflow tracks"
puts "figures: tightest_gcell $tightest %"
puts "figures: die_above_full $above_full %"

# Read timing
# The slack report gives the worst of each path group at one corner. report_tns has no corner
# option, so the timer's own sum for the slow corner is read, in seconds.
proc worst_slack {delay corner} {
  with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format slack_only}
  set worst {}
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> slack]} {
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq {}} {
    error "figures: no $delay slack at the $corner corner"
  }
  return $worst
}

set setup_slack [worst_slack max slow]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_corner slow] max]}]
set hold_slack [worst_slack min fast]
puts "figures: setup_wns $setup_slack ps slow"
puts [format "figures: setup_tns %.1f ps slow" $setup_tns]
puts "figures: hold_wns $hold_slack ps fast"

# Read area
with_output_to_variable text {report_design_area}
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> design_area utilization]} {
  error "figures: no design area in the area report"
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts "figures: design_area $design_area um2"
puts "figures: utilization $utilization %"
puts [format "figures: cell_area %.1f um2" $cell_area]
puts [format "figures: row_density %.3f" [expr {$cell_area / $row_area}]]

# Load workload activity
# Each rate per second in the sign-off command's activity file becomes transitions per
# period of clk.
set activity_file build/signoff/$flow(top)/activity/activity.tcl
if {[info exists ::env(ACTIVITY)]} {
  set activity_file $::env(ACTIVITY)
}
if {[file isfile $activity_file]} {
  if {![run_hook read_activity]} {
    error "figures: no reader of the activity file is set up"
  }
  set entries [array size ::so::activity]
  if {$entries == 0} {
    error "figures: $activity_file holds no activity"
  }
  puts "figures: $entries activity entries read from $activity_file"

  set period [expr {1e-12 * [get_property [get_clocks clk] period]}]
  set pins 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) rate duty
      set_power_activity -pins $pin -activity [expr {$rate * $period}] -duty $duty -clock clk
      incr pins
    }
  }
  set ports 0
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists ::so::activity($name)]} {
      lassign $::so::activity($name) rate duty
      set_power_activity -input_ports $port -activity [expr {$rate * $period}] -duty $duty -clock clk
      incr ports
    }
  }
  puts "figures: activity_entries $entries entries"
  puts "figures: activity_pins $pins pins"
  puts "figures: activity_ports $ports ports"
} else {
  puts "figures: no workload activity at $activity_file, so the default activity is used"
  puts "figures: activity_pins 0 pins"
}

# Report power
with_output_to_variable text {report_power -corner $power_corner}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "figures: no total in the power report"
}
puts $text
puts "figures: power $total W $power_corner"
puts "figures: switching_power $switching W $power_corner"
puts "figures: leakage_power $leakage W $power_corner"
