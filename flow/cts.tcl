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

# Build group trees
if {![run_hook clock_tree]} {
  clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end] -apply_ndr none
}

# Hang bank gates on register leaves
# Each bank clock pin is 25 fF, too much for a leaf, so each bank's gate, sized up, takes
# the place of a buffer on the net above the nearest ungated group 0 leaf, which puts the
# bank clock pin level with that leaf's flops.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Test whether a clock gate lies above a net
proc behind_gate {net} {
  set driver [leaf_driver $net]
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

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [leaf_driver $net]
  if {[scan_group $net] eq 0 && $driver ne {} && ![behind_gate $net]} {
    dict set leaves [$net getName] $driver
  }
}
set gate_master [[ord::get_db] findMaster $flow(bank_clock_gate)]
foreach pair $bank_gates {
  lassign $pair inst gate
  set box [[$inst findITerm clk] getBBox]
  set best {}
  dict for {name driver} $leaves {
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter])}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  set leaf [lindex $best 1]
  set parent {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $parent
  $gate setLocation [$box xMin] [expr {[$box yMin] - [dbu 2.0]}]
  $gate setPlacementStatus PLACED
  puts [format "flow: bank %s gated from %s, beside leaf %s" [$inst getName] [$parent getName] [$leaf getName]]
}
detailed_placement

# Time with the built tree
read_built_constraints $::env(FLOW_SDC)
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
