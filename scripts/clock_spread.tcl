# Clock group spread

source [file join [file dirname [info script]] .. flow load.tcl]
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(IN_DB)
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $flow(clock_wire_layer)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_extracted_wires
} else {
  estimate_parasitics -placement
}
puts "clock: $::env(IN_DB) at the $corner corner, functional mode, [expr {$routed ? "extracted" : "estimated"}] wires"

# Find the gate above a clock net
# A register behind a clock gate is counted with its gate, through the buffers of the
# gate's own subtree.
proc gate_above {net} {
  global gate_of_net
  set name [$net getName]
  if {[info exists gate_of_net($name)]} {
    return $gate_of_net($name)
  }
  set gate {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[clock_gate $driver]} {
      set gate [$driver getName]
    } elseif {![[$driver getMaster] isSequential]} {
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      if {[llength $inputs] == 1} {
        set gate [gate_above [lindex $inputs 0]]
      }
    }
  }
  set gate_of_net($name) $gate
  return $gate
}

# Collect register and bank clock pins
# Clock gate pins are left out, since no data is launched or captured there.
set arrivals {}
set slews {}
set pins [get_pins -hierarchical */CLK]
foreach pin [get_pins -hierarchical */clk] {
  lappend pins $pin
}
foreach pin $pins {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[clock_gate $inst] || !([$master isSequential] || [$master getName] eq $flow(macro))} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set group [scan_group [$iterm getNet]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$group eq {} || [llength $clocks] != 1} {
    error "clock: $name has group '$group' and clocks '$clocks'"
  }
  set kind [expr {[$master getName] eq $flow(macro) ? "bank" : "register"}]
  dict set arrivals $name [list $group $clocks [get_property $pin arrival_max_rise] $kind [gate_above [$iterm getNet]]]
  lappend slews [get_property $pin slew_max]
}
puts [format "clock: %d register and bank clock pins, largest slew %.1f ps" [dict size $arrivals] [tcl::mathfunc::max {*}$slews]]

# Average each group tree
proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

set group_means {}
set worst {0.0 none}
proc worse {offset what} {
  global worst
  if {abs($offset) > abs([lindex $worst 0])} {
    set worst [list $offset $what]
  }
}

# Open the arrival table
# CLOCK_TABLE, where make gives it, takes every group mean, gated branch and bank pin, so
# that two layouts can be compared item by item.
set table {}
if {[info exists ::env(CLOCK_TABLE)] && $::env(CLOCK_TABLE) ne {}} {
  set table [open $::env(CLOCK_TABLE) w]
  puts $table "# clock arrivals of $::env(IN_DB) at the $corner corner, written by scripts/clock_spread.tcl"
}

foreach key {0 1 2 3 fabric} {
  set ungated {}
  set gated {}
  set banks {}
  set branches {}
  dict for {name item} $arrivals {
    lassign $item group clock arrival kind gate
    if {!(($key eq "fabric" && $clock eq "hclk") || ($key eq $group && $clock eq "clk"))} {
      continue
    }
    if {$kind eq "bank"} {
      lappend banks $name $arrival
    } elseif {$gate eq {}} {
      lappend ungated $arrival
    } else {
      lappend gated $arrival
      dict lappend branches $gate $arrival
    }
  }
  if {![llength $ungated]} {
    error "clock: no ungated register on the tree of group $key"
  }
  set all [concat $ungated $gated]
  set average [mean $all]
  set reference [mean $ungated]
  if {$key ne "fabric"} {
    lappend group_means $average
  }
  puts [format "clock: group %-6s %5d registers, mean insertion %6.1f ps, from %6.1f to %6.1f ps" $key \
    [llength $all] $average [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  puts [format "clock: group %-6s %5d ungated, mean %6.1f ps; %5d behind %d gates, mean %s" $key \
    [llength $ungated] $reference [llength $gated] [dict size $branches] \
    [expr {[llength $gated] ? [format "%6.1f ps" [mean $gated]] : "none"}]]
  if {[llength $gated]} {
    worse [expr {[mean $gated] - $reference}] "gated mean of group $key"
  }
  dict for {gate values} $branches {
    worse [expr {[mean $values] - $reference}] "branch of $gate"
  }
  foreach {name arrival} $banks {
    puts [format "clock: bank %s at %6.1f ps, %+5.1f ps from the ungated mean of group %s" $name $arrival \
      [expr {$arrival - $reference}] $key]
    worse [expr {$arrival - $reference}] "bank $name"
  }
  if {$table ne {}} {
    puts $table [format "group %s %.2f" $key $average]
    puts $table [format "ungated %s %.2f" $key $reference]
    dict for {gate values} $branches {
      puts $table [format "branch %s %.2f" $gate [mean $values]]
    }
    foreach {name arrival} $banks {
      puts $table [format "bank %s %.2f" $name $arrival]
    }
  }
}
if {$table ne {}} {
  close $table
}
set spread [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]
puts [format "clock: farthest from its group's ungated mean: %s, %+.1f ps" [lindex $worst 1] [lindex $worst 0]]

# Measure skew at port registers
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|hclk|scan_clk[0-9]|scan_en)$} $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrivals $cell]} {
      dict set port_registers $cell 1
    }
  }
}
foreach clock {clk hclk} {
  set values {}
  foreach cell [dict keys $port_registers] {
    lassign [dict get $arrivals $cell] group register_clock arrival
    if {$register_clock eq $clock} {
      lappend values $arrival
    }
  }
  set average [mean $values]
  set deviation 0.0
  foreach value $values {
    set deviation [expr {max($deviation, abs($value - $average))}]
  }
  puts [format "clock: %-4s %4d port registers, mean %6.1f ps, farthest %5.1f ps from it" $clock \
    [llength $values] $average $deviation]
}

# Report the verdict
# The group means, every gated branch and every bank clock pin must lie within the bar.
set over [expr {$spread > $flow(group_spread) || abs([lindex $worst 0]) > $flow(group_spread)}]
if {$over} {
  puts [format "FAIL clock_spread: group means %.1f ps apart, %s %+.1f ps from its group, at the %s corner, more than %d ps" \
    $spread [lindex $worst 1] [lindex $worst 0] $corner $flow(group_spread)]
  error "clock: group spread over the limit"
}
puts [format "PASS clock_spread: group means %.1f ps apart, %s %+.1f ps from its group, at the %s corner, within %d ps" \
  $spread [lindex $worst 1] [lindex $worst 0] $corner $flow(group_spread)]
