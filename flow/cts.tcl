# Clock tree and timing repair

source [file join [file dirname [info script]] load.tcl]
read_corner_libraries
read_db $::env(IN_DB)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $flow(signal_layers)
set_wire_rc -clock -layer $flow(clock_wire_layer)
run_hook session
set block [ord::get_db_block]

# Detach bank clock gates
# The tree builder puts the banks on a macro tree of their own, far ahead of the flops, so
# the clock gate in front of each bank is taken off the tree and later joined to the group 0
# tree next to it.
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flow(macro)} {
    continue
  }
  set gate {}
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [clock_gate [$iterm getInst]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {}} {
    error "flow: no clock gate drives the clock pin of bank [$inst getName]"
  }
  [$gate findITerm CLK] disconnect
  lappend bank_gates [list $inst $gate]
}
puts "flow: [llength $bank_gates] bank clock gates taken off the tree"

# Size up register clock gates
set gate_master [[ord::get_db] findMaster $flow(register_clock_gate)]
set resized 0
foreach inst [$block getInsts] {
  if {![clock_gate $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  $inst swapMaster $gate_master
  incr resized
}
puts "flow: $resized register clock gates set to $flow(register_clock_gate)"

# Build group trees
# The upper half of the levels get double spacing against coupling on their long nets.
if {![run_hook clock_tree]} {
  clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end] -apply_ndr half
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Test whether a clock gate lies above a net
proc behind_gate {net} {
  set driver [net_driver $net]
  if {$driver eq {}} {
    return 0
  }
  if {[clock_gate $driver]} {
    return 1
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 1} {
    return 0
  }
  return [behind_gate [lindex $inputs 0]]
}

# Average register clock arrivals
# Returns the mean slow-corner arrival of each group's flops, and of its ungated flops
# under the key GROUP,ungated. Fabric flops count with the group that holds them.
proc group_means {} {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set group [scan_group $net]
    set arrival [get_property $pin arrival_max_rise]
    set keys [list $group]
    if {![behind_gate $net]} {
      lappend keys $group,ungated
    }
    foreach key $keys {
      dict lappend sums $key $arrival
    }
  }
  set means [dict create]
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}

# Time functional clocks alone
# The flow's constraints leave scan_en free and put the scan clocks on the group trees too,
# so until the bank gates are joined the scan clocks are taken off the trees and scan_en is
# held low, as in functional operation.
read_built_constraints $::env(FLOW_SDC)
delete_generated_clock [get_clocks {scan_group0 scan_group1 scan_group2 scan_group3 scan_fabric}]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Hang bank gates on the group 0 tree
# Each bank's gate, sized up for the 25 fF bank clock pin, is fed by a clock buffer of its
# own, placed beside the driver of an ungated group 0 leaf net, so that the long wire to
# the bank never slows the flops on that net. Of the nets whose driver lies within reach
# of the bank, the one that brings the bank clock pin nearest its target is kept: the mean
# arrival at the ungated group 0 flops less the bank's clock lead. The lead lowers the 50 ps
# hold that the bank view asks at each of its 592 inputs, and bank input setup, more than
# 200 ps at SS, can give it. Each net is joined and timed on estimated wires.
set target [expr {[dict get [group_means] 0,ungated] - $flow(bank_clock_lead)}]
puts [format "flow: bank clock target %.1f ps at SS, %.1f ps ahead of the ungated group 0 flops" $target $flow(bank_clock_lead)]
# Collect leaf nets
# Only the last level of the tree, whose nets reach flops or clock gates, is tried. Against
# extraction, the estimate put a bank on a higher trunk about 10 ps later beside its flops
# than it came out, and a bank on a leaf net within 5 ps.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$inst getMaster] isSequential] || [clock_gate $inst])} {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [scan_group $net] eq 0 && ![behind_gate $net] && [leaf_net $net]} {
    lappend candidates [list $net $inst]
  }
}

set gate_master [[ord::get_db] findMaster $flow(bank_clock_gate)]
set buffer_master [[ord::get_db] findMaster [lindex $flow(clock_buffers) end]]
set index 0
foreach pair $bank_gates {
  lassign $pair inst gate
  set box [[$inst findITerm clk] getBBox]
  $gate swapMaster $gate_master
  $gate setLocation [$box xMin] [expr {[$box yMin] - [dbu 2.0]}]
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  incr index

  # Try each leaf net in reach
  set clock_pin [get_pins [$inst getName]/clk]
  set best {}
  foreach candidate $candidates {
    lassign $candidate net driver
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter])}]
    if {$distance > [dbu $flow(bank_gate_reach)]} {
      continue
    }
    $buffer setLocation [$driver_box xMin] [$driver_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property $clock_pin arrival_max_rise]
    [$buffer findITerm A] disconnect
    set error [expr {abs($arrival - $target)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $net $driver $arrival]
    }
  }
  if {$best eq {}} {
    error "flow: no ungated group 0 leaf net within $flow(bank_gate_reach) um of bank [$inst getName]"
  }
  lassign $best error parent driver arrival
  set driver_box [$driver getBBox]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  [$buffer findITerm A] connect $parent
  estimate_parasitics -placement
  puts [format "flow: bank %s gated from %s through %s, clock at %.1f ps, %+.1f ps from its target" \
    [$inst getName] [$parent getName] [$buffer getName] $arrival [expr {$arrival - $target}]]
}
puts [format "flow: ungated group 0 flops at %.1f ps with the bank gates joined" [dict get [group_means] 0,ungated]]
unset_case_analysis [get_ports scan_en]
read_built_constraints $::env(FLOW_SDC)
detailed_placement

# Time with the built tree
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair after the tree
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)

# Split scan branches
# A shift path that misses hold gets a buffer of its own in front of the scan input, so
# that hold repair pads only that branch and never the flop's functional loads.
proc functional_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      incr count
    }
  }
  return $count
}

estimate_parasitics -placement
set split 0
foreach pin [get_pins -hierarchical */SI] {
  if {[get_property $pin slack_min] >= $flow(hold_margin)} {
    continue
  }
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  if {[functional_loads $net] == 0} {
    continue
  }
  insert_buffer -buffer_cell $flow(scan_branch_buffer) -load_pins [list $pin] \
    -buffer_name scan_branch -net_name scan_branch
  incr split
}
puts "flow: $split scan inputs split from functional nets for hold repair"

# Repair hold
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $flow(hold_margin)
set added {}
set added_names {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
    dict set added_names [$inst getName] 1
  }
}

# Classify hold cells
# A hold cell whose output reaches only scan inputs lies on a scan branch; any other
# serves functional hold, such as the banks' inputs at the fast corner.
set on_scan 0
set on_functional 0
foreach inst $added {
  set queue [list $inst]
  set reaches_functional 0
  for {set depth 0} {$depth < 50 && [llength $queue] && !$reaches_functional} {incr depth} {
    set next {}
    foreach cell $queue {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[[$load getMTerm] getName] eq "SI"} {
            continue
          }
          set master [[$load getInst] getMaster]
          if {[$master isSequential] || [$master isBlock] || ![dict exists $added_names [[$load getInst] getName]]} {
            set reaches_functional 1
          } else {
            lappend next [$load getInst]
          }
        }
      }
    }
    set queue $next
  }
  if {$reaches_functional} {
    incr on_functional
  } else {
    incr on_scan
  }
}
puts "flow: hold repair added [llength $added] cells, $on_scan on scan branches, $on_functional on functional paths"

# Legalize and report
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
report_clock_latency -digits 1
save_stage
write_def $stage_dir/$flow(top).def
