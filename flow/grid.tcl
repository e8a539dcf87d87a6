# Power grid

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $flow(m1_rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $flow(m1_rail_width) -followpins
foreach layer {M5 M6 M8 M9} {
  set strap [dict create {*}$flow([string tolower $layer]_strap)]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stack M5 to M8
# pdngen fills the whole M5 and M8 crossing, which gives a 1.5 um tall M6 landing (M6 is at most
# 0.64 um wide) and one more V7 cut than the M7 landing encloses. The stacks are cut to a few
# rows, so that V5, V6 and V7 have the same length and M7 closes both ends of each column.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $flow(cut_pitch_m6_m7) -max_rows $flow(m5_m8_rows)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $flow(cut_pitch_m8_m9)

# Join macro supply pins
# A macro grid with straps of its own cuts the core's straps around the banks, which
# starved the rows between the pairs, so the core's M5 straps pass over the banks instead.
define_pdn_grid -name macros -macro -cells $flow(macro) -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check supply connections
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "flow: $open supply pins are not on a net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid_errors.rpt
}

# Check stacks against M7 strips
# pdngen leaves out a stack without a message where it would meet an M7 strip or an M6 strap
# of the other net, so every crossing of an M5 and an M8 strap of one net must hold one.
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend strips [list [$box xMin] [$box xMax]]
  }
}
if {[llength $strips] == 0} {
  error "flow: no M7 strips in the floorplan"
}
set crossings 0
set stacks 0
set inside 0
foreach net {VDD VSS} {
  set straps {M5 {} M8 {}}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M5 M8}} {
          dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M7" || [[$via getTopLayer] getName] ne "M8"} {
        continue
      }
      incr stacks
      foreach strip $strips {
        lassign $strip x1 x2
        if {[$box xMax] > $x1 && [$box xMin] < $x2} {
          incr inside
          break
        }
      }
    }
  }
  foreach vertical [dict get $straps M5] {
    lassign $vertical vx1 vy1 vx2 vy2
    foreach horizontal [dict get $straps M8] {
      lassign $horizontal hx1 hy1 hx2 hy2
      if {$vx1 >= $hx1 && $vx2 <= $hx2 && $hy1 >= $vy1 && $hy2 <= $vy2} {
        incr crossings
      }
    }
  }
}
puts "flow: $stacks stacks from M5 to M8 at $crossings strap crossings, $inside of them in M7 strips"
if {$stacks != $crossings || $inside > 0} {
  error "flow: every crossing of M5 and M8 straps needs a stack, outside the M7 strips"
}

# Check M9 strap repeat
set m9 [$tech findLayer M9]
foreach net {VDD VSS} {
  set centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centers [lsort -integer -unique $centers]
  set widest 0
  for {set index 1} {$index < [llength $centers]} {incr index} {
    set widest [expr {max($widest, [lindex $centers $index] - [lindex $centers $index-1])}]
  }
  puts [format "flow: %s has %d M9 straps, at most %.2f um apart" $net [llength $centers] [microns $widest]]
  if {[llength $centers] < 2 || [microns $widest] > $flow(m9_repeat)} {
    error "flow: the M9 straps of $net must repeat at most every $flow(m9_repeat) um"
  }
}
save_stage
