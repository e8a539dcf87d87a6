# Floorplan check

source [file join [file dirname [info script]] .. flow load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set results {}

proc result {item ok detail} {
  global results
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  lappend results $verdict
  puts "check $verdict $item: $detail"
}

# Check outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - $flow(aspect)) <= $flow(check_aspect) * $flow(aspect)}] \
  [format "die %.3f x %.3f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set file [open $::env(FLOORPLAN_REPORT)]
set start [dict create {*}[regsub -all {\n} [read $file] " "]]
close $file
set starting [dict get $start utilization]

# Count spare cells in the start
# Spare cells are made after global placement, yet they belong to the starting netlist as
# the scan flops do, so their area joins the floorplan's figure.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set starting [expr {$starting + $spare_area / $core_area}]
result starting_utilization [expr {abs($starting - $flow(utilization)) <= $flow(check_utilization)}] \
  [format "%.2f%% of the core after scan replacement, with %.1f um2 of spare cells" [expr {100 * $starting}] $spare_area]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$area / $core_area}]
result utilization [expr {$utilization >= $starting - $flow(check_utilization) && $utilization <= $flow(check_max_util)}] \
  [format "%.2f%% of the core now" [expr {100 * $utilization}]]

# Check macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
result macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set halo_ok 1
set row_ok 1
set orient_ok 1
set channels {}
set halo_dbu [dbu $flow(macro_halo)]
foreach item $macros index [lsort -integer [lrange {0 1 2 3 4 5 6 7} 0 [expr {[llength $macros] - 1}]]] {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
    set halo_ok 0
  }
  if {[$core yMax] - [$box yMax] > [dbu [expr {$flow(macro_top_gap) + 1.0}]]} {
    set row_ok 0
  }
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $wanted} {
    set orient_ok 0
  }
  if {$index % 2} {
    set left [[lindex $macros [expr {$index - 1}] 1] getBBox]
    lappend channels [microns [expr {[$box xMin] - [$left xMax]}]]
  }
}
result macro_row $row_ok "every macro against the north edge of the core"
result macro_orientation $orient_ok "pin edges face each other: MY then R0 in each pair"
set channel_ok [expr {[llength $channels] == 4}]
foreach channel $channels {
  if {abs($channel - $flow(macro_channel)) > $flow(check_channel)} {
    set channel_ok 0
  }
}
result macro_channels $channel_ok "channels of [join [lmap c $channels {format %.2f $c}] {, }] um"
result macro_halos $halo_ok "a halo of $flow(macro_halo) um on every side"

# Check keep-outs
set keepout_ok 1
set intruders 0
foreach item $macros {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_dbu}]
  set y1 [expr {[$box yMin] - $halo_dbu}]
  set x2 [expr {[$box xMax] + $halo_dbu}]
  set y2 [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      set keepout_ok 0
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set cbox [$inst getBBox]
  foreach item $macros {
    set box [[lindex $item 1] getBBox]
    if {[$cbox xMin] < [$box xMax] + $halo_dbu && [$cbox xMax] > [$box xMin] - $halo_dbu &&
        [$cbox yMin] < [$box yMax] + $halo_dbu && [$cbox yMax] > [$box yMin] - $halo_dbu} {
      incr intruders
    }
  }
}
result keepouts [expr {$keepout_ok && $intruders == 0}] "rows cut at the halos, $intruders cells inside them"

# Check pin sides
set sides {north {} east {} south {} west {}}
set side_ok 1
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    rn_*    { set side north ; set layer $flow(pin_layer_ns) }
    iss_*   { set side east ; set layer $flow(pin_layer_ew) }
    ld_*    { set side south ; set layer $flow(pin_layer_ns) }
    default { set side west ; set layer $flow(pin_layer_ew) }
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on [switch $side {
        north { expr {[$box yMax] == [$die yMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
        east  { expr {[$box xMax] == [$die xMax]} }
        west  { expr {[$box xMin] == [$die xMin]} }
      }]
      if {$on && [[$box getTechLayer] getName] eq $layer} {
        set placed 1
        dict lappend sides $side [expr {$side in {north south} ? [$box xCenter] : [$box yCenter]}]
      }
    }
  }
  if {!$placed} {
    set side_ok 0
    lappend misplaced $name
  }
}
result pin_sides $side_ok "[llength $misplaced] pins off their edge or layer[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
set spread_ok 1
set spread_text {}
foreach side {north east south west} {
  set places [lsort -integer [dict get $sides $side]]
  if {[llength $places] < 2} {
    continue
  }
  set span [expr {$side in {north south} ? [$core dx] : [$core dy]}]
  set covered [expr {double([lindex $places end] - [lindex $places 0]) / $span}]
  if {$covered < 0.9} {
    set spread_ok 0
  }
  lappend spread_text [format "%s %d pins over %.0f%%" $side [llength $places] [expr {100 * $covered}]]
}
result pin_spread $spread_ok [join $spread_text {, }]

# Check signal layers
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {"$low-$high" eq $flow(signal_layers)}] "signals on $low to $high"

# Check M7 reservation
set m7 [$tech findLayer M7]
set tracks_x [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend strips [list [$box xMin] [$box xMax]]
  }
}
set covered 0
foreach x $tracks_x {
  foreach strip $strips {
    if {$x - $half_width >= [lindex $strip 0] && $x + $half_width <= [lindex $strip 1]} {
      incr covered
      break
    }
  }
}
set share [expr {double($covered) / [llength $tracks_x]}]
set centers [lsort -real [lmap strip $strips {expr {([lindex $strip 0] + [lindex $strip 1]) / 2.0}}]]
set gaps {}
for {set index 1} {$index < [llength $centers]} {incr index} {
  lappend gaps [expr {[lindex $centers $index] - [lindex $centers [expr {$index - 1}]]}]
}
set even [expr {[llength $gaps] > 0 && [tcl::mathfunc::max {*}$gaps] <= 1.1 * [tcl::mathfunc::min {*}$gaps]}]
result m7_reservation [expr {abs($share - $flow(m7_reserved)) <= $flow(check_reserved) && $even}] \
  [format "%d strips, %d of %d tracks (%.1f%%)" [llength $strips] $covered [llength $tracks_x] [expr {100 * $share}]]

# Trace scan chains
# Each chain is followed from its scan input through the SI pins, across the buffers and
# inverters that repair puts on the way.
proc buffer_outputs {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
    return {}
  }
  set inputs 0
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return [expr {$inputs == 1 ? $nets : {}}]
}

proc scan_load {net} {
  global flow
  set queue [list $net]
  for {set depth 0} {$depth < 200 && [llength $queue]} {incr depth} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {($pin eq "SI" && [string match SDF* [$master getName]]) || ($pin eq "D" && [$master getName] eq $flow(lockup_cell))} {
        return [$iterm getInst]
      }
      lappend queue {*}[buffer_outputs $iterm]
    }
  }
  return {}
}

proc reaches_port {net name} {
  set queue [list $net]
  for {set depth 0} {$depth < 200 && [llength $queue]} {incr depth} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      lappend queue {*}[buffer_outputs $iterm]
    }
  }
  return 0
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stitched} {
  set lengths {}
  set order_ok 1
  set lockup_ok 1
  set sync_ok 1
  set per_group {}
  set seen 0
  for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set groups {}
    set last {}
    while {1} {
      set next [scan_load $net]
      if {$next eq {}} {
        break
      }
      if {[[$next getMaster] getName] eq $flow(lockup_cell)} {
        set clock_group [scan_group [[$next findITerm CLK] getNet]]
        if {$last eq {} || $clock_group ne [lindex $groups end]} {
          set lockup_ok 0
        }
        set net [[$next findITerm Q] getNet]
        set last lockup
        continue
      }
      set group [scan_group [[$next findITerm CLK] getNet]]
      if {[llength $groups] && $group != [lindex $groups end]} {
        if {$group != [lindex $groups end] + 1} {
          set order_ok 0
        }
        if {$last ne "lockup"} {
          set lockup_ok 0
        }
      }
      if {$last ne {} && $last ne "lockup" && [string match *stage1_q* $last] &&
          [$next getName] ne [string map {stage1_q stage2_q} $last]} {
        set sync_ok 0
      }
      lappend groups $group
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
      incr length
    }
    if {[string match *stage1_q* $last]} {
      set sync_ok 0
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      set order_ok 0
    }
    lappend lengths $length
    incr seen $length
    set counts {}
    foreach group $groups {
      dict incr counts $group
    }
    set majority [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict lappend per_group $majority $chain
  }
  set flops 0
  set group_sizes {}
  for {set group 0} {$group < $flow(scan_groups)} {incr group} {
    dict set group_sizes $group 0
  }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
      set group [scan_group [[$inst findITerm CLK] getNet]]
      if {$group eq {}} {
        set group none
      }
      dict incr group_sizes $group
    }
  }
  set sizes [lmap group [lsort [dict keys $group_sizes]] {dict get $group_sizes $group}]
  set largest [expr {max(1, [tcl::mathfunc::max {*}$sizes])}]
  set smallest [tcl::mathfunc::min {*}$sizes]
  result scan_group_sizes [expr {[dict size $group_sizes] == $flow(scan_groups) && $largest - $smallest <= $flow(group_tolerance) * $largest}] \
    [format "groups of %s flops, %.2f%% apart" [join $sizes { / }] [expr {100.0 * ($largest - $smallest) / $largest}]]
  result chain_count [expr {[llength $lengths] == $flow(scan_chains) && $seen == $flops}] \
    "[llength $lengths] chains from scan_in to scan_out through $seen of $flops scan flops"
  set longest [expr {max(1, [tcl::mathfunc::max {*}$lengths])}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result chain_lengths [expr {$longest - $shortest <= $flow(chain_tolerance) * $longest}] \
    [format "%d to %d flops, %.2f%% apart" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
  result chain_order [expr {$order_ok && $lockup_ok}] "groups rise by one, with a lockup latch of the launching group at each crossing"
  result chain_synchronizers $sync_ok "each first stage followed by its second, no chain ending on a first stage"
  set groups_ok [expr {[dict size $per_group] == $flow(scan_groups)}]
  set group_text {}
  for {set group 0} {$group < $flow(scan_groups)} {incr group} {
    set chains [expr {[dict exists $per_group $group] ? [dict get $per_group $group] : {}}]
    if {[llength $chains] != $flow(scan_chains) / $flow(scan_groups)} {
      set groups_ok 0
    }
    lappend group_text "group $group: [llength $chains]"
  }
  result chain_groups $groups_ok "chains mostly in each group ([join $group_text {, }])"
} else {
  puts "check SKIP chains: not stitched yet"
}

# Report the verdict
set failed [llength [lsearch -all $results FAIL]]
puts "check: [llength $results] items, $failed failed"
if {$failed} {
  error "check: $failed floorplan items failed"
}
