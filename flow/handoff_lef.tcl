# Abstract view of the block

source [file join [file dirname [info script]] load.tcl]
read_lef $flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

proc um {value} {
  return [format %.3f [microns $value]]
}

proc rect_text {box} {
  global x0 y0
  set corners [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
  return "RECT [join [lmap value $corners {um $value}]] ;"
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Find reserved M7 bands
# The floorplan blocks them as full-height routing obstructions on M7.
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    error "handoff: M7 obstruction at x [um [$box xMin]] does not span the die"
  }
  lappend bands [list [$box xMin] [$box xMax]]
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] == 0} {
  error "handoff: the database has no reserved M7 bands"
}
set open_width 0
foreach band $bands {
  incr open_width [expr {[lindex $band 1] - [lindex $band 0]}]
}
puts [format "handoff: %d reserved M7 bands, %s um of %s um width open" [llength $bands] \
  [um $open_width] [um [$die dx]]]

proc in_band {xmin xmax} {
  global bands
  foreach band $bands {
    if {$xmin < [lindex $band 1] && $xmax > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}

# Check bands are empty
# The abstract leaves the bands open, so no M7 metal of the block may lie in them.
set faults {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [via_layers $via]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {[lsearch -regexp $layers {^M[89]$}] >= 0} {
      lappend faults "signal net [$net getName] has metal on $layers"
    }
    if {"M7" in $layers && [in_band [$shape xMin] [$shape xMax]]} {
      lappend faults "net [$net getName] has M7 metal in a reserved band at x [um [$shape xMin]]"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [via_layers $via]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"M7" in $layers && [in_band [$box xMin] [$box xMax]]} {
        lappend faults "supply net [$net getName] has M7 metal in a reserved band at x [um [$box xMin]]"
      }
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M7 M8 M9}} {
      lappend faults "cell $name has metal on [[$box getTechLayer] getName]"
      break
    }
  }
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "handoff: [llength $faults] shapes would lie under the abstract's openings"
}
puts "handoff: no block metal in the M7 bands, no signal metal on M8 or M9"

# Collect pins
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] $box
    }
  }
  if {![dict size $shapes]} {
    error "handoff: pin [$bterm getName] has no shape"
  }
  dict set pins [$bterm getName] $shapes
}

# Add supply straps
# The grid's pins are its M9 straps. Its M8 straps, joined to them by vias, are given as
# pin shapes too, so that the top sees which net holds each M8 track.
foreach name {VDD VSS} {
  if {![dict exists $pins $name]} {
    error "handoff: supply pin $name is missing"
  }
  set shapes [dict get $pins $name]
  set seen {}
  foreach box [dict get $shapes M9] {
    dict set seen [rect_text $box] 1
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      if {![dict exists $seen [rect_text $box]]} {
        dict set seen [rect_text $box] 1
        dict lappend shapes [[$box getTechLayer] getName] $box
      }
    }
  }
  if {![dict exists $shapes M8]} {
    error "handoff: supply $name has no M8 strap"
  }
  dict set pins $name $shapes
  puts [format "handoff: %s pin with %d M9 and %d M8 shapes" $name \
    [llength [dict get $shapes M9]] [llength [dict get $shapes M8]]]
}

# Build obstructions
# Every signal layer is blocked over the die, less a spacing around each pin on its own
# layer and, on M7, less the reserved bands.
set obstructions {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set region [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set spacing [$layer getSpacing]
  dict for {name shapes} $pins {
    if {![dict exists $shapes $layer_name]} {
      continue
    }
    foreach box [dict get $shapes $layer_name] {
      set hole [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      set region [odb::subtractSet $region $hole]
    }
  }
  if {$layer_name eq "M7"} {
    foreach band $bands {
      set region [odb::subtractSet $region [odb::newSetFromRect [lindex $band 0] [$die yMin] [lindex $band 1] [$die yMax]]]
    }
  }
  dict set obstructions $layer_name [odb::getRectangles $region]
}

# Write abstract
set path $::env(HANDOFF_DIR)/$flow(top).lef
set file [open $path.part w]
puts $file "# Generated by flow/handoff_lef.tcl from the final layout of $flow(top)"
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "UNITS"
puts $file "  DATABASE MICRONS [$block getDbUnitsPerMicron] ;"
puts $file "END UNITS\n"
puts $file "MACRO $flow(top)"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  FOREIGN $flow(top) 0 0 ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach name [lsort -dictionary [dict keys $pins]] {
  set bterm [$block findBTerm $name]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  puts $file "  PIN $name"
  puts $file "    DIRECTION $direction ;"
  puts $file "    USE [$bterm getSigType] ;"
  puts $file "    PORT"
  dict for {layer boxes} [dict get $pins $name] {
    puts $file "      LAYER $layer ;"
    foreach box $boxes {
      puts $file "        [rect_text $box]"
    }
  }
  puts $file "    END"
  puts $file "  END $name"
}
puts $file "  OBS"
set counts {}
dict for {layer rects} $obstructions {
  puts $file "    LAYER $layer ;"
  foreach rect $rects {
    puts $file "      [rect_text $rect]"
  }
  lappend counts "$layer [llength $rects]"
}
puts $file "  END"
puts $file "END $flow(top)\n"
puts $file "END LIBRARY"
close $file
file rename -force $path.part $path
puts "handoff: wrote $path with [dict size $pins] pins, obstruction rectangles [join $counts {, }]"
