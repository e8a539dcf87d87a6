# Spare cluster removed or out of reach

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set cluster entries_0
if {[info exists ::env(SPARE_CLUSTER)] && $::env(SPARE_CLUSTER) ne {}} {
  set cluster $::env(SPARE_CLUSTER)
}
set members {}
foreach inst [$block getInsts] {
  if {[regexp "^spare_${cluster}_\[a-z\]+_\[0-9\]+\$" [$inst getName]]} {
    lappend members $inst
  }
}
if {![llength $members]} {
  error "spare_removed: no cells of cluster $cluster"
}

# Remove the cluster
# A placement that lost a cluster leaves its registers without spares in reach, and the
# table counts one cluster too few.
if {$::env(SPARE_CASE) eq "removed"} {
  set nets {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $members {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "spare_removed: cluster $cluster removed, [llength $members] cells"
}

# Move a register out of reach
# The register is placed at the die corner farthest from every cluster, 30 um or more
# from the nearest, as a placement that ignores the reach could leave it.
if {$::env(SPARE_CASE) eq "reach"} {
  set core [$block getCoreArea]
  set corners [list [list [$core xMin] [$core yMin]] [list [$core xMax] [$core yMin]] \
    [list [$core xMin] [$core yMax]] [list [$core xMax] [$core yMax]]]
  set best {}
  foreach corner $corners {
    lassign $corner x y
    set nearest {}
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set d [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$nearest eq {} || $d < $nearest} {
        set nearest $d
      }
    }
    if {$best eq {} || $nearest > [lindex $best 0]} {
      set best [list $nearest $x $y]
    }
  }
  lassign $best distance x y
  if {$distance < [dbu 30.0]} {
    error "spare_removed: every core corner lies within 30 um of a cluster"
  }
  set register {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      set register $inst
      break
    }
  }
  $register setPlacementStatus PLACED
  $register setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$register getMaster] getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$register getMaster] getHeight])}]
  puts [format "spare_removed: %s moved to the core corner %.1f um from the nearest cluster" [$register getName] [microns $distance]]
}
write_db $::env(OUT_DB)
