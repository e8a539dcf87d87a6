# Port timing of a model or of the flat block

source $::env(FLOW_CONFIG)
set top $flow(top)
set corner $::env(CORNER)

proc fail {text} {
  puts "FAIL handoff port timing: $text"
  exit 1
}

# Read port declarations
proc netlist_ports {path} {
  set ports {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  return $ports
}

# Read model arcs
# Each pin's timing groups give the clocks it is checked against or launched by.
proc model_arcs {path} {
  set arcs {}
  set pin {}
  set clock {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set clock {}
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> clock]} {
    } elseif {$clock ne {} && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      switch -glob $type {
        setup_* { set kinds {setup} }
        hold_* { set kinds {hold} }
        rising_edge - falling_edge { set kinds {delay_max delay_min} }
        default { set kinds {} }
      }
      foreach kind $kinds {
        dict set arcs $pin $clock $kind 1
      }
    }
  }
  close $file
  return $arcs
}

set ports [netlist_ports $::env(NETLIST)]
if {![llength $ports]} {
  fail "no port declaration in $::env(NETLIST)"
}

if {$::env(LIB) ne {}} {
  # Wrap the model
  # A top that only holds the model lets its pins be timed as ports.
  read_liberty $::env(LIB)
  set arcs [model_arcs $::env(LIB)]
  set wrapper $::env(OUT).wrapper.v
  set file [open $wrapper w]
  puts $file "module handoff_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction msb lsb
    puts $file "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
  }
  puts $file "  $top u_block ([join [lmap port $ports {string cat . [lindex $port 0] ( [lindex $port 0] )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design handoff_top
  set clocks {}
  dict for {pin by_clock} $arcs {
    foreach clock [dict keys $by_clock] {
      dict set clocks $clock 1
    }
  }
  foreach clock [dict keys $clocks] {
    create_clock -name $clock -period 10000 [get_ports $clock]
  }
  set_load 5 [all_outputs]
  set_propagated_clock [all_clocks]

  # Derate as the integrator does
  # The models' delay arcs carry no on-chip variation, so the mode's own derates on cell
  # delays are applied to them, as the chip's constraints apply theirs.
  set file [open $::env(MODE_SDC)]
  set derates 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side factor]} {
      set_timing_derate $side $factor -cell_delay
      incr derates
    }
  }
  close $file
  if {$derates != 2} {
    fail "$::env(MODE_SDC) gives $derates derates on cell delays of the whole design, not an early and a late one"
  }
  puts "handoff: [file tail $::env(LIB)] read, [dict size $arcs] pins with arcs, clocks [join [dict keys $clocks] {, }]"
} else {
  # Read the flat block
  foreach lib $flow(libs_$corner) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $top
  read_spef $::env(SPEF)
  set arcs {}
  set file [open $::env(PORTS)]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] pin clock kind
    dict set arcs $pin $clock $kind 1
  }
  close $file

  # Read mode constraints
  # The port budgets drop out, since every port is timed from a zero delay at its clock's
  # edge, so the reference register of each budget is not needed. Driving cells are left
  # out as they are for the models.
  set file [open $::env(MODE_SDC)]
  set text [read $file]
  close $file
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    # Give the copy the grade in force, since it cannot source the table beside the constraints.
    if {[regexp {^\s*source\s.*grade\.tcl\]?\s*$} $line]} {
      source [file join [file dirname $::env(MODE_SDC)] grade.tcl]
      set line "set grade {$grade}"
    }
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      set line {proc at_mean_arrival {clock} { return [list -clock $clock] }}
    }
    lappend kept $line
  }
  set sdc $::env(OUT).sdc
  set file [open $sdc w]
  puts $file [join $kept \n]
  close $file
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Open the clock gates
  # This timer passes no clock edge through a clock gate whose test enable is held at 1,
  # as scan_en holds it in shift, and leaves its registers untimed. The test enables are
  # held at 0 instead, which keeps the clock path through each gate and its delay.
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  puts "handoff: [llength $gates] clock gates opened for timing"
  puts "handoff: $top linked with [file tail $::env(SPEF)] at the $corner corner, [dict size $arcs] pins to time"
}

# Zero port delays and uncertainty
# A setup check then reads the period less the slack, a hold check the negative slack, and
# an output's delay the period less its setup slack or its hold slack.
set_clock_uncertainty 0 [all_clocks]
set inputs {}
set outputs {}
dict for {pin by_clock} $arcs {
  set port [get_ports -quiet $pin]
  if {[llength $port] != 1} {
    fail "pin $pin is no port of the design"
  }
  if {[get_property $port direction] eq "input"} {
    dict set inputs $pin [dict keys $by_clock]
  } else {
    dict set outputs $pin [dict keys $by_clock]
  }
}

proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst {}
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $::env(OUT) w]
set missing 0
set rounds [tcl::mathfunc::max 1 {*}[lmap {pin clocks} [dict merge $inputs $outputs] {llength $clocks}]]
for {set round 0} {$round < $rounds} {incr round} {
  # Set this round's delays
  # A port checked against several clocks is timed against one of them in each round.
  foreach port [get_ports -quiet [dict keys $inputs]] {
    unset_input_delay $port
  }
  foreach port [get_ports -quiet [dict keys $outputs]] {
    unset_output_delay $port
  }
  set measured {}
  dict for {pin clocks} $inputs {
    if {$round < [llength $clocks]} {
      set_input_delay 0 -clock [lindex $clocks $round] [get_ports $pin]
      lappend measured $pin [lindex $clocks $round]
    }
  }
  dict for {pin clocks} $outputs {
    if {$round < [llength $clocks]} {
      set_output_delay 0 -clock [lindex $clocks $round] [get_ports $pin]
      lappend measured $pin [lindex $clocks $round]
    }
  }

  # Time each port
  foreach {pin clock} $measured {
    set period [get_property [get_clocks $clock] period]
    set port [get_ports $pin]
    foreach kind [dict keys [dict get $arcs $pin $clock]] {
      switch $kind {
        setup { set slack [worst_slack max -from $port -to [get_clocks $clock]] }
        hold { set slack [worst_slack min -from $port -to [get_clocks $clock]] }
        delay_max { set slack [worst_slack max -from [get_clocks $clock] -to $port] }
        delay_min { set slack [worst_slack min -from [get_clocks $clock] -to $port] }
      }
      if {$slack eq {}} {
        puts $out "$pin\t$clock\t$kind\tnone"
        incr missing
        continue
      }
      switch $kind {
        setup - delay_max { set value [expr {$period - $slack}] }
        hold { set value [expr {-$slack}] }
        delay_min { set value $slack }
      }
      puts $out [format "%s\t%s\t%s\t%.3f" $pin $clock $kind $value]
    }
  }
}
close $out
puts "handoff: timed [dict size $inputs] inputs and [dict size $outputs] outputs in $rounds rounds, $missing checks without a path"
