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
proc sort_groups {} {
  global flow flops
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
  return $groups
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set groups [sort_groups]

# Find core clock nets
# Each group's flops on clk hang on one multiplexer output. The fabric flops of group 3
# hang on another, which carries hclk, and never change group.
set clk_net [[$block findBTerm clk] getNet]
set core_net {}
foreach {name inst} $flops {
  set net [[$inst findITerm CLK] getNet]
  set group [scan_group $net]
  if {[dict exists $core_net $group]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $clk_net} {
        dict set core_net $group $net
      }
    }
  }
}
if {[dict size $core_net] != $flow(scan_groups)} {
  error "flow: found the clk multiplexer of [dict size $core_net] groups, not $flow(scan_groups)"
}

# Freeze flops that reach the banks
# Flops whose output reaches a bank's address, write enable or write data through
# gates keep the group the RTL gave them, so the lookup and training datapath stays in group 0.
set frozen {}
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flow(macro)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [regexp {^(addr_in|we_in|wd_in)} [[$iterm getMTerm] getName]]} {
      lappend queue [$iterm getNet]
    }
  }
}
set visited {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      dict set frozen [$inst getName] 1
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend queue [$input getNet]
      }
    }
  }
}

# Freeze flops that drive outputs
# Shift timing counts each output port from the group that holds its unit, so a flop whose
# output reaches a port through gates keeps its group too.
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && ![string match scan_out* [$bterm getName]]} {
    lappend queue [$bterm getNet]
  }
}
set visited {}
set output_flops 0
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {![dict exists $frozen [$inst getName]]} {
        dict set frozen [$inst getName] 1
        incr output_flops
      }
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "flow: $output_flops more flops reach output ports"

# Freeze flops fed by input ports
# Shift timing also counts each input port from the group of its unit, so every flop whose
# D input a port reaches through gates alone, such as the D0, T0, L0 and load tag
# registers, keeps its group as well.
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" &&
      ![regexp {^(clk|hclk|scan_clk[0-9]+|scan_en|scan_in.*)$} [$bterm getName]]} {
    lappend queue [$bterm getNet]
  }
}
set visited {}
set input_flops 0
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $frozen [$inst getName]]} {
        dict set frozen [$inst getName] 1
        incr input_flops
      }
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![[$output getNet] isSpecial]} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "flow: $input_flops more flops are fed by input ports"

set frozen_text {}
for {set group 0} {$group < $flow(scan_groups)} {incr group} {
  set count 0
  foreach name [dict get $groups $group] {
    if {[dict exists $frozen $name]} {
      incr count
    }
  }
  lappend frozen_text "$count in group $group"
}
puts "flow: [dict size $frozen] flops keep their group ([join $frozen_text {, }])"

# Bin flops by location
proc bin_key {inst} {
  set box [$inst getBBox]
  return [list [expr {int([microns [$box xCenter]] / 10.0)}] [expr {int([microns [$box yCenter]] / 10.0)}]]
}

proc nearest {inst bins} {
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  lassign [bin_key $inst] bx by
  set best {}
  for {set ring 0} {$ring < 64} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins "$i $j"]} {
          continue
        }
        foreach point [dict get $bins "$i $j"] {
          set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
          if {$best eq {} || $distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best ne {} && $best < [dbu [expr {10.0 * $ring}]]} {
      break
    }
  }
  return $best
}

# Test whether a flop may move
# Spare flops move like any other flop on a group's clk net, so the balance can take them
# from the group that holds the port-tied flops.
proc movable {inst group} {
  global frozen core_net
  return [expr {![dict exists $frozen [$inst getName]] && ![string match *stage?_q* [$inst getName]] &&
    [[$inst findITerm CLK] getNet] eq [dict get $core_net $group]}]
}

# Collect clock gate units
# A clock gate moves with all its flops or not at all, so a gate on a group's clk net
# whose flops are all free to move is one unit of the balancing.
set units {}
set unit_of {}
foreach inst [$block getInsts] {
  if {![clock_gate $inst]} {
    continue
  }
  set members {}
  set free 1
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match SDF* [[$load getMaster] getName]]} {
      continue
    }
    lappend members [$load getName]
    if {[dict exists $frozen [$load getName]] || [string match *stage?_q* [$load getName]]} {
      set free 0
    }
  }
  set group [scan_group [[$inst findITerm CLK] getNet]]
  if {![llength $members] || !$free || [[$inst findITerm CLK] getNet] ne [dict get $core_net $group]} {
    continue
  }
  dict set units [$inst getName] $members
  foreach name $members {
    dict set unit_of $name [$inst getName]
  }
}
puts "flow: [dict size $units] clock gates free to move, with [dict size $unit_of] flops"

# Test whether a flop may move alone or with its gate
proc shareable {inst group} {
  global unit_of
  return [expr {[movable $inst $group] || [dict exists $unit_of [$inst getName]]}]
}

# Share flops among groups
# A group that keeps more flops than an equal share stays at that count, and the other
# groups share the rest equally.
set total [dict size $flops]
set sharing {}
set kept {}
for {set group 0} {$group < $flow(scan_groups)} {incr group} {
  set count 0
  foreach name [dict get $groups $group] {
    if {![shareable [dict get $flops $name] $group]} {
      incr count
    }
  }
  dict set kept $group $count
  lappend sharing $group
}
set shares {}
set left $total
set fixed 1
while {$fixed} {
  set fixed 0
  foreach group $sharing {
    if {[dict get $kept $group] > double($left) / [llength $sharing]} {
      dict set shares $group [dict get $kept $group]
      incr left -[dict get $kept $group]
      set sharing [lsearch -all -inline -not -exact $sharing $group]
      set fixed 1
      break
    }
  }
}
set index 0
foreach group $sharing {
  dict set shares $group [expr {round(($index + 1) * double($left) / [llength $sharing]) - round($index * double($left) / [llength $sharing])}]
  incr index
}

# Balance the groups
# The flow across each boundary in edge order is what the groups on its left hold over
# their share. Flops for it are taken from the giving group's own flops on clk and its free
# clock gates, those nearest the receiving group's flops first, and moved onto the receiving
# group's clock. Gates go first, each nearest first, and single flops make up the rest.
set surplus 0
set moves {}
for {set group 0} {$group < $flow(scan_groups) - 1} {incr group} {
  set share [dict get $shares $group]
  incr surplus [expr {[llength [dict get $groups $group]] - $share}]
  if {$surplus > 0} {
    lappend moves [list $group [expr {$group + 1}] $surplus]
  } elseif {$surplus < 0} {
    lappend moves [list [expr {$group + 1}] $group [expr {-$surplus}]]
  }
}
set chosen {}
foreach move $moves {
  lassign $move from to count
  set bins {}
  foreach name [dict get $groups $to] {
    set inst [dict get $flops $name]
    set box [$inst getBBox]
    dict lappend bins [bin_key $inst] [list [$box xCenter] [$box yCenter]]
  }
  set candidates {}
  foreach name [dict get $groups $from] {
    set inst [dict get $flops $name]
    if {[dict exists $chosen $name] || ![movable $inst $from]} {
      continue
    }
    lappend candidates [list [nearest $inst $bins] $name 1]
  }
  dict for {gate members} $units {
    set inst [$block findInst $gate]
    if {[dict exists $chosen $gate] || [scan_group [[$inst findITerm CLK] getNet]] ne $from} {
      continue
    }
    lappend candidates [list [nearest $inst $bins] $gate [llength $members]]
  }
  set target [dict get $core_net $to]
  set left $count
  foreach candidate [lsort -integer -decreasing -index 2 [lsort -real -index 0 $candidates]] {
    lassign $candidate distance name size
    if {$size > $left} {
      continue
    }
    if {[dict exists $units $name]} {
      set clock_pin [[$block findInst $name] findITerm CLK]
    } else {
      set clock_pin [[dict get $flops $name] findITerm CLK]
    }
    $clock_pin disconnect
    $clock_pin connect $target
    dict set chosen $name 1
    incr left -$size
    if {$left == 0} {
      break
    }
  }
  if {$left > 0} {
    error "flow: group $from has too few flops free to move, $left of $count left"
  }
  unset -nocomplain ::group_of_net
  puts "flow: $count flops moved from group $from to group $to"
}
set groups [sort_groups]
set sizes [lmap group [dict keys $groups] {llength [dict get $groups $group]}]
set largest [tcl::mathfunc::max {*}$sizes]
set smallest [tcl::mathfunc::min {*}$sizes]
puts [format "flow: groups of %s flops (%.2f%% apart)" [join $sizes { / }] [expr {100.0 * ($largest - $smallest) / $largest}]]
if {$largest - $smallest > $flow(group_tolerance) * $largest} {
  error "flow: group sizes differ by more than [expr {100 * $flow(group_tolerance)}]%"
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
