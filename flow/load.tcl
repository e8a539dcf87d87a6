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
# The group of a clock net is the scan clock port in its fan-in, traced through gates.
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
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach input [$inst getITerms] {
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
