# Read-back of the abstract and timing models

source $::env(FLOW_CONFIG)
set top $flow(top)
set dir $::env(HANDOFF_DIR)
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "handoff check FAIL: $text"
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
read_lef $dir/$top.lef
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
      fail "$top.lef gives $name shapes on [dict keys $layers], not on M9 and M8"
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
foreach suffix {ss ff} {
  set lib_path $dir/${top}_$suffix.lib
  if {[catch {read_liberty $lib_path} message]} {
    fail "${top}_$suffix.lib does not read: $message"
    continue
  }
  set cells [get_lib_cells -quiet ${top}_$suffix/$top]
  if {[llength $cells] != 1} {
    fail "${top}_$suffix.lib holds no cell $top"
    continue
  }
  set found {}
  foreach pin [get_lib_pins ${top}_$suffix/$top/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    dict set found [get_name $pin] [get_property $pin direction]
  }
  compare_ports "${top}_$suffix.lib" $found
}

if {$failures} {
  puts "handoff check: $failures failures"
  exit 1
}
puts "handoff check: abstract and timing models read back"
