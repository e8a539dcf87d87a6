# Metal-only change patch

source [file join [file dirname [info script]] .. flow load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
source $::env(PLAN)
set revision $::env(REVISION)
set changed [dict create]

proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Index unused spares
# A spare is unused while every signal input sits on its cluster's tie nets and its output
# drives nothing but, for a flop, the next scan input.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+)_(\d+)_([a-z]+)_\d+$} [$inst getName] -> unit cluster kind]} {
    continue
  }
  if {$kind in {tiehi tielo}} {
    continue
  }
  set ties [list spare_${unit}_${cluster}_high spare_${unit}_${cluster}_low]
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ($net eq "NULL" || [$net getName] ni $ties)} {
      set used 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && $kind ne "flop" && [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {$used} {
    error "eco: spare [$inst getName] is already used"
  }
  dict lappend free $unit,$kind $inst
}
puts "eco: [llength [concat {*}[dict values $free]]] unused spares"

# Take the nearest unused spare
proc take_spare {units kind point} {
  global free
  set best {}
  set best_unit {}
  set best_distance 1e9
  foreach unit $units {
    if {![dict exists $free $unit,$kind]} {
      continue
    }
    foreach inst [dict get $free $unit,$kind] {
      set d [distance [center $inst] $point]
      if {$d < $best_distance} {
        set best $inst
        set best_unit $unit
        set best_distance $d
      }
    }
  }
  if {$best eq {}} {
    error "eco: no unused $kind spare in [join $units {, }]"
  }
  dict set free $best_unit,$kind [lsearch -all -inline -not -exact [dict get $free $best_unit,$kind] $best]
  return $best
}

# Connect a pin
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach side [list $old $net] {
    if {$side ne "NULL"} {
      $side setDoNotTouch 0
    }
  }
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  touch $net
}

# Resolve a plan net
# ECO_HIGH and ECO_LOW are the tie nets of the spare's own cluster; an eco_ name that the
# plan has not made yet is created.
set nets [dict create]
proc plan_net {name spare} {
  global block nets
  if {$name in {ECO_HIGH ECO_LOW}} {
    regexp {^(spare_[a-z]+_\d+)_} [$spare getName] -> prefix
    set net [$block findNet ${prefix}_[expr {$name eq "ECO_HIGH" ? "high" : "low"}]]
  } elseif {[dict exists $nets $name]} {
    set net [dict get $nets $name]
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    dict set nets $name $net
  }
  if {$net eq "NULL"} {
    error "eco: no net for $name at [$spare getName]"
  }
  return $net
}

# Find where each gate belongs
# A gate goes to the middle of the cells that drive its inputs and of the pins that the
# plan moves onto its output.
set load_cells [dict create]
foreach move $plan(moves) {
  lassign $move inst_name pin old new
  dict lappend load_cells $new $inst_name
}
set placed [dict create]
proc gate_point {unit pins out near} {
  global block load_cells placed
  set points {}
  foreach {pin name} $pins {
    # the disable bit's nets span the block, so their drivers say nothing of a gate's place
    if {$unit eq "predictor" && $name in {eco_disable eco_disable_n}} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [center [$iterm getInst]]
        }
      }
    } elseif {[dict exists $placed $name]} {
      lappend points [dict get $placed $name]
    }
  }
  if {[dict exists $load_cells $out]} {
    foreach name [dict get $load_cells $out] {
      lappend points [center [find_inst $name]]
    }
  }
  if {$points eq {}} {
    foreach name $near {
      lappend points [center [find_inst $name]]
    }
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Map the gates onto spares
# The gates on the disable term's paths take their spares first, because they sit on the
# arbiters' timing paths, and the copies that serve only the age count come last.
set used {}
set terms {}
set copies {}
foreach gate $plan(gates) {
  if {[string match eco_count_* [lindex $gate 4]]} {
    lappend copies $gate
  } else {
    lappend terms $gate
  }
}
foreach gate [concat $terms $copies] {
  lassign $gate name unit kind pins out near
  set point [gate_point $unit $pins $out $near]
  set spare [take_spare $unit $kind $point]
  dict set placed $out [center $spare]
  foreach {pin net_name} $pins {
    attach [$spare findITerm $pin] [plan_net $net_name $spare]
  }
  set output [$spare findITerm [expr {$kind eq "flop" ? "QN" : "Y"}]]
  if {[$output getNet] ne "NULL"} {
    # A spare flop's QN already drives the next scan input, so that net carries the output.
    dict set nets $out [$output getNet]
    touch [$output getNet]
  } else {
    attach $output [plan_net $out $spare]
  }
  lappend used [list $spare $name $kind $out [format %.1f [distance [center $spare] $point]]]
}

# Move the loads
foreach move $plan(moves) {
  lassign $move inst_name pin old new
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "eco: $inst_name/$pin is on [[$iterm getNet] getName], not $old as planned"
  }
  attach $iterm [dict get $nets $new]
}

# Buffer the long nets
# The disable bit and its complement run from the registers to every bank's arbiter along
# the north edge. Their loads outside the registers move behind a strong buffer placed at
# the driver, so that the spare flop and inverter see short nets and the buffers drive the
# long ones. The complement goes first, because it feeds the lookup grants.
foreach name {eco_disable_n eco_disable} {
  set net [dict get $nets $name]
  set driver {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [center [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && ![string match spare_registers_* [[$iterm getInst] getName]]} {
      lappend far $iterm
    }
  }
  if {$far eq {}} {
    continue
  }
  set spare [take_spare {registers predictor} drive $driver]
  attach [$spare findITerm A] $net
  set far_net [plan_net ${name}_far $spare]
  attach [$spare findITerm Y] $far_net
  foreach iterm $far {
    attach $iterm $far_net
  }
  lappend used [list $spare ${name}_buffer drive ${name}_far [format %.1f [distance [center $spare] $driver]]]
  puts "eco: [llength $far] loads of $name behind [$spare getName]"
}

# Set the metal revision
# Each bit whose value changes moves its load to the partner tie cell beside it.
foreach inst [$block getInsts] {
  if {![regexp {^u_registers\.g_revision\\?\[(\d+)\\?\]\.u_tie} [$inst getName] -> bit]} {
    continue
  }
  set value [string match TIEHI* [[$inst getMaster] getName]]
  set want [expr {($revision >> $bit) & 1}]
  if {$value == $want} {
    continue
  }
  set partner [find_inst spare_revision_${bit}_[expr {$want ? "tiehi" : "tielo"}]]
  set source [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getNet]
    }
  }
  set target NULL
  foreach iterm [$partner getITerms] {
    if {[$iterm isOutputSignal]} {
      set target [$iterm getNet]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block spare_revision_${bit}_net]
        attach $iterm $target
      }
    }
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      attach $iterm $target
    }
  }
  touch $source
  lappend used [list $partner revision_$bit [expr {$want ? "tiehi" : "tielo"}] [$target getName] 0.0]
  puts "eco: revision bit $bit moves from [$inst getName] to [$partner getName]"
}

# Clear the changed wiring
set listed {}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend listed $name
}
set file [open $stage_dir/nets.txt w]
puts $file [join [lsort $listed] \n]
close $file

# List the spares used
# Each line gives the spare's Manhattan distance from its chosen place and from the
# farthest cell that drives one of its inputs or takes its output.
set file [open $stage_dir/spares.txt w]
puts $file "# instance role kind output from_place_um farthest_driver_um farthest_load_um"
foreach entry $used {
  lassign $entry spare role kind out gap
  set here [center $spare]
  set driver 0.0
  set load 0.0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $spare} {
        continue
      }
      set gap_other [distance $here [center [$other getInst]]]
      if {[$iterm isInputSignal] && [$other isOutputSignal] && $gap_other > $driver} {
        set driver $gap_other
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal] && [[$other getMTerm] getName] ne "SI" && $gap_other > $load} {
        set load $gap_other
      }
    }
  }
  puts $file [format "%s %s %s %s %s %.1f %.1f" [$spare getName] $role $kind $out $gap $driver $load]
}
close $file
write_def $stage_dir/$flow(top).def
puts "eco: [llength $used] spares used, [llength $listed] nets changed"
