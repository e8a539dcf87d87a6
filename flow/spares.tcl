# Spare cells

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Name the unit of a register
proc unit_of {name} {
  global flow
  set prefix [lindex [split $name .] 0]
  foreach {unit modules} $flow(spare_units) {
    if {$prefix in $modules} {
      return $unit
    }
  }
  return {}
}

proc lookup {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# Collect registers by unit
set registers {}
set owner [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit eq {}} {
    error "flow: register [$inst getName] belongs to no unit of the spare plan"
  }
  dict set owner [$inst getName] $unit
  if {![clock_gate $inst]} {
    lappend registers [list $inst $unit]
  }
  lappend frontier [list $inst $unit]
}

# Share logic among units
# Each gate belongs to the unit whose registers it reaches in the fewest steps back from
# their inputs, so a unit's logic is its registers and their fan-in cones.
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item inst unit
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $owner [$source getName]]} {
          continue
        }
        dict set owner [$source getName] $unit
        lappend next [list $source $unit]
      }
    }
  }
  set frontier $next
}

set logic_area [dict create]
set cells [dict create]
dict for {name unit} $owner {
  set inst [$block findInst $name]
  dict incr cells $unit
  dict set logic_area $unit [expr {[lookup $logic_area $unit 0.0] + [cell_area $inst]}]
}
set total_area [tcl::mathop::+ {*}[dict values $logic_area]]

# Count clusters
# The logic fills about its cell area over the placement density, and a cluster covers a
# square of the reach on a side, since the farthest point of such a square lies one reach
# from its centre.
set extent [expr {$total_area / $flow(place_density)}]
set count [expr {int(ceil($extent / ($flow(spare_reach) ** 2)))}]
set quota [dict create]
foreach {unit modules} $flow(spare_units) {
  set share [expr {[lookup $logic_area $unit 0.0] / $total_area}]
  dict set quota $unit [expr {max(1, round($count * $share))}]
  puts [format "flow: unit %-9s %6d cells, %7.1f um2 of logic, %4.1f%%, %d clusters" $unit \
    [lookup $cells $unit 0] [lookup $logic_area $unit 0.0] [expr {100.0 * $share}] [dict get $quota $unit]]
}

# Place cluster centres
# Centres are chosen among each unit's registers, farthest from the chosen ones first, so
# that every register lies as near a cluster as the count allows. A unit whose register
# still lies beyond the reach gets one more cluster, until none does.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set points [dict create]
foreach item $registers {
  lassign $item inst unit
  dict lappend points $unit [center $inst]
}

set centres [dict create]

# Distance to the nearest centre of any unit
proc farthest {} {
  global centres points
  set all {}
  dict for {unit list} $centres {
    lappend all {*}$list
  }
  set worst [list -1 {} {}]
  dict for {unit list} $points {
    foreach point $list {
      set best 1e9
      foreach centre $all {
        set d [distance $point $centre]
        if {$d < $best} {
          set best $d
        }
      }
      if {$best > [lindex $worst 0]} {
        set worst [list $best $unit $point]
      }
    }
  }
  return $worst
}

# Pick the register of a unit farthest from every centre
proc next_centre {unit} {
  global centres points
  set all {}
  dict for {other list} $centres {
    lappend all {*}$list
  }
  set list [dict get $points $unit]
  if {![llength $all]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $list {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set middle [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
    set best {}
    foreach point $list {
      set d [distance $point $middle]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d $point]
      }
    }
    return [lindex $best 1]
  }
  set best {}
  foreach point $list {
    set near 1e9
    foreach centre $all {
      set d [distance $point $centre]
      if {$d < $near} {
        set near $d
      }
    }
    if {$best eq {} || $near > [lindex $best 0]} {
      set best [list $near $point]
    }
  }
  return [lindex $best 1]
}

foreach {unit modules} $flow(spare_units) {
  if {![dict exists $points $unit]} {
    error "flow: unit $unit has no registers to place spares beside"
  }
  for {set index 0} {$index < [dict get $quota $unit]} {incr index} {
    dict lappend centres $unit [next_centre $unit]
  }
}
while {1} {
  lassign [farthest] worst unit point
  if {$worst <= $flow(spare_aim)} {
    break
  }
  dict incr quota $unit
  dict lappend centres $unit [next_centre $unit]
}
puts [format "flow: every register within %.1f um of a cluster at global placement, aiming at %.1f um for a reach of %.1f um" \
  $worst $flow(spare_aim) $flow(spare_reach)]

# Map free sites
# Fixed cells and macros with their halos block sites, and each placed cluster blocks its
# own. Rows are kept as lists of occupied spans in database units.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $flow(macro_halo)]
    set x0 [expr {$x0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y0 [expr {$y0 - $halo}]
    set y1 [expr {$y1 + $halo}]
  }
  foreach row $rows {
    set y [lindex $row 0]
    if {$y + $row_height > $y0 && $y < $y1} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {y x0 x1} {
  global occupied rows
  set inside 0
  foreach row $rows {
    if {[lindex $row 0] == $y && $x0 >= [lindex $row 1] && $x1 <= [lindex $row 2]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [lookup $occupied $y {}] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Find a place for a run of rows
# Returns the lower row's y and the left x of the nearest spot, on the site grid, where each
# row of widths fits in free sites.
proc find_spot {x y widths} {
  global rows site_width row_height
  set origin [lindex $rows 0 1]
  set target_x [expr {$origin + round(double([dbu $x] - $origin) / $site_width) * $site_width}]
  set best {}
  foreach row $rows {
    set row_y [lindex $row 0]
    set dy [expr {abs($row_y - [dbu $y])}]
    if {$best ne {} && $dy > [lindex $best 0]} {
      continue
    }
    for {set step 0} {$step < 2000} {incr step} {
      set dx [expr {(($step + 1) / 2) * $site_width * ($step % 2 ? 1 : -1)}]
      if {$best ne {} && $dy + abs($dx) >= [lindex $best 0]} {
        break
      }
      set left [expr {$target_x + $dx}]
      set fits 1
      foreach width $widths level [lsort -integer [lrange {0 1 2 3} 0 [expr {[llength $widths] - 1}]]] {
        if {![span_free [expr {$row_y + $level * $row_height}] $left [expr {$left + $width}]]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set best [list [expr {$dy + abs($dx)}] $row_y $left]
        break
      }
    }
  }
  if {$best eq {}} {
    error "flow: no free sites for spares near ($x, $y)"
  }
  return [lrange $best 1 2]
}

proc row_orient {y} {
  global rows
  foreach row $rows {
    if {[lindex $row 0] == $y} {
      return [lindex $row 3]
    }
  }
  error "flow: no row at $y"
}

# Place a run of cells
# The cells fill the rows in order, each row to about an equal share of the width.
proc place_run {insts x y levels} {
  global occupied row_height
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set share [expr {double($total) / $levels}]
  set widths {}
  set rows_of {}
  set width 0
  set level 0
  foreach inst $insts {
    set cell [[$inst getMaster] getWidth]
    if {$width > 0 && $width + $cell > $share + 1 && $level < $levels - 1} {
      lappend widths $width
      incr level
      set width 0
    }
    lappend rows_of $level
    incr width $cell
  }
  lappend widths $width
  lassign [find_spot $x $y $widths] row_y left
  set offsets [lrepeat [llength $widths] $left]
  foreach inst $insts level $rows_of {
    set y [expr {$row_y + $level * $row_height}]
    set cursor [lindex $offsets $level]
    $inst setOrient [row_orient $y]
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    lset offsets $level [expr {$cursor + [[$inst getMaster] getWidth]}]
  }
  foreach width $widths level [lsort -integer [lrange {0 1 2 3} 0 [expr {[llength $widths] - 1}]]] {
    dict lappend occupied [expr {$row_y + $level * $row_height}] [list $left [expr {$left + $width}]]
  }
}

# Find an ungated clock net near a point
# A spare flop joins the clock net of the nearest ungated clk register of its unit, before the
# tree is built, so that the tree balances it like any other flop of its group. The fabric
# domain gets no spare flops.
proc ungated_net {unit point} {
  global registers flow
  set best {}
  foreach item $registers {
    lassign $item inst owner
    if {$owner ne $unit || ![string match SDF* [[$inst getMaster] getName]] || [string match *stage?_q* [$inst getName]]} {
      continue
    }
    if {[lindex [split [$inst getName] .] 0] in $flow(fabric_modules)} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [clock_gate [$iterm getInst]]} {
        set gated 1
      }
    }
    if {$gated} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $net]
    }
  }
  if {$best eq {}} {
    error "flow: unit $unit has no ungated register to clock its spare flops from"
  }
  return [lindex $best 1]
}

# Build the clusters
set scan_en [[$block findBTerm scan_en] getNet]
set built [dict create]
set flops 0
foreach {unit modules} $flow(spare_units) {
  set index 0
  foreach point [dict get $centres $unit] {
    set prefix spare_${unit}_$index
    set insts {}
    set ties [dict create]
    foreach {kind master_name count} $flow(spare_cluster) {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "flow: spare cell $master_name is not in the libraries"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
        lappend insts $inst
        dict incr built $kind
        if {$kind in {tiehi tielo}} {
          set net [odb::dbNet_create $block ${prefix}_[expr {$kind eq "tiehi" ? "high" : "low"}]]
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              $iterm connect $net
            }
          }
          dict set ties $kind $net
        }
      }
    }

    # Tie inputs
    # Inputs of the AND-type gates go high and all others low, so that every spare output
    # rests at a known value. A flop gets D low, scan_en and an ungated clock.
    foreach inst $insts {
      set kind [lindex [split [string range [$inst getName] [string length $prefix]+1 end] _] 0]
      if {$kind in {tiehi tielo}} {
        $inst setDoNotTouch 1
        continue
      }
      if {$kind eq "flop"} {
        [$inst findITerm D] connect [dict get $ties tielo]
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm CLK] connect [ungated_net $unit $point]
        incr flops
        continue
      }
      set tie [expr {$kind in {nand ao aoi} ? "tiehi" : "tielo"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect [dict get $ties $tie]
        }
      }
      $inst setDoNotTouch 1
    }
    dict for {kind net} $ties {
      $net setDoNotTouch 1
    }
    place_run $insts {*}$point 2
    incr index
  }
}

# Pair revision ties
# Each revision bit's tie cell is fixed where placement put it, with a spare tie cell of the
# other value beside it, so that a metal-only change can flip the bit.
set revision 0
foreach inst [$block getInsts] {
  if {![regexp {^u_registers\.g_revision\\?\[(\d+)\\?\]\.u_tie} [$inst getName] -> bit]} {
    continue
  }
  set value [string match TIEHI* [[$inst getMaster] getName]]
  set other [expr {$value ? $flow(spare_tie_low) : $flow(spare_tie_high)}]
  set partner [odb::dbInst_create $block [$db findMaster $other] spare_revision_${bit}_[expr {$value ? "tielo" : "tiehi"}]]
  $inst setDoNotTouch 1
  $partner setDoNotTouch 1
  place_run [list $inst $partner] {*}[center $inst] 1
  incr revision
}
if {$revision != 4} {
  error "flow: found $revision revision tie cells, not 4"
}

global_connect
set clusters [tcl::mathop::+ {*}[dict values $quota]]
set text {}
foreach {kind master count} $flow(spare_cluster) {
  lappend text "[dict get $built $kind] $kind"
}
puts "flow: $clusters spare clusters, [join $text {, }], and 4 revision tie pairs"
foreach {unit modules} $flow(spare_units) {
  puts "flow: unit $unit, [dict get $quota $unit] clusters"
}
save_stage
