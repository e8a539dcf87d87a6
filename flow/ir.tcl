# Drop estimate at the floorplan

source [file join [file dirname [info script]] load.tcl]
read_libraries typ
read_db $::env(IN_DB)
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# Spread cells over rows
# The cells are not placed yet, so this session spreads them evenly and saves nothing.
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend cells $inst
  }
}
set row_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_length [expr {[$box xMax] - [$box xMin]}]
}
set step [expr {double($row_length) / [llength $cells]}]
set offset 0.0
set index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  while {$index < [llength $cells] && $offset < [$box xMax] - [$box xMin]} {
    set inst [lindex $cells $index]
    set x [expr {[$box xMin] + int($offset / $site_w) * $site_w}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $step}]
    incr index
  }
  set offset [expr {$offset - ([$box xMax] - [$box xMin])}]
}
puts "flow: [llength $cells] cells spread over the rows"

# Estimate functional power
set_case_analysis 0 [get_ports scan_en]
set_power_activity -input -activity $flow(activity)

# The clock multiplexers are gates whose output activity follows from their function, so the
# register and macro clock pins get the functional clock directly. The clock nets' own power
# is then low, as the tree that will carry it is not built yet.
set hclk_sinks {}
foreach pin [get_fanout -flat -endpoints_only -from [get_ports hclk]] {
  dict set hclk_sinks [get_full_name $pin] 1
}
set sinks 0
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "is_macro==1"] -filter "is_clock==1"]] {
  set clock [expr {[dict exists $hclk_sinks [get_full_name $pin]] ? "hclk" : "clk"}]
  set_power_activity -pins $pin -activity 2 -duty 0.5 -clock $clock
  incr sinks
}
puts "flow: $sinks clock pins given their functional clock"
report_power > $stage_dir/power.rpt
report_power

# Solve each bump offset
# VDD and VSS bumps alternate at the pitch, and each feeds the M9 straps under its pad.
set pitch $flow(bump_pitch)
set die [$block getDieArea]
set die_w [microns [$die xMax]]
set die_h [microns [$die yMax]]
set m9 [[[ord::get_db] getTech] findLayer M9]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
}
set_pdnsim_net_voltage -net VDD -voltage $flow(supply_volts)
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
set step $flow(bump_offset_step)
for {set dx 0} {$dx < 2 * $pitch} {set dx [expr {$dx + $step}]} {
  for {set dy 0} {$dy < $pitch} {set dy [expr {$dy + $step}]} {
    foreach net {VDD VSS} {
      set volts [expr {$net eq "VDD" ? $flow(supply_volts) : 0.0}]
      set vsrc [format %s/bumps_%s_%g_%g.csv $stage_dir $net $dx $dy]
      set file [open $vsrc w]
      set points 0
      for {set i -1} {$dx + $i * $pitch < $die_w + $pitch} {incr i} {
        for {set j -1} {$dy + $j * $pitch < $die_h + $pitch} {incr j} {
          set parity [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
          if {$parity ne $net} {
            continue
          }
          set bx [expr {$dx + $i * $pitch}]
          set by [expr {$dy + $j * $pitch}]
          if {$by < 0 || $by > $die_h} {
            continue
          }
          foreach strap [dict get $straps $net] {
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
      if {$points == 0} {
        lappend results [list $net $dx $dy none 0]
        continue
      }
      set voltages [format %s/voltage_%s_%g_%g.csv $stage_dir $net $dx $dy]
      analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
      set worst 0.0
      set file [open $voltages]
      gets $file
      while {[gets $file line] >= 0} {
        set value [lindex [split $line ,] end]
        set drop [expr {abs($value - $volts)}]
        if {$drop > $worst} {
          set worst $drop
        }
      }
      close $file
      lappend results [list $net $dx $dy $worst $points]
    }
  }
}

# Report worst offsets
set report [open $stage_dir/ir.rpt w]
puts $report [format "%-4s %8s %8s %10s %8s %7s" net dx_um dy_um drop_mv drop_pct points]
set worst {}
foreach result [lsort -real -decreasing -index 3 [lsearch -all -inline -not -index 3 $results none]] {
  lassign $result net dx dy drop points
  puts $report [format "%-4s %8.1f %8.1f %10.2f %8.3f %7d" $net $dx $dy [expr {1000 * $drop}] \
    [expr {100 * $drop / $flow(supply_volts)}] $points]
  if {$worst eq {}} {
    set worst $result
  }
}
close $report
puts [exec cat $stage_dir/ir.rpt]
lassign $worst net dx dy drop
puts [format "flow: worst drop %.2f mV (%.3f%%) on %s at bump offset %.1f %.1f um" [expr {1000 * $drop}] \
  [expr {100 * $drop / $flow(supply_volts)}] $net $dx $dy]
