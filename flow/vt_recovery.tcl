# Threshold recovery

source [file join [file dirname [info script]] load.tcl]
read_corner_libraries
read_db $::env(IN_DB)
read_built_constraints $::env(FLOW_SDC)
set_routing_layers -signal $flow(signal_layers)
read_extracted_wires
set block [ord::get_db_block]
set started [clock milliseconds]

# Read the worst slack at one corner
proc worst_slack_at {delay corner} {
  with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format slack_only}
  set worst {}
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> slack] && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "flow: no $delay slack at the $corner corner"
  }
  return $worst
}

# Split a master name into its base and threshold tag
proc flavour {name} {
  global flow
  set at [string last _ $name]
  set tag [string range $name [expr {$at + 1}] end]
  if {$at < 0 || $tag ni $flow(vt_tags)} {
    return {}
  }
  return [list [string range $name 0 $at] $tag]
}

# Count standard cells by flavour
# Taps, end caps, fill and decaps are left out, as the SLVT share check does.
set physical [concat $flow(filler_cells) $flow(tap_cell)]

proc flavour_counts {} {
  global flow physical
  set counts [dict create]
  foreach tag $flow(vt_tags) {
    dict set counts $tag 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set split [flavour $name]
    if {$split ne {} && $name ni $physical} {
      dict incr counts [lindex $split 1]
    }
  }
  return $counts
}

proc slvt_share {counts} {
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {100.0 * [dict get $counts SL] / $cells}]
}

# Read leakage at the slow corner
proc leakage {} {
  with_output_to_variable text {report_power -corner slow}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> watts]} {
    error "flow: no total in the power report"
  }
  return [expr {1e3 * $watts}]
}

# Record the starting figures
set before_counts [flavour_counts]
set before_setup [worst_slack_at max slow]
set before_hold [worst_slack_at min fast]
set before_leakage [leakage]
puts [format "flow: before recovery, %.2f%% SLVT, setup %.1f ps at SS, hold %.1f ps at FF, leakage %.3f mW at SS" \
  [slvt_share $before_counts] $before_setup $before_hold $before_leakage]

# Keep the setup margin
# Every path through a swapped cell keeps the margin of setup slack in this timing, and hold
# may not fall below 0 at the fast corner.
set margin $flow(vt_recovery_margin)
set setup_floor [expr {min($before_setup, $margin)}]
set hold_floor [expr {min($before_hold, 0.0)}]

# Compare footprints
# A twin must have the same size, pin shapes and metal and via obstructions, so that the
# routed wires meet it as they met the old master and no cell moves. The implant layers of
# the obstructions name the flavour and differ by design.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [box_text $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [box_text $box]]
    }
  }
  return [lsort $shapes]
}

proc box_text {box} {
  set layer [$box getTechLayer]
  set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the twin master of another flavour
proc twin {name tag} {
  global twins
  if {![info exists twins($name,$tag)]} {
    set twins($name,$tag) {}
    lassign [flavour $name] base
    set master [[ord::get_db] findMaster $name]
    set other [[ord::get_db] findMaster $base$tag]
    if {$other ne "NULL" && [llength [get_lib_cells -quiet */$base$tag]] && [footprint $other] eq [footprint $master]} {
      set twins($name,$tag) $base$tag
    }
  }
  return $twins($name,$tag)
}

# Read the slack through a cell
# The worst over its pins is the worst path through it, also for a flop, whose D and Q pins
# end and start paths.
proc cell_slack {cell delay} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$delay]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Find SLVT data-path cells
# Cells on a clock network (tree buffers, clock gates, the scan clock multiplexers) and cells
# under dont_touch, such as spares and ties, keep their master.
set candidates {}
set skipped [dict create clock 0 dont_touch 0 twin 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[lindex [flavour $name] 1] ne "SL" || $name in $physical} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  set clock [clock_gate $inst]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set clock 1
    }
  }
  if {$clock} {
    dict incr skipped clock
  } elseif {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
  } elseif {[twin $name L] eq {}} {
    dict incr skipped twin
  } else {
    lappend candidates [list $cell [cell_slack $cell max]]
  }
}
puts "flow: [llength $candidates] SLVT data-path cells to try, [dict get $skipped clock] on clock networks,\
  [dict get $skipped dont_touch] under dont_touch and [dict get $skipped twin] without a twin of the same footprint"

# Find cells that break the margin
proc failing {cells} {
  global margin
  set found {}
  foreach cell $cells {
    if {[cell_slack $cell max] < $margin || [cell_slack $cell min] < 0.0} {
      lappend found $cell
    }
  }
  return $found
}

proc swap_to {cells tag} {
  foreach cell $cells {
    replace_cell $cell [twin [get_property $cell ref_name] $tag]
  }
}

proc without {cells dropped} {
  set drop [dict create]
  foreach cell $dropped {
    dict set drop $cell 1
  }
  set left {}
  foreach cell $cells {
    if {![dict exists $drop $cell]} {
      lappend left $cell
    }
  }
  return $left
}

# Swap cells to a flavour in batches
# Cells are tried from the largest slack down, in batches that shrink near the margin. After
# each batch every cell that broke the margin is put back, and the whole batch goes back if
# the design falls under its floors. Cells of one path have the same slack and share a batch
# at first, so the cells put back are tried again in smaller batches in a fixed random
# order. A later swap can still slow a kept cell's paths through the pin capacitance that it
# drives, so the kept cells are checked again at the end of each pass.
proc swap_cells {cells from to} {
  global margin setup_floor hold_floor
  set kept {}
  set order [lsort -real -decreasing -index 1 $cells]
  set pass 0
  foreach sizes {{2000 500 100} {100 100 100} {25 25 25}} {
    incr pass
    set retry {}
    set index 0
    set number 0
    set swapped 0
    while {$index < [llength $order]} {
      set slack [lindex $order $index 1]
      set size [lindex $sizes [expr {$slack >= $margin + 100 ? 0 : ($slack >= $margin + 40 ? 1 : 2)}]]
      set batch {}
      foreach entry [lrange $order $index [expr {$index + $size - 1}]] {
        if {[cell_slack [lindex $entry 0] max] >= $margin} {
          lappend batch [lindex $entry 0]
        }
      }
      incr index $size
      incr number
      swap_to $batch $to

      # Put back cells that broke the margin
      set back [failing $batch]
      swap_to $back $from
      set batch [without $batch $back]
      set setup [worst_slack_at max slow]
      set hold [worst_slack_at min fast]
      if {$setup < $setup_floor || $hold < $hold_floor} {
        swap_to $batch $from
        lappend back {*}$batch
        set batch {}
        set setup [worst_slack_at max slow]
        set hold [worst_slack_at min fast]
      }
      lappend kept {*}$batch
      lappend retry {*}$back
      incr swapped [llength $batch]
      set elapsed [expr {([clock milliseconds] - $::started) / 1000.0}]
      if {$pass == 1} {
        puts [format "flow: %s to %s, pass 1, batch %d from %.1f ps: %d swapped, %d put back, setup %.1f ps, hold %.1f ps, %.0f s" \
          $from $to $number $slack [llength $batch] [llength $back] $setup $hold $elapsed]
      } elseif {$number % 20 == 0} {
        puts [format "flow: %s to %s, pass %d, batch %d: %d swapped, %d put back, setup %.1f ps, hold %.1f ps, %.0f s" \
          $from $to $pass $number [llength $batch] [llength $back] $setup $hold $elapsed]
      }
    }

    # Check the kept cells
    set older [failing $kept]
    while {[llength $older]} {
      swap_to $older $from
      set kept [without $kept $older]
      incr swapped -[llength $older]
      set older [failing $kept]
    }
    puts [format "flow: %s to %s, pass %d: %d batches, %d swapped, %d kept in all, %d to try again, %.0f s" \
      $from $to $pass $number $swapped [llength $kept] [llength $retry] [expr {([clock milliseconds] - $::started) / 1000.0}]]
    if {![llength $retry]} {
      break
    }
    expr {srand($pass)}
    set shuffled [lsort -real -index 1 [lmap cell $retry {list $cell [expr {rand()}]}]]
    set order [lmap entry $shuffled {list [lindex $entry 0] [cell_slack [lindex $entry 0] max]}]
  }
  return $kept
}

set to_lvt [swap_cells $candidates SL L]

# Swap on to RVT
# Only the cells just taken to LVT are tried, with the slack that they now have.
set lvt_candidates {}
foreach cell $to_lvt {
  if {[twin [get_property $cell ref_name] R] ne {}} {
    lappend lvt_candidates [list $cell [cell_slack $cell max]]
  }
}
set to_rvt [swap_cells $lvt_candidates L R]

# Report results
set after_counts [flavour_counts]
set after_setup [worst_slack_at max slow]
set after_hold [worst_slack_at min fast]
set after_leakage [leakage]
puts [format "flow: %d SLVT cells swapped, %d of them to LVT and %d on to RVT, of %d tried" \
  [llength $to_lvt] [expr {[llength $to_lvt] - [llength $to_rvt]}] [llength $to_rvt] [llength $candidates]]
puts [format "flow: SLVT share %.2f%% before, %.2f%% after" [slvt_share $before_counts] [slvt_share $after_counts]]
foreach {tag label} {SL SLVT L LVT R RVT} {
  puts [format "flow: %s cells %d before, %d after" $label [dict get $before_counts $tag] [dict get $after_counts $tag]]
}
puts [format "flow: setup %.1f ps at SS before, %.1f ps after; hold %.1f ps at FF before, %.1f ps after" \
  $before_setup $after_setup $before_hold $after_hold]
puts [format "flow: leakage %.3f mW at SS before, %.3f mW after" $before_leakage $after_leakage]
if {$after_setup < $setup_floor || $after_hold < $hold_floor} {
  error "flow: recovery left setup at $after_setup ps or hold at $after_hold ps"
}

# Save results
check_placement -verbose
save_stage
write_def $stage_dir/$flow(top).def
puts [format "flow: threshold recovery done in %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
