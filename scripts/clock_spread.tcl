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

# Collect register clock pins
set arrivals {}
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set group [scan_group [[$inst findITerm CLK] getNet]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$group eq {} || [llength $clocks] != 1} {
    error "clock: $name has group '$group' and clocks '$clocks'"
  }
  dict set arrivals $name [list $group $clocks [get_property $pin arrival_max_rise]]
  lappend slews [get_property $pin slew_max]
}
puts [format "clock: %d register clock pins, largest slew %.1f ps" [dict size $arrivals] [tcl::mathfunc::max {*}$slews]]

# Average each group tree
proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

set group_means {}
foreach key {0 1 2 3 fabric} {
  set values {}
  dict for {name item} $arrivals {
    lassign $item group clock arrival
    if {($key eq "fabric" && $clock eq "hclk") || ($key eq $group && $clock eq "clk")} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    error "clock: no register on the tree of group $key"
  }
  set average [mean $values]
  if {$key ne "fabric"} {
    lappend group_means $average
  }
  puts [format "clock: group %-6s %5d registers, mean insertion %6.1f ps, from %6.1f to %6.1f ps" $key \
    [llength $values] $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set spread [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]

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
if {$spread > $flow(group_spread)} {
  puts [format "clock FAIL: group means %.1f ps apart at the %s corner, more than %d ps" $spread $corner $flow(group_spread)]
  error "clock: group spread over the limit"
}
puts [format "clock PASS: group means %.1f ps apart at the %s corner, within %d ps" $spread $corner $flow(group_spread)]
