# Scan stitching by location

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Measure along Hilbert curve
proc hilbert {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# Sort flops by group
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set groups {}
for {set group 0} {$group < $flow(scan_groups)} {incr group} {
  dict set groups $group {}
}
foreach {name inst} $flops {
  set group [scan_group [[$inst findITerm CLK] getNet]]
  if {$group eq {}} {
    error "flow: no scan clock reaches $name"
  }
  dict lappend groups $group $name
}

# Order each group
# A synchronizer's second stage always follows its first, so that no chain ends on a first
# stage and no first stage drives another flop. Odd groups run the curve backwards, so that
# each crossing is short.
set die [$block getDieArea]
set cells 256
set span [expr {max([$die dx], [$die dy])}]
set order {}
for {set group 0} {$group < $flow(scan_groups)} {incr group} {
  set units {}
  set names [dict get $groups $group]
  foreach name $names {
    if {[string match *stage2_q* $name] && [dict exists $flops [string map {stage2_q stage1_q} $name]]} {
      continue
    }
    set unit [list $name]
    if {[string match *stage1_q* $name]} {
      set second [string map {stage1_q stage2_q} $name]
      if {[dict exists $flops $second]} {
        lappend unit $second
      }
    }
    set box [[dict get $flops $name] getBBox]
    set x [expr {min($cells - 1, int(double([$box xCenter] - [$die xMin]) / $span * $cells))}]
    set y [expr {min($cells - 1, int(double([$box yCenter] - [$die yMin]) / $span * $cells))}]
    lappend units [list [hilbert $cells $x $y] $unit]
  }
  set units [lsort -integer -index 0 $units]
  if {$group % 2} {
    set units [lreverse $units]
  }
  foreach unit $units {
    lappend order [list $group [lindex $unit 1]]
  }
  puts "flow: group $group, [llength $names] scan flops"
}

# Cut equal chains
set total [dict size $flops]
set chains {}
set chain {}
set length 0
set index 0
foreach item $order {
  lassign $item group unit
  set target [expr {round(($index + 1) * double($total) / $flow(scan_chains))}]
  foreach name $unit {
    lappend chain [list $group $name]
  }
  incr length [llength $unit]
  if {$length >= $target && $index < $flow(scan_chains) - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain
if {[llength $chains] != $flow(scan_chains)} {
  error "flow: cut [llength $chains] chains, not $flow(scan_chains)"
}

# Stitch chains
# A lockup latch, clocked by the launching group, is placed where a chain enters the next group.
set lockup_master [$db findMaster $flow(lockup_cell)]
set chain_file [open $stage_dir/chains.tcl w]
puts $chain_file "# Scan chains as stitched: groups of the first and last flop, ports, length and lockup latches"
puts $chain_file "set scan_chains {"
set lengths {}
set lockups 0
for {set index 0} {$index < $flow(scan_chains)} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  set previous_group [lindex $chain 0 0]
  set previous_clock {}
  set previous_inst {}
  set chain_lockups {}
  foreach item $chain {
    lassign $item group name
    set inst [dict get $flops $name]
    if {$group != $previous_group} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$previous_group"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_${index}_${previous_group}_q"]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation {*}[$previous_inst getLocation]
      $lockup setPlacementStatus PLACED
      $lockup setDoNotTouch 1
      lappend chain_lockups [$lockup getName]
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "${name}_scan"]
    }
    set previous [$qn getNet]
    set previous_group $group
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_inst $inst
  }
  set tied [$scan_out getNet]
  $scan_out connect $previous
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  lappend lengths [llength $chain]
  puts $chain_file [format "  %d {first_group %d last_group %d scan_in {scan_in\[%d\]} scan_out {scan_out\[%d\]} length %d lockups {%s}}" \
    $index [lindex $chain 0 0] [lindex $chain end 0] $index $index [llength $chain] $chain_lockups]
}
puts $chain_file "}"
close $chain_file

# Report chains
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "flow: %d chains of %d to %d flops (%.2f%% apart), %d lockup latches" $flow(scan_chains) \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockups]
if {($longest - $shortest) > $flow(chain_tolerance) * $longest} {
  error "flow: chain lengths differ by more than [expr {100 * $flow(chain_tolerance)}]%"
}
puts [exec cat $stage_dir/chains.tcl]
global_connect
save_stage
write_verilog -remove_cells [list $flow(tap_cell)] $stage_dir/$flow(top).v

# Write equivalence netlist
# The equivalence check holds scan_en low and compares no scan output.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $flow(tap_cell)] $stage_dir/$flow(top).eq.v
