# Read-back of the abstract and timing models

source $::env(FLOW_CONFIG)
set top $flow(top)
set dir $::env(HANDOFF_DIR)
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL handoff abstract: $text"
}

proc rect_key {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Read netlist ports
# The port declarations come before the first cell of the netlist.
set ports {}
set file [open $dir/$top.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq {}} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[dict size $ports] && ([regexp {^\s*wire\s} $line] || [regexp {^\s*[A-Za-z]\S*\s+\S+\s*\(} $line])} {
    break
  }
}
close $file
if {[dict size $ports] == 0} {
  fail "no port declaration found in $dir/$top.v"
}
puts "handoff check: $top.v has [dict size $ports] port bits"

proc compare_ports {what found} {
  global ports
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name ([dict get $found $name], netlist $direction)"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  foreach {list text} [list $missing "lacks ports" $extra "has pins that are no ports" $turned "turns pins"] {
    if {[llength $list] > 10} {
      fail "$what $text: [join [lrange $list 0 9] {, }] and [expr {[llength $list] - 10}] more"
    } elseif {[llength $list]} {
      fail "$what $text: [join $list {, }]"
    }
  }
  if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
    puts "handoff check: $what pins equal the netlist's ports, directions included"
  }
}

# Read pin plan
# The interface reference gives each port group's edge in its heading.
set plan {}
set side {}
set previous {}
set file [open $::env(PIN_PLAN)]
while {[gets $file line] >= 0} {
  if {[regexp {^(~+|-+)$} $line]} {
    if {![regexp {\((north|south|east|west) edge} $previous -> side]} {
      set side {}
    }
  } elseif {$side ne {}} {
    if {[regexp {^``(\w+?)(\d+)`` to ``(\d+)``\s+(in|out)\s+1\s} $line -> stem first last]} {
      for {set index $first} {$index <= $last} {incr index} {
        dict set plan $stem$index [list $side 1]
      }
    } elseif {[regexp {^``(\w+)``\s+(in|out)\s+(\d+)(?:x(\d+))?\s} $line -> name direction count width]} {
      dict set plan $name [list $side [expr {$count * ($width eq {} ? 1 : $width)}]]
    }
  }
  set previous $line
}
close $file
set planned 0
dict for {name entry} $plan {
  incr planned [lindex $entry 1]
}
if {$planned != [dict size $ports]} {
  fail "the pin plan of $::env(PIN_PLAN) gives $planned port bits, the netlist [dict size $ports]"
} else {
  puts "handoff check: the pin plan gives the edge of all $planned port bits"
}

# Read die and reserved bands
# The final DEF gives the die and the M7 blockages that the abstract must leave open.
set die {}
set blockages {}
set file [open $::env(FINAL_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  }
  if {[regexp {^\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    lappend blockages [list $x1 $y1 $x2 $y2]
  }
  if {[string match "END BLOCKAGES*" $line] || [regexp {^(SPECIALNETS|NETS) } $line]} {
    break
  }
}
close $file
if {$die eq {} || ![info exists def_units]} {
  fail "no die area in $::env(FINAL_DEF)"
  exit 1
}

# Read abstract
read_lef $flow(tech_lef)
read_lef $::env(LEF)
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  fail "$top.lef holds no macro $top"
} else {
  set lef_units [$tech getDbUnitsPerMicron]
  set scale [expr {double($lef_units) / $def_units}]
  lassign [lmap value $die {expr {round($value * $scale)}}] die_x1 die_y1 die_x2 die_y2
  set width [expr {$die_x2 - $die_x1}]
  set height [expr {$die_y2 - $die_y1}]

  # Check outline and class
  if {[$master getType] ne "BLOCK"} {
    fail "$top.lef gives class [$master getType], not BLOCK"
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "$top.lef size [$master getWidth] x [$master getHeight] differs from the die $width x $height"
  } else {
    puts "handoff check: $top.lef is [expr {double($width) / $lef_units}] x [expr {double($height) / $lef_units}] um, as the die"
  }

  # Check pins
  set found {}
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [[$box getTechLayer] getName] [list [$mterm getName] $box]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set found [$mterm getName] [string tolower [$mterm getIoType]]
  }
  compare_ports "$top.lef" $found

  # Check pin edges and layers
  # Each pin must lie on the edge that the pin plan gives, on the flow's layer for that edge.
  set misplaced {}
  set counts {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    if {![dict exists $plan $base]} {
      lappend misplaced "$name (not in the pin plan)"
      continue
    }
    set box [$mterm getBBox]
    set gaps [list west [$box xMin] east [expr {$width - [$box xMax]}] south [$box yMin] north [expr {$height - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set expected [lindex [dict get $plan $base] 0]
    set layer [expr {$expected in {north south} ? $flow(pin_layer_ns) : $flow(pin_layer_ew)}]
    set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {lmap geometry [$mpin getGeometry] {[$geometry getTechLayer] getName}}]]]
    if {$edge ne $expected} {
      lappend misplaced "$name on the $edge edge, planned $expected"
    } elseif {[join $layers] ne $layer} {
      lappend misplaced "$name on [join $layers], not $layer"
    }
    dict incr counts $edge
  }
  if {[llength $misplaced]} {
    fail "$top.lef has [llength $misplaced] pins off the pin plan: [join [lrange $misplaced 0 9] {, }]"
  } else {
    puts "handoff check: $top.lef pins on their planned edges and layers: [join [lmap {edge count} $counts {string cat "$edge $count"}] {, }]"
  }
  foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
      fail "$top.lef has no $type pin $name"
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {![dict exists $layers M9] || ![dict exists $layers M8] || [dict size $layers] != 2} {
      fail "$top.lef gives $name shapes on [dict keys $layers], not on the top supply layer M9 and on M8"
    } else {
      puts "handoff check: $name has [dict get $layers M9] M9 and [dict get $layers M8] M8 shapes"
    }
  }

  # Check obstructions
  # Each signal layer must be covered over the die but for its pins, with their
  # spacing, and on M7 but for the reserved bands.
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
  }
  foreach layer_name [dict keys $obstructions] {
    if {$layer_name ni {M1 M2 M3 M4 M5 M6 M7}} {
      fail "$top.lef has obstructions on $layer_name"
    }
  }
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer_name]} {
      fail "$top.lef has no obstruction on $layer_name"
      continue
    }
    set open [odb::newSetFromRect 0 0 $width $height]
    foreach box [dict get $obstructions $layer_name] {
      set open [odb::subtractSet $open [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set rest $open
    set pin_count 0
    if {[dict exists $shapes $layer_name]} {
      foreach item [dict get $shapes $layer_name] {
        set box [lindex $item 1]
        set rest [odb::subtractSet $rest [odb::newSetFromRect [expr {[$box xMin] - $spacing}] \
          [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]]
        incr pin_count
      }
    }
    set rest [odb::getRectangles $rest]
    if {$layer_name eq "M7"} {
      set expected {}
      foreach rect $blockages {
        lassign [lmap value $rect {expr {round($value * $scale)}}] x1 y1 x2 y2
        lappend expected [list [expr {$x1 - $die_x1}] [expr {$y1 - $die_y1}] [expr {$x2 - $die_x1}] [expr {$y2 - $die_y1}]]
      }
      set got [lsort [lmap rect $rest {rect_key $rect}]]
      if {![llength $expected]} {
        fail "the final DEF has no M7 blockage"
      } elseif {$got ne [lsort $expected]} {
        fail "$top.lef leaves [llength $got] M7 openings, not the [llength $expected] reserved bands of the final DEF"
      } else {
        set open_width 0
        foreach rect $got {
          incr open_width [expr {[lindex $rect 2] - [lindex $rect 0]}]
        }
        puts [format "handoff check: M7 open exactly over the %d reserved bands, %.1f%% of the width" \
          [llength $got] [expr {100.0 * $open_width / $width}]]
      }
    } elseif {[llength $rest]} {
      fail "$top.lef leaves [llength $rest] openings on $layer_name away from its pins, the first at [rect_key [lindex $rest 0]]"
    } else {
      puts "handoff check: $layer_name covered but for $pin_count pins"
    }
  }
}

# Read timing models
foreach lib_path $::env(LIBS) {
  set library [file rootname [file tail $lib_path]]
  if {[catch {read_liberty $lib_path} message]} {
    fail "$library.lib does not read: $message"
    continue
  }
  set cells [get_lib_cells -quiet $library/$top]
  if {[llength $cells] != 1} {
    fail "$library.lib holds no cell $top in a library $library"
    continue
  }
  set found {}
  foreach pin [get_lib_pins $library/$top/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    dict set found [get_name $pin] [get_property $pin direction]
  }
  compare_ports "$library.lib" $found
}

if {$failures} {
  puts "FAIL handoff abstract and models, $failures findings"
  exit 1
}
puts "PASS handoff abstract and models read back"
