# Layout stage setup

source $::env(FLOW_CONFIG)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(THREADS)

# Read kit views
proc read_libraries {{corner slow}} {
  global flow
  read_lef $flow(tech_lef)
  foreach lef $flow(cell_lefs) {
    read_lef $lef
  }
  foreach lib $flow(libs_$corner) {
    read_liberty $lib
  }
  set_dont_use $flow(dont_use_layout)
}

# Read both corners
proc read_corner_libraries {} {
  global flow
  read_lef $flow(tech_lef)
  foreach lef $flow(cell_lefs) {
    read_lef $lef
  }
  define_corners {*}$flow(corners)
  foreach corner $flow(corners) {
    foreach lib $flow(libs_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $flow(dont_use_layout)
}

# Read constraints after the tree
# The group and fabric clocks stand on the multiplexer outputs only once the tree exists.
proc read_built_constraints {sdc} {
  global flow
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $flow(clock_wire_layer)
}

# Read constraints and wire values
proc read_constraints {sdc} {
  global flow
  read_sdc $sdc
  source $flow(rc_script)
  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  foreach {layer resistance} $flow(m8_m9_rc) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

# Read extracted wires
# The extraction reaches the timer only through a SPEF file, so it is written and read
# back. A driver with routed wire but no parasitics stops the stage, because its net
# would be timed without wire load.
proc read_extracted_wires {} {
  global flow stage_dir
  extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
  write_spef $stage_dir/$flow(top).spef
  read_spef $stage_dir/$flow(top).spef
  set block [ord::get_db_block]
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flow: no count of unannotated drivers in the annotation report"
  }
  set bare 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq {} || [string match Found* $name]} {
      continue
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      error "flow: unannotated driver $name is not in the design"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr bare
    }
  }
  if {$bare > 0} {
    error "flow: $bare routed nets have no parasitics after reading the SPEF file"
  }
  puts "flow: extracted wires read, $count drivers without parasitics and none of them routed"
}

# Save stage database
proc save_stage {} {
  global flow stage_dir
  write_db $stage_dir/$flow(top).odb
}

# Convert database units
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find scan twin
proc scan_twin {master_name} {
  global flow
  foreach {plain scan} $flow(scan_twins) {
    if {[string match ${plain}x* $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  return {}
}

# Find scan group
# The group of a clock net is the scan clock port in its fan-in, traced through gates,
# and through a clock gate's clock input alone.
proc scan_group {net} {
  global group_of_net
  if {![info exists group_of_net]} {
    set group_of_net {}
  }
  set name [$net getName]
  if {[dict exists $group_of_net $name]} {
    return [dict get $group_of_net $name]
  }
  set group {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_clk([0-9]+)$} [$bterm getName] -> index]} {
      set group $index
    }
  }
  if {$group eq {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set gate [clock_gate $inst]
      if {[[$inst getMaster] isSequential] && !$gate} {
        continue
      }
      foreach input [$inst getITerms] {
        if {$gate && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [scan_group [$input getNet]]
          if {$found ne {}} {
            set group $found
          }
        }
      }
    }
  }
  dict set group_of_net $name $group
  return $group
}

# Test for a clock gate
proc clock_gate {inst} {
  global flow
  return [string match $flow(clock_gate_cells) [[$inst getMaster] getName]]
}

# Run tool hook
# Returns 1 if the hook ran.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq {}} {
    return 0
  }
  if {![info exists ::hooks_loaded]} {
    source $::env(FLOW_HOOKS)
    set ::hooks_loaded 1
  }
  if {[info procs hook_$name] ne {}} {
    puts "flow: hook $name"
    hook_$name
    return 1
  }
  return 0
}
