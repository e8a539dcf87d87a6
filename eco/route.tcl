# Metal-only change routing

source [file join [file dirname [info script]] .. flow load.tcl]
set started [clock milliseconds]
file delete $::env(OUT_DEF)
read_libraries
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

# Read changed nets
set eco_nets {}
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq {}} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: listed net $name is not in the patched layout"
  }
  if {[dict exists $eco_nets $name]} {
    error "eco: net $name is listed twice"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco: listed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    error "eco: listed net $name still has wiring in the patched layout"
  }
  dict set eco_nets $name $net
}
close $file
if {[dict size $eco_nets] == 0} {
  error "eco: no nets listed in $::env(ECO_NETS)"
}

# Count pins
proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Copy wire shapes to special wires
proc hold_wire {net swire} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
}

# Widen rule segments
# The router reads only the default spacing around special wires, so each segment that a
# net routes under its non-default rule gets an extra box, wider by the rule's extra
# spacing on each side. Tapered segments at pins keep their width, because widened they
# would cover the neighbouring pins. The boxes are removed again after routing.
proc widen_rule_segments {net swire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer NULL
  set rule NULL
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set rule NULL
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension {}
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$last ne {} && $rule ne "NULL"} {
        lassign $last x0 y0 extension0
        set half [expr {[$rule getWidth] / 2}]
        set margin [expr {$half + [$rule getSpacing] - [$layer getSpacing]}]
        if {$extension0 eq {}} {
          set extension0 $half
        }
        if {$extension eq {}} {
          set extension $half
        }
        set start [expr {$margin - $half + $extension0}]
        set end [expr {$margin - $half + $extension}]
        if {$x0 == $x} {
          set low [expr {min($y0, $y)}]
          set high [expr {max($y0, $y)}]
          set box [list [expr {$x - $margin}] [expr {$low - ($y0 < $y ? $start : $end)}] \
                     [expr {$x + $margin}] [expr {$high + ($y0 < $y ? $end : $start)}]]
        } else {
          set low [expr {min($x0, $x)}]
          set high [expr {max($x0, $x)}]
          set box [list [expr {$low - ($x0 < $x ? $start : $end)}] [expr {$y - $margin}] \
                     [expr {$high + ($x0 < $x ? $end : $start)}] [expr {$y + $margin}]]
        }
        lappend boxes [odb::dbSBox_create $swire $layer {*}$box NONE]
      }
      set last [list $x $y $extension]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      # The path goes on from the via on its other layer, under no rule until told.
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      if {[$via getBottomLayer] eq $layer} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set rule NULL
      if {$last ne {}} {
        set last [list {*}[lrange $last 0 1] {}]
      }
    }
  }
  return $boxes
}

# Hold every other net
# Every net that is not listed becomes special, with its wiring as special wires, so that
# the router neither moves nor reroutes it.
set held 0
set held_rule 0
set widened {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[pin_count $net] > 1} {
      error "eco: net [$net getName] has [pin_count $net] pins and no wiring, but is not listed"
    }
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    hold_wire $net $swire
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend widened {*}[widen_rule_segments $net $swire]
      incr held_rule
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires, $held_rule of them under a non-default rule\
  with [llength $widened] widened segments"

# Route changed nets
set_routing_layers -signal $flow(signal_layers)
run_hook session
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Count violations on changed nets
# The router's last check also reports markers between held shapes alone, most of them at
# the widened segments. Only markers that touch a listed net count against the route, and
# the whole layout is checked again below on its exact shapes.
set violations 0
set held_markers 0
set markers_read 0
set file [open $stage_dir/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^violation type: } $line]} {
    incr markers_read
  } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
    set touched 0
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $eco_nets $name]} {
        set touched 1
      }
    }
    if {$touched} {
      incr violations
    } else {
      incr held_markers
    }
  } elseif {![regexp {^\s+bbox = } $line] && [string trim $line] ne {}} {
    error "eco: unexpected line in $stage_dir/route_drc.rpt: $line"
  }
}
close $file
if {$violations + $held_markers != $markers_read} {
  error "eco: $markers_read markers in $stage_dir/route_drc.rpt, but\
    [expr {$violations + $held_markers}] of them name their sources"
}
puts "eco: $violations violations on listed nets after routing,\
  $held_markers markers between held shapes"

# Check the rules on exact shapes
foreach box $widened {
  odb::dbSBox_destroy $box
}
file delete $stage_dir/drc.rpt
if {![run_hook route_check]} {
  error "eco: no check of the routing is set up"
}
set file [open $stage_dir/drc.rpt]
set markers [regexp -all -line {violation type} [read $file]]
close $file
puts "eco: $markers violations in the check of the whole layout without widened segments"

# List metal shapes of a net
# Each shape is a layer name and a box; a via gives one shape on each of its layers.
proc net_shapes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend found [list pin:[$iterm getName] [$layer getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [list pin:[$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    return $found
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set index 0
  while {[$shapes next $shape]} {
    incr index
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend found [list via:$index [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
          [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend found [list wire:$index [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# Count pin groups that the metal joins
# Shapes join where they touch on one layer, and the boxes of one via join through its cut.
# A pin without shapes counts as a group of its own.
proc pin_groups {net} {
  set shapes [net_shapes $net]
  set count [llength $shapes]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  set owner {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $shapes $index] name layer x1 y1 x2 y2
    if {[dict exists $owner $name]} {
      set joined([list [dict get $owner $name] $index]) 1
    } else {
      dict set owner $name $index
    }
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $shapes $other] name2 layer2 u1 v1 u2 v2
      if {$layer eq $layer2 && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        set joined([list $index $other]) 1
      }
    }
  }
  foreach pair [array names joined] {
    lassign $pair first second
    while {$parent($first) != $first} {
      set first $parent($first)
    }
    while {$parent($second) != $second} {
      set second $parent($second)
    }
    set parent($first) $second
  }
  set groups {}
  set pins 0
  dict for {name index} $owner {
    if {[string match pin:* $name]} {
      incr pins
      while {$parent($index) != $index} {
        set index $parent($index)
      }
      dict set groups $index 1
    }
  }
  return [expr {[dict size $groups] + [pin_count $net] - $pins}]
}

# Check changed nets
set routed 0
set single 0
set open 0
set length 0
dict for {name net} $eco_nets {
  if {[pin_count $net] < 2} {
    incr single
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "eco: net $name has no wire after routing"
    incr open
    continue
  }
  set groups [pin_groups $net]
  if {$groups != 1} {
    puts "eco: net $name is open, its pins lie in $groups pieces of metal"
    incr open
    continue
  }
  incr routed
  set length [expr {$length + [[$net getWire] getLength]}]
}
puts [format "eco: %d nets routed and connected, %d with fewer than two pins left without wire" \
  $routed $single]
puts [format "eco: %.2f um of wire added" [microns $length]]
if {$open > 0} {
  error "eco: $open listed nets are not connected"
}
if {$violations > 0 || $markers > 0} {
  error "eco: $violations violations after routing and $markers in the check, listed in\
    $stage_dir/route_drc.rpt and $stage_dir/drc.rpt"
}

# Splice new wiring into the patched layout
write_def $stage_dir/scratch.def
set splice [file join [file dirname [info script]] splice_routes.py]
if {[catch {exec python3 $splice $::env(PATCHED_DEF) $stage_dir/scratch.def $::env(ECO_NETS) \
              $::env(OUT_DEF) 2>@1} output]} {
  puts $output
  error "eco: splicing the new wiring failed"
}
puts $output
puts [format "eco: %.1f s in all" [expr {([clock milliseconds] - $started) / 1000.0}]]
