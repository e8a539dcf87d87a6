# Shift-mode drop estimate

source [file join [file dirname [info script]] .. flow load.tcl]
read_libraries typ
read_db $::env(IN_DB)
read_constraints $::env(SHIFT_SDC)
set block [ord::get_db_block]

# Check the cells are placed
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "ir_shift: $unplaced cells are not placed"
  puts "FAIL ir_shift (could not run)"
  exit 1
}

# Toggle scan flops at the shift rate
# Each scan flop and lockup latch output changes in half the shift cycles of its group's
# clock, and the activity of the logic behind them is propagated from there. The functional
# inputs are held, so only scan_in toggles at the ports.
set toggle 0.5
set_power_activity -input -activity 0
set pins_of_group {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DLL* $master]} {
    continue
  }
  set group [scan_group [[$inst findITerm CLK] getNet]]
  if {$group eq {}} {
    puts "ir_shift: no scan clock reaches [$inst getName]"
    puts "FAIL ir_shift (could not run)"
    exit 1
  }
  set output [expr {[string match SDF* $master] ? "QN" : "Q"}]
  dict lappend pins_of_group $group [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $output"]
}
dict for {group pins} $pins_of_group {
  set_power_activity -pins $pins -activity $toggle -duty 0.5 -clock scan_clk$group
  puts "ir_shift: group $group, [llength $pins] scan flops and latches at $toggle toggles a cycle of scan_clk$group"
}
set_power_activity -input_ports [get_ports scan_in*] -activity $toggle -duty 0.5 -clock scan_clk0

# Report shift power
# The banks' chip enables are held low by the constraints. Their Liberty view charges the
# clock pin's energy whatever the enable, so each bank is counted as accessed on every
# edge of group 0.
report_power > $stage_dir/power.rpt
report_power
set total_w [lindex [sta::design_power [sta::cmd_corner]] 3]
puts [format "ir_shift: %.2f mW in shift" [expr {1000 * $total_w}]]

# Make bump sources
# VDD and VSS bumps alternate at the pitch, and each feeds the M9 straps of its rail under
# its pad, as in the functional estimate.
proc rail_straps {net} {
  set m9 [[[ord::get_db] getTech] findLayer M9]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
  return $straps
}

proc write_bumps {file_name net straps dx dy volts} {
  global flow
  set die [[ord::get_db_block] getDieArea]
  set die_w [microns [$die xMax]]
  set die_h [microns [$die yMax]]
  set pitch $flow(bump_pitch)
  set file [open $file_name w]
  set points 0
  for {set i -1} {$dx + $i * $pitch < $die_w + $pitch} {incr i} {
    for {set j -1} {$dy + $j * $pitch < $die_h + $pitch} {incr j} {
      set parity [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      set by [expr {$dy + $j * $pitch}]
      if {$parity ne $net || $by < 0 || $by > $die_h} {
        continue
      }
      set bx [expr {$dx + $i * $pitch}]
      foreach strap $straps {
        lassign $strap x1 x2
        set x [expr {($x1 + $x2) / 2}]
        if {abs($x - $bx) <= $flow(pad_width) / 2} {
          puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $by [expr {$x2 - $x1}] $volts]
          incr points
        }
      }
    }
  }
  close $file
  return $points
}

# Read worst drop
proc worst_drop {file_name volts} {
  set file [open $file_name]
  gets $file
  set worst 0.0
  set nodes 0
  while {[gets $file line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict [string trim $value]]} {
      close $file
      error "ir_shift: unparsed line in $file_name: $line"
    }
    set worst [expr {max($worst, abs($value - $volts))}]
    incr nodes
  }
  close $file
  if {$nodes == 0} {
    error "ir_shift: $file_name holds no voltages"
  }
  return $worst
}

# Solve each rail at each bump offset
set_pdnsim_net_voltage -net VDD -voltage $flow(supply_volts)
set_pdnsim_net_voltage -net VSS -voltage 0
set pitch $flow(bump_pitch)
set step $flow(bump_offset_step)
set results {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $flow(supply_volts) : 0.0}]
  set straps [rail_straps $net]
  for {set dx 0} {$dx < 2 * $pitch} {set dx [expr {$dx + $step}]} {
    for {set dy 0} {$dy < $pitch} {set dy [expr {$dy + $step}]} {
      set vsrc [format %s/bumps_%s_%g_%g.csv $stage_dir $net $dx $dy]
      set points [write_bumps $vsrc $net $straps $dx $dy $volts]
      if {$points == 0} {
        puts "ir_shift: FAIL no $net bump meets an M9 strap at offset $dx $dy um"
        lappend results [list $net $dx $dy inf 0]
        continue
      }
      set voltages [format %s/voltage_%s_%g_%g.csv $stage_dir $net $dx $dy]
      analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
      set drop [worst_drop $voltages $volts]
      puts [format "ir_shift: %s at bump offset %g %g um, %d sources, %.2f mV" $net $dx $dy $points [expr {1000 * $drop}]]
      lappend results [list $net $dx $dy $drop $points]
    }
  }
}

# Report worst offset of each rail
# The limit is the specification's, as locked for sign-off.
set file [open $::env(LIMITS)]
set found [regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $file] -> limit_pct]
close $file
if {!$found} {
  puts "ir_shift: no ir_drop_pct in $::env(LIMITS)"
  puts "FAIL ir_shift (could not run)"
  exit 1
}
set report [open $stage_dir/ir_shift.rpt w]
puts $report [format "%-4s %8s %8s %10s %8s %7s" net dx_um dy_um drop_mv drop_pct points]
set failed 0
set figures {}
foreach net {VDD VSS} {
  set rail [lsort -real -decreasing -index 3 [lsearch -all -inline -index 0 $results $net]]
  lassign [lindex $rail 0] _ dx dy drop points
  if {$drop eq "inf"} {
    set failed 1
    lappend figures "$net has no source at some offset"
    continue
  }
  set pct [expr {100 * $drop / $flow(supply_volts)}]
  puts $report [format "%-4s %8.1f %8.1f %10.2f %8.3f %7d" $net $dx $dy [expr {1000 * $drop}] $pct $points]
  puts [format "ir_shift: worst %s drop %.2f mV (%.3f%%) at bump offset %g %g um" $net [expr {1000 * $drop}] $pct $dx $dy]
  if {$pct > $limit_pct} {
    set failed 1
  }
  lappend figures [format "%s %.3f%%" $net $pct]
}
close $report
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict ir_shift [join $figures {, }] of $flow(supply_volts) V in shift (limit $limit_pct%)"
if {$failed} {
  exit 1
}
