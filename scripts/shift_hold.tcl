# Shift hold buffers against functional setup

source $::env(FLOW_CONFIG)
foreach lib $flow(libs_slow) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $flow(top)
read_spef $::env(SPEF)
puts "shift_hold: read $::env(NETLIST) with $::env(SPEF)"

# Time functional mode
# The port budgets count from the built tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# Test cell kinds
proc repair_buffer {cell} {
  return [regexp {^(hold|scan_branch)[0-9]+$} [get_full_name $cell]]
}

proc is_lockup {cell} {
  return [string match scan_lockup_* [get_full_name $cell]]
}

proc passes_through {cell} {
  return [regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]
}

proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc input_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}

proc loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Find scan element at a pin
# A scan element is a scan input, a lockup latch input or a scan output port.
proc scan_element {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_property $pin lib_pin_name]
  if {$name eq "SI" || ($name eq "D" && [is_lockup $cell])} {
    return [get_full_name $cell]
  }
  return {}
}

# Find group of each clocked cell
# Each scan clock port reaches its group tree through the clock multiplexer. The walk stops at
# every clocked cell, so that it never leaves the tree through a bank's read data, but goes on
# through a clock gate to the registers behind it.
set group_of [dict create]
foreach group {0 1 2 3} {
  set queue [list [get_nets scan_clk$group]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach pin [loads $net] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set group_of $name $group
      }
      set clocked [concat [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] \
        [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]]
      if {[llength $clocked] && ![string match $flow(clock_gate_cells) [get_property $cell ref_name]]} {
        continue
      }
      set next [output_net $cell]
      if {[llength $next]} {
        lappend queue $next
      }
    }
  }
}
puts "shift_hold: [dict size $group_of] clocked cells in scan groups"

# Walk scan chains
# From each element the next one is found through buffers and inverters, and every
# repair buffer on the way is noted with its chain, launch and capture.
set on_chain [dict create]
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set from "scan_in\[$chain\]"
  set net [get_nets "scan_in\[$chain\]"]
  set length 0
  while {1} {
    set queue [list [list $net {}]]
    set found {}
    set visited [dict create]
    while {[llength $queue] && $found eq {}} {
      lassign [lindex $queue 0] net trail
      set queue [lrange $queue 1 end]
      if {[dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        if {[get_full_name $port] eq "scan_out\[$chain\]"} {
          set found [list [get_full_name $port] $trail]
        }
      }
      foreach pin [loads $net] {
        set element [scan_element $pin]
        if {$element ne {}} {
          set found [list $element $trail]
          break
        }
        set cell [get_cells -of_objects $pin]
        if {[passes_through $cell]} {
          set next [output_net $cell]
          if {[llength $next]} {
            lappend queue [list $next [concat $trail [list [get_full_name $cell]]]]
          }
        }
      }
    }
    if {$found eq {}} {
      error "shift_hold: chain $chain ends after $from without reaching scan_out\[$chain\]"
    }
    lassign $found to trail
    foreach cell $trail {
      if {[repair_buffer [get_cells $cell]]} {
        dict set on_chain $cell [list $chain $from $to]
      }
    }
    if {[string match scan_out* $to]} {
      break
    }
    incr length
    set from $to
    set net [output_net [get_cells $to]]
    if {[is_lockup [get_cells $to]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $to] -filter "lib_pin_name == QN"]]
  }
  puts "shift_hold: chain $chain, $length elements"
}

# Trace repair buffer loads
# Loads are followed through further repair buffers. A buffer whose loads end only on
# scan elements or scan outputs serves shift; any other load makes it functional.
proc end_loads {cell} {
  set ends {}
  set queue [list $cell]
  while {[llength $queue]} {
    set current [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [output_net $current]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ends [list port [get_full_name $port]]
    }
    foreach pin [loads $net] {
      set load [get_cells -of_objects $pin]
      if {[repair_buffer $load]} {
        lappend queue $load
      } elseif {[scan_element $pin] ne {}} {
        lappend ends [list scan [get_full_name $pin]]
      } else {
        lappend ends [list functional [get_full_name $pin]]
      }
    }
  }
  return $ends
}

# Find parent net
# The parent is the first net above the buffer that feeds anything besides repair buffers.
proc parent_net {cell} {
  set net [input_net $cell]
  while {1} {
    set others [list]
    foreach pin [loads $net] {
      if {![repair_buffer [get_cells -of_objects $pin]]} {
        lappend others $pin
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $others] || ![llength $driver] || ![repair_buffer [get_cells -of_objects $driver]]} {
      return $net
    }
    set net [input_net [get_cells -of_objects $driver]]
  }
}

# Format a slack
proc slack_text {value} {
  if {![real_slack $value]} {
    return "no path"
  }
  return [format %+.1f $value]
}

proc real_slack {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Read total net capacitance
# The report gives a rise and fall range, of which the larger value is kept.
proc net_load {net} {
  with_output_to_variable text [list report_net -digits 3 [get_full_name $net]]
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "shift_hold: no total capacitance in the report of [get_full_name $net]"
  }
  return [expr {$high eq {} ? $low : $high}]
}

set shift_rows {}
set counts [dict create shift 0 functional 0 mixed 0]
set functional_kinds [dict create]
set functional_worst {}
set repair_cells [get_cells -quiet {hold* scan_branch*}]
foreach cell $repair_cells {
  if {![repair_buffer $cell]} {
    continue
  }
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set kinds [lsort -unique [lmap item [end_loads $cell] {lindex $item 0}]]
  if {"scan" ni $kinds && "port" ni $kinds} {
    dict incr counts functional
    dict incr functional_kinds [regsub {[0-9]+$} $name {}]
    set value [get_property $output slack_max]
    if {[real_slack $value] && ($functional_worst eq {} || $value < [lindex $functional_worst 1])} {
      set functional_worst [list $name $value]
    }
    continue
  }
  if {"functional" in $kinds} {
    dict incr counts mixed
    puts "shift_hold: $name drives scan and functional loads, so it is counted as mixed"
    continue
  }
  dict incr counts shift
  if {![dict exists $on_chain $name]} {
    error "shift_hold: $name drives only scan loads but lies on no chain"
  }
  lassign [dict get $on_chain $name] chain from to

  # Name the crossing
  set launch [expr {[dict exists $group_of $from] ? [dict get $group_of $from] : "port"}]
  set capture [expr {[dict exists $group_of $to] ? [dict get $group_of $to] : "port"}]
  if {[is_lockup [get_cells -quiet $to]]} {
    set crossing "group $launch to lockup"
  } elseif {[string match scan_lockup_* $from]} {
    set crossing "lockup to group $capture"
  } elseif {$launch eq "port"} {
    set crossing "scan_in to group $capture"
  } elseif {$launch ne $capture} {
    set crossing "group $launch to $capture"
  } else {
    set crossing "group $launch"
  }

  # Read worst setup through buffer and parent
  # The parent's functional loads exclude scan elements and further repair buffers.
  set through [get_property $output slack_max]
  set hold [get_property $output slack_min]
  set parent [parent_net $cell]
  set functional {}
  foreach pin [loads $parent] {
    if {![repair_buffer [get_cells -of_objects $pin]] && [scan_element $pin] eq {}} {
      lappend functional $pin
    }
  }
  set parent_slack {}
  foreach pin $functional {
    set value [get_property $pin slack_max]
    if {[real_slack $value] && ($parent_slack eq {} || $value < $parent_slack)} {
      set parent_slack $value
    }
  }

  # Measure branch load on parent
  set branch_pin {}
  foreach pin [loads $parent] {
    if {[repair_buffer [get_cells -of_objects $pin]]} {
      set branch_pin $pin
    }
  }
  set branch_cell [get_cells -of_objects $branch_pin]
  set branch_port [lindex [get_lib_pins "*/[get_property $branch_cell ref_name]/[get_property $branch_pin lib_pin_name]"] 0]
  set branch_load [get_property $branch_port capacitance]
  lappend shift_rows [list $name [get_property $cell ref_name] $chain $crossing $through $hold \
    [get_full_name $parent] [llength $functional] $parent_slack $branch_load [net_load $parent]]
}
puts "shift_hold: [dict get $counts shift] shift, [dict get $counts functional] functional, [dict get $counts mixed] mixed"
if {![llength $shift_rows]} {
  error "shift_hold: no shift hold buffer found among [llength $repair_cells] repair buffers"
}

# Write text report
set file [open $::env(REPORT) w]
puts $file "Shift hold buffers: functional setup and hold at the slow corner (ps), loads (fF)"
puts $file [format "%-18s %-18s %5s  %-20s %9s %8s  %-12s %5s %9s %6s %7s" buffer cell chain crossing \
  setup hold parent_net loads parent branch net]
set worst {}
set worst_parent {}
foreach row [lsort -dictionary -index 0 $shift_rows] {
  lassign $row name master chain crossing through hold parent loads parent_slack branch_load parent_load
  puts $file [format "%-18s %-18s %5d  %-20s %9s %8s  %-12s %5d %9s %6.2f %7.2f" $name $master $chain $crossing \
    [slack_text $through] [slack_text $hold] $parent $loads [slack_text $parent_slack] $branch_load $parent_load]
  if {[real_slack $through] && ($worst eq {} || $through < [lindex $worst 1])} {
    set worst [list $name $through]
  }
  if {[real_slack $parent_slack] && ($worst_parent eq {} || $parent_slack < [lindex $worst_parent 1])} {
    set worst_parent [list $name $parent_slack]
  }
}
puts $file ""
puts $file "worst setup through a shift hold buffer: [lindex $worst 0] [slack_text [lindex $worst 1]]"
puts $file "worst setup through a parent net's functional loads: [lindex $worst_parent 0] [slack_text [lindex $worst_parent 1]]"
puts $file "worst setup through a functional hold buffer: [lindex $functional_worst 0] [slack_text [lindex $functional_worst 1]]"
puts $file ""
puts $file "Repair buffers by the loads they reach"
dict for {kind count} $counts {
  puts $file [format "  %-22s %6d" $kind $count]
}
dict for {kind count} $functional_kinds {
  puts $file [format "  functional, %-10s %6d" $kind $count]
}
close $file

# Write table for the run record
# Rows are summed by chain and crossing, and each row names its worst buffer.
set summary [dict create]
foreach row $shift_rows {
  lassign $row name master chain crossing through hold parent loads parent_slack
  set key [list $chain $crossing]
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 {} {} {}]
  }
  lassign [dict get $summary $key] count worst_name worst_through worst_parent_slack
  incr count
  if {[real_slack $through] && ($worst_through eq {} || $through < $worst_through)} {
    set worst_name $name
    set worst_through $through
  }
  if {[real_slack $parent_slack] && ($worst_parent_slack eq {} || $parent_slack < $worst_parent_slack)} {
    set worst_parent_slack $parent_slack
  }
  dict set summary $key [list $count $worst_name $worst_through $worst_parent_slack]
}
set rule "=====  ======================  =======  ==================  ==========  ==========="
set file [open $::env(TABLE) w]
puts $file $rule
puts $file "Chain  Crossing                Buffers  Worst buffer        Setup (ps)  Parent (ps)"
puts $file $rule
foreach key [lsort -dictionary [dict keys $summary]] {
  lassign $key chain crossing
  lassign [dict get $summary $key] count worst_name worst_through worst_parent_slack
  puts $file [format "%-5d  %-22s  %7d  %-18s  %10s  %11s" $chain $crossing $count $worst_name \
    [slack_text $worst_through] [slack_text $worst_parent_slack]]
}
puts $file $rule
close $file
puts [exec cat $::env(REPORT)]
