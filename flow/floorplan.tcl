# Floorplan

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_verilog $::env(NETLIST)
link_design $flow(top)
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Measure cells and macros
# Plain flops count at the size of their scan twins, which replace them later.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "flow: standard cells %.1f um2 after scan replacement, %d macros %.1f um2" \
  $cell_area [llength $macros] $macro_area]

# Size the outline
set site {}
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $flow(site)]] ne {} && $found ne "NULL"} {
    set site $found
  }
}
set row_h [microns [$site getHeight]]
set site_w [microns [$site getWidth]]
set margin $flow(core_margin)
if {$flow(die_area) ne {}} {
  lassign $flow(die_area) die_w die_h
  set core_h [expr {$die_h - 2 * $margin}]
  set core_w [expr {$die_w - 2 * $margin}]
} else {
  set core_target [expr {($cell_area + $macro_area) / $flow(utilization)}]
  set a $flow(aspect)
  set b [expr {-2.0 * $margin * ($a + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set die_h [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_h [expr {round(($die_h - 2 * $margin) / $row_h) * $row_h}]
  set core_w [expr {round($core_target / $core_h / $site_w) * $site_w}]
  set die_w [expr {$core_w + 2 * $margin}]
  set die_h [expr {$core_h + 2 * $margin}]
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_w}]
set core_uy [expr {$margin + $core_h}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $flow(site)
source $flow(tracks)
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_w $die_h $core_w $core_h [expr {100 * $utilization}]]

# Place macro pairs
if {[llength $macros] != 8} {
  error "flow: expected 8 macros, found [llength $macros]"
}
set by_name {}
foreach inst $macros {
  dict set by_name [$inst getName] $inst
}
set macros {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend macros [dict get $by_name $name]
}
set master [[lindex $macros 0] getMaster]
set macro_w [microns [$master getWidth]]
set macro_h [microns [$master getHeight]]
set pair_w [expr {2 * $macro_w + $flow(macro_channel)}]
set gap [expr {($core_w - 4 * $pair_w) / 5.0}]
if {$gap < 2 * $flow(macro_halo)} {
  error "flow: the macro row needs [expr {4 * $pair_w}] um, the core is $core_w um wide"
}
set macro_y [expr {$core_uy - $flow(macro_top_gap) - $macro_h}]
set macro_y [expr {$core_ly + floor(($macro_y - $core_ly) / $row_h) * $row_h}]
set halo [dbu $flow(macro_halo)]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_lx + $gap + $pair * ($pair_w + $gap)}]
  set x [expr {$core_lx + round(($x - $core_lx) / $site_w) * $site_w}]
  set left [lindex $macros [expr {2 * $pair}]]
  set right [lindex $macros [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName] -location [list $x $macro_y] -orientation MY
  set x_right [expr {$core_lx + round(($x + $macro_w + $flow(macro_channel) - $core_lx) / $site_w) * $site_w}]
  place_macro -macro_name [$right getName] -location [list $x_right $macro_y] -orientation R0
  foreach inst [list $left $right] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "flow: macro %s at %.3f %.3f %s" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  }
}

# Insert tap cells
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# Spread pins by edge
set edges {north {} east {} south {} west {}}
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
foreach name [lsort -dictionary $names] {
  switch -glob -- $name {
    rn_*    { dict lappend edges north $name }
    iss_*   { dict lappend edges east $name }
    ld_*    { dict lappend edges south $name }
    default { dict lappend edges west $name }
  }
}
set west_order {}
foreach pattern {tr_* clk rst_n scan_clk* scan_en scan_in* hclk hresetn ahb_* scan_out*} {
  foreach name [dict get $edges west] {
    if {[string match $pattern $name] && $name ni $west_order} {
      lappend west_order $name
    }
  }
}
dict set edges west $west_order
foreach edge {north east south west} {
  set names [dict get $edges $edge]
  set count [llength $names]
  if {$count == 0} {
    continue
  }
  if {$edge in {north south}} {
    set layer $flow(pin_layer_ns)
    set span $core_w
    set start $core_lx
  } else {
    set layer $flow(pin_layer_ew)
    set span $core_h
    set start $core_ly
  }
  set step [expr {$span / $count}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_h] }
      south { set location [list $along 0] }
      east  { set location [list $die_w $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "flow: %d pins on the %s edge, %.3f um apart, on %s" $count $edge $step $layer]
}

# Set signal layers
set_routing_layers -signal $flow(signal_layers)

# Reserve M7 tracks
# The core's result buses cross the block on M7, so a third of its tracks is blocked in
# vertical strips. Each strip lies midway between two M5 strap pairs, clear of the via stacks to M8.
set tech [$db getTech]
set m7 [$tech findLayer M7]
set tracks_x [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set strap [dict create {*}$flow(m5_strap)]
set strap_pitch [dict get $strap pitch]
set strap_pair [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
set strips [expr {int(($core_w - [dict get $strap offset] - $strap_pair) / $strap_pitch)}]
set target [expr {round([llength $tracks_x] * $flow(m7_reserved))}]
set reserved 0
for {set strip 0} {$strip < $strips} {incr strip} {
  set strip_tracks [expr {round(($strip + 1) * double($target) / $strips) - round($strip * double($target) / $strips)}]
  set center [dbu [expr {$core_lx + [dict get $strap offset] + $strap_pair + ($strip + 0.5) * $strap_pitch}]]
  set first 0
  while {[lindex $tracks_x $first] < $center} {
    incr first
  }
  set first [expr {$first - $strip_tracks / 2}]
  set last [expr {$first + $strip_tracks - 1}]
  set x1 [expr {[lindex $tracks_x $first] - $half_width}]
  set x2 [expr {[lindex $tracks_x $last] + $half_width}]
  odb::dbObstruction_create $block $m7 $x1 0 $x2 [dbu $die_h]
  incr reserved $strip_tracks
}
puts [format "flow: %d M7 strips, %d of %d tracks (%.1f%%)" $strips \
  $reserved [llength $tracks_x] [expr {100.0 * $reserved / [llength $tracks_x]}]]

# Write results
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die_area_um %.3f %.3f" $die_w $die_h]
puts $report [format "core_area_um %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" $utilization]
close $report
save_stage
write_def $stage_dir/$flow(top).def
