# Worst paths by class

# Check inputs
set inputs [expr {[info exists ::env(IN_DB)] ? {FLOW_CONFIG IN_DB SDC} : {FLOW_CONFIG NETLIST SPEF SDC}}]
foreach name [list {*}$inputs REPORT FULL_REPORT GRADE] {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    puts "FAIL path_summary: $name is not set"
    exit 1
  }
}
foreach name $inputs {
  if {![file isfile $::env($name)]} {
    puts "FAIL path_summary: $name $::env($name) does not exist"
    exit 1
  }
}

# Read the placed database
# As in the flow's timing report, before the clock tree the clocks are ideal and the
# wires are estimated from placement.
if {[info exists ::env(IN_DB)]} {
  source [file join [file dirname [info script]] .. flow load.tcl]
  read_libraries
  read_db $::env(IN_DB)
  if {[catch {read_constraints $::env(SDC)} message]} {
    puts "FAIL path_summary: $::env(SDC) stopped with: $message"
    exit 1
  }
  set_routing_layers -signal $flow(signal_layers)
  estimate_parasitics -placement
  set design "$::env(IN_DB), wires estimated from placement, ideal clocks"
}

# Read the final netlist
if {![info exists ::env(IN_DB)]} {
  source $::env(FLOW_CONFIG)
  foreach lib $flow(libs_slow) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $flow(top)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(SDC)} message]} {
    puts "FAIL path_summary: $::env(SDC) stopped with: $message"
    exit 1
  }
  set_propagated_clock [all_clocks]
  set design "$::env(NETLIST) with $::env(SPEF), propagated clocks"
}

# Take the period from the clock
if {![llength [get_clocks -quiet clk]]} {
  puts "FAIL path_summary: $::env(SDC) defines no clock clk"
  exit 1
}
set period [get_property [get_clocks clk] period]
puts [format "paths: %s, grade %s, clk period %.0f ps, functional mode, slow corner" $design $::env(GRADE) $period]

# Find start and end pins
proc inputs {pattern {except {}}} {
  set ports {}
  foreach port [get_ports -quiet $pattern -filter "direction == input"] {
    if {$except eq {} || ![string match $except [get_full_name $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

proc outputs {pattern} {
  return [get_ports -quiet $pattern -filter "direction == output"]
}

# The disable bit is a register of its own after synthesis. Release 1.3's metal-only
# layout holds it in a spare flop, which is found by the net that loads it.
proc disable_bit {} {
  set pins [get_pins -quiet u_registers.train_aged_disable*/CLK]
  if {[llength $pins]} {
    return $pins
  }
  foreach load [get_pins -quiet -of_objects [get_nets -quiet eco_disable_next] -filter "direction == input"] {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "lib_pin_name == CLK"]
  }
  return $pins
}

# CONFLICT_COUNT is the fourth event counter, bits 96 to 127 of the flattened counters.
proc conflict_count {} {
  set pins {}
  for {set bit 96} {$bit < 128} {incr bit} {
    lappend pins {*}[get_pins -quiet "u_registers.counter_q\\\[$bit\\\]*/D"]
  }
  return $pins
}

# Count wire loads of a driver
proc fanout {pin} {
  set count 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}

# Find the launch clock latency
# The late arrival of the launching transition at the register's clock pin is read
# from the arrival report, because the path objects do not keep the clock path's
# times. The edge time is taken off, so the result is the latency alone.
proc launch_latency {clock_pin output clock} {
  set transition {}
  foreach edge [get_timing_edges -from $clock_pin -to $output] {
    foreach arc [$edge timing_arcs] {
      set transition [string index [$arc from_edge_name] 0]
    }
  }
  if {$transition eq {}} {
    error "path_summary: no arc from [get_full_name $clock_pin] to [get_full_name $output]"
  }
  with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> found mark \
           rise_early rise_late fall_early fall_late]} {
      set late [expr {$transition eq "r" ? $rise_late : $fall_late}]
      if {$found eq $name && $late ne "---"} {
        return [expr {$late - [sta::time_sta_ui [expr {$mark eq "^" ? $rise : $fall}]]}]
      }
    }
  }
  error "path_summary: no arrival of $name at [get_full_name $clock_pin] in: $text"
}

# Report the worst path of a class
# A class whose pins are missing in this design is reported as absent, and a class
# with pins but no path fails the report after every class is listed.
set rows {}
set failed 0
set full [open $::env(FULL_REPORT) w]
proc report_class {label from to} {
  global rows failed full
  set options {}
  foreach {option find} [list -from $from -to $to] {
    if {$find eq {}} {
      continue
    }
    set objects [uplevel #0 $find]
    if {![llength $objects]} {
      lappend rows [list $label absent {} {} {} {} {} {}]
      puts "paths: $label is absent, nothing matches $find"
      return
    }
    lappend options $option $objects
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$options]
  if {![llength $ends]} {
    lappend rows [list $label "no path" {} {} {} {} {} {}]
    puts "FAIL path_summary: $label has pins but no timed path"
    set failed 1
    return
  }

  # Walk the data path
  # Every value is taken from the path before the arrival and path reports, because
  # those searches free the found path.
  set end [lindex $ends 0]
  set path [$end path]
  set start_pin [[$path start_path] pin]
  set end_pin [$path pin]
  set port [$start_pin is_top_level_port]
  set slack [sta::time_sta_ui [$end slack]]
  set launch_pin $start_pin
  if {!$port} {
    set names [lmap pin [$path pins] {get_full_name $pin}]
    set launch_pin [lindex [$path pins] [expr {[lsearch -exact $names [get_full_name $start_pin]] + 1}]]
  }
  set clocked [expr {!$port && ![$end_pin is_top_level_port] && ![$end is_path_delay]}]
  if {$clocked} {
    set capture_latency [sta::time_sta_ui [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]]
    set clock [$end target_clk]
  }
  set points [get_property $end points]
  set origin [get_property [lindex $points 0] arrival]
  set cells {}
  set wire 0.0
  set largest 0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && $pin ne $end_pin} {
      set cell [get_full_name [$pin instance]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    if {$previous ne {} && [$pin is_load] && [[lindex $previous 0] is_driver]} {
      set wire [expr {$wire + $arrival - [lindex $previous 1]}]
    }
    if {[$pin is_driver]} {
      set largest [expr {max($largest, [fanout $pin])}]
    }
    set previous [list $pin $arrival]
  }
  set arrival [lindex $previous 1]

  # Take the clock skew
  # A path from or to a port, or under a maximum delay between the clocks, has no skew.
  set skew 0.0
  if {$clocked} {
    set skew [expr {$capture_latency - [launch_latency $launch_pin $start_pin $clock]}]
  }

  # Write the full path
  with_output_to_variable text [list report_checks -path_delay max -from $launch_pin -to $end_pin \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported] || abs($reported - $slack) > 0.1} {
    puts "FAIL path_summary: the full path of $label does not show its slack [format %.1f $slack]"
    exit 1
  }
  puts $full "# $label"
  puts $full $text

  # Start an input port at its arrival in the full path
  # The netlist timer leaves the driving cell's delay out of the port's own arrival and
  # the layout tool does not, so the port's first wire is measured from the full path.
  if {$port} {
    set shown {}
    foreach line [split $text \n] {
      if {[regexp {(\S+) [v^] (\S+) \(in\)$} $line -> time name] && $name eq [get_full_name $start_pin]} {
        set shown $time
      }
    }
    if {![string is double -strict $shown]} {
      puts "FAIL path_summary: no arrival of [get_full_name $start_pin] in the full path of $label"
      exit 1
    }
    set wire [expr {$wire + $origin - $shown}]
    set origin $shown
  }
  set data [expr {$arrival - $origin}]
  set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]

  set start [get_full_name $start_pin]
  set finish [get_full_name $end_pin]
  lappend rows [list $label [format %.1f $slack] [llength $cells] [format %.1f $share] $largest \
    [format %.1f $skew] $start $finish]
  puts [format "paths: %s %+.1f ps, %s to %s" $label $slack $start $finish]
}

# Time the register classes
report_class "worst of the block" {} {}
report_class "wakeup-select loop" {get_pins -quiet u_select.grant_q*/CLK} {get_pins -quiet u_select.grant_q*/D}
report_class "entry port field to a counter" {get_pins -quiet u_entries.g_entry*.port_onehot_q*/CLK} {get_pins -quiet u_registers.counter_q*/D}
report_class "counter carry chain" {get_pins -quiet u_registers.counter_q*/CLK} {get_pins -quiet u_registers.counter_q*/D}
report_class "disable bit to CONFLICT_COUNT" disable_bit conflict_count
report_class "clock gate enable" {} {get_pins -quiet *u_cell/ENA}
report_class "bank clock gate enable" {} {get_pins -quiet u_predictor.u_bank*.u_clock_gate.u_cell/ENA}
set bank_inputs {
  u_predictor.u_bank*.u_sram/addr_in* u_predictor.u_bank*.u_sram/wd_in* u_predictor.u_bank*.u_sram/ce_in
  u_predictor.u_bank*.u_sram/we_in u_predictor.u_bank*.u_sram/w_mask_in*
}
report_class "into a bank" {} [list get_pins -quiet $bank_inputs]
report_class "out of a bank" {get_pins -quiet u_predictor.u_bank*.u_sram/clk} {}

# Time the port classes
report_class "rename dispatch inputs" {inputs rn_* rn_la_*} {}
report_class "lookahead PC inputs" {inputs rn_la_*} {}
report_class "rename ready output" {} {outputs rn_ready}
report_class "load wakeup inputs" {inputs ld_wake_*} {}
report_class "load cancel inputs" {inputs ld_cancel*} {}
report_class "training inputs" {inputs tr_*} {}
report_class "issue outputs" {} {outputs iss_*}
report_class "core reset input" {inputs rst_n} {}
close $full

# Write the summary
set heading {class "slack (ps)" cells "wire %" fanout "skew (ps)" startpoint endpoint}
set widths {}
for {set index 0} {$index < [llength $heading] - 1} {incr index} {
  set width [string length [lindex $heading $index]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $index]])}]
  }
  lappend widths $width
}
lappend widths 0
set out [open $::env(REPORT) w]
puts $out "# Generated by make path-summary (scripts/path_summary.tcl) from $design"
puts $out [format "# with %s at the %s grade (clk period %.0f ps), functional mode, slow corner. Do not edit." \
  $::env(SDC) $::env(GRADE) $period]
puts $out "# cells are the launch register and the gates of the data path, wire its net delay in percent of the"
puts $out "# data arrival after the register output or input port, fanout its largest fanout and skew the capture"
puts $out "# clock arrival minus the launch clock arrival (0 at a port). Full paths: [file tail $::env(FULL_REPORT)]"
foreach row [list $heading {*}$rows] {
  set fields {}
  foreach value $row width $widths alignment {- {} {} {} {} {} - -} {
    lappend fields [format "%${alignment}*s" $width $value]
  }
  puts $out [string trimright [join $fields "  "]]
}
close $out
puts "paths: wrote $::env(REPORT) and $::env(FULL_REPORT)"
if {$failed} {
  exit 1
}
