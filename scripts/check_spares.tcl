# Spare cell check

source [file join [file dirname [info script]] .. flow load.tcl]

proc stop {reason} {
  puts "FAIL check_spares: $reason"
  exit 1
}

set faults {}
proc fault {reason} {
  global faults
  lappend faults $reason
  if {[llength $faults] <= 20} {
    puts "spares: fault: $reason"
  }
}

foreach name {IN_DB SPEC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name names no file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}

# Read the specification section
set file [open $::env(SPEC)]
set lines [split [read $file] \n]
close $file
set first -1
set last [llength $lines]
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  set title [lindex $lines $index]
  set under [lindex $lines [expr {$index + 1}]]
  if {[regexp {^\S} $title] && [regexp {^-+$} $under] && [string length $under] >= [string length $title]} {
    if {$first >= 0} {
      set last $index
      break
    }
    if {$title eq "Spare cells"} {
      set first [expr {$index + 2}]
    }
  }
}
if {$first < 0} {
  stop "no section Spare cells in $::env(SPEC)"
}
set section [lrange $lines $first [expr {$last - 1}]]
puts "spares: section Spare cells of $::env(SPEC), lines [expr {$first + 1}] to $last"

# Split simple tables
# Columns start where the border's runs of = start. A row with an empty first column
# continues the row above it.
proc border {line} {
  return [regexp {^=+( +=+)+ *$} $line]
}

proc split_row {line starts} {
  set cells {}
  foreach start $starts next [lrange $starts 1 end] {
    set end [expr {$next eq {} ? [string length $line] : $next - 1}]
    lappend cells [string trim [string range $line $start $end]]
  }
  return $cells
}

proc simple_tables {lines} {
  set tables {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index
    if {![border $line]} {
      continue
    }
    set starts [lmap run [regexp -all -inline -indices {=+} $line] {lindex $run 0}]
    set borders 1
    set rows {}
    set header {}
    while {$index < [llength $lines] && $borders < 3} {
      set text [lindex $lines $index]
      incr index
      if {[border $text]} {
        incr borders
        if {$borders == 2} {
          set header [lindex $rows 0]
          set rows {}
        }
        continue
      }
      if {[string trim $text] eq {}} {
        continue
      }
      set cells [split_row $text $starts]
      if {[lindex $cells 0] eq {} && [llength $rows]} {
        set above [lindex $rows end]
        set column 0
        foreach cell $cells {
          if {$cell ne {}} {
            lset above $column [string trim "[lindex $above $column] $cell"]
          }
          incr column
        }
        lset rows end $above
      } else {
        lappend rows $cells
      }
    }
    if {$borders == 3} {
      lappend tables [list $header $rows]
    }
  }
  return $tables
}

# Find a table by its column names
# Returns the rows with the named columns alone, in the order given.
proc find_table {tables names} {
  foreach table $tables {
    lassign $table header rows
    set columns {}
    foreach name $names {
      set column [lsearch -glob $header "$name*"]
      if {$column < 0} {
        break
      }
      lappend columns $column
    }
    if {[llength $columns] == [llength $names]} {
      return [lmap row $rows {lmap column $columns {lindex $row $column}}]
    }
  }
  return {}
}

set tables [simple_tables $section]

# Read the cluster table
set cluster_rows [find_table $tables {Kind Cell Count}]
if {![llength $cluster_rows]} {
  stop "no cluster table with columns Kind, Cell and Count in section Spare cells"
}
set cluster_count [dict create]
set cluster_cell [dict create]
foreach row $cluster_rows {
  lassign $row kind cell count
  if {![regexp {^[a-z]+$} $kind] || ![regexp {^\S+$} $cell] || ![string is integer -strict $count] || $count < 1} {
    stop "cluster table row '[join $row { | }]' is not a kind, a cell and a count"
  }
  dict set cluster_count $kind $count
  dict set cluster_cell $kind $cell
}
set per_cluster [tcl::mathop::+ {*}[dict values $cluster_count]]
puts "spares: cluster table, [dict size $cluster_count] kinds, $per_cluster cells a cluster"

# Read the unit table
set unit_rows [find_table $tables {Unit Modules Logic {First count} Clusters}]
if {![llength $unit_rows]} {
  stop "no unit table with columns Unit, Modules, Logic, First count and Clusters in section Spare cells"
}
set unit_clusters [dict create]
set stated_total {}
foreach row $unit_rows {
  set unit [lindex $row 0]
  set count [string map {, {}} [lindex $row 4]]
  if {![string is integer -strict $count] || $count < 1 || ![regexp {^[a-z]+$} $unit]} {
    stop "unit table row '[join $row { | }]' is not a unit and a cluster count"
  }
  if {$unit eq "total"} {
    set stated_total $count
  } else {
    dict set unit_clusters $unit $count
  }
}
set total_clusters [tcl::mathop::+ {*}[dict values $unit_clusters]]
if {$stated_total ne {} && $stated_total != $total_clusters} {
  stop "the unit table's clusters add up to $total_clusters and its total row says $stated_total"
}
puts "spares: unit table, [dict size $unit_clusters] units, $total_clusters clusters"

# Read the ID register value
# SPARES_REVISION gives the revision of a metal-only change in place of the section's.
set changed_revision [expr {[info exists ::env(SPARES_REVISION)] && $::env(SPARES_REVISION) ne {}}]
if {$changed_revision} {
  set revision $::env(SPARES_REVISION)
  if {![string is integer -strict $revision] || $revision < 0 || $revision > 15} {
    stop "SPARES_REVISION is '$revision', not a revision field from 0 to 15"
  }
  set revision [expr {$revision}]
  puts "spares: revision field $revision from SPARES_REVISION"
} else {
  if {![regexp {ID register\s+(?:\w+\s+)?reads\s+(0x[0-9A-Fa-f]+)} [join $section " "] -> id_value]} {
    stop "no value of the ID register in section Spare cells"
  }
  set revision [expr {$id_value & 0xF}]
  puts "spares: ID register $id_value, revision field $revision"
}

# Read the used spares
# A metal-only change lists the spares that it connected, one a line with the instance
# first. Blank lines and lines that start with # are skipped.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne {}} {
  if {![file isfile $::env(SPARES_USED)]} {
    stop "SPARES_USED names no file ($::env(SPARES_USED))"
  }
  set file [open $::env(SPARES_USED)]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set line [string trim $line]
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex [regexp -inline {^\S+} $line] 0]
    if {![string match spare_* $name]} {
      stop "line $number of $::env(SPARES_USED) does not start with a spare cell's name: $line"
    }
    dict set used $name $number
  }
  close $file
  if {![dict size $used]} {
    stop "$::env(SPARES_USED) lists no spare cell"
  }
  puts "spares: [dict size $used] used spares listed in $::env(SPARES_USED)"
}

# Read the layout
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
puts "spares: layout $::env(IN_DB)"

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the input net of a buffer or inverter
# Returns nothing for any other cell.
proc through_net {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return {}
  }
  set inputs [signal_inputs $inst]
  if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
    return {}
  }
  return [[lindex $inputs 0] getNet]
}

# Find the input port at the root of a net
proc root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [drivers $net]
    if {[llength $driver] != 1} {
      return {}
    }
    set net [through_net [[lindex $driver 0] getInst]]
    if {$net eq {}} {
      return {}
    }
  }
  return {}
}

# Collect spare cells
set clusters [dict create]
set partners [dict create]
set by_kind [dict create]
set by_unit [dict create]
set revision_ties [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_registers\.g_revision\\?\[(\d+)\\?\]\.u_tie\.g_(high|low)\.u_cell$} $name -> bit branch]} {
    dict set revision_ties $bit [list $inst $branch]
  }
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^spare_revision_(\d+)_(tiehi|tielo)$} $name -> bit kind]} {
    dict set partners $bit $inst
    continue
  }
  if {![regexp {^spare_([a-z]+)_(\d+)_([a-z]+)_(\d+)$} $name -> unit number kind copy]} {
    fault "$name is not named spare_UNIT_N_KIND_M"
    continue
  }
  dict lappend clusters "${unit}_$number" $inst
  dict incr by_kind $kind
  dict incr by_unit $unit
}
if {![dict size $clusters]} {
  stop "no spare cells in $::env(IN_DB)"
}
foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL"} {
    fault "used spare $name of line [dict get $used $name] of $::env(SPARES_USED) is not in the layout"
  }
}

# Count by unit
set found_clusters [dict create]
foreach key [dict keys $clusters] {
  regexp {^(.*)_(\d+)$} $key -> unit number
  dict lappend found_clusters $unit $number
}
dict for {unit count} $unit_clusters {
  set numbers [expr {[dict exists $found_clusters $unit] ? [lsort -integer [dict get $found_clusters $unit]] : {}}]
  set cells [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0}]
  puts [format "spares: unit %-9s %3d clusters of %4d cells, %3d specified" $unit [llength $numbers] $cells $count]
  if {[llength $numbers] != $count || $cells != $count * $per_cluster} {
    fault "unit $unit has [llength $numbers] clusters and $cells spare cells, the specification gives $count clusters of $per_cluster cells"
  } elseif {[lindex $numbers end] != $count - 1} {
    fault "unit $unit numbers its clusters [join $numbers {, }], not 0 to [expr {$count - 1}]"
  }
}
dict for {unit numbers} $found_clusters {
  if {![dict exists $unit_clusters $unit]} {
    fault "[llength $numbers] spare clusters of unit $unit, which the unit table does not list"
  }
}

# Count by kind
dict for {kind count} $cluster_count {
  set found [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
  set wanted [expr {$count * $total_clusters}]
  puts [format "spares: kind %-6s %-20s %4d found, %4d specified" $kind [dict get $cluster_cell $kind] $found $wanted]
  if {$found != $wanted} {
    fault "$found spare cells of kind $kind, the specification gives $wanted ($count in each of $total_clusters clusters)"
  }
}
dict for {kind count} $by_kind {
  if {![dict exists $cluster_count $kind]} {
    fault "$count spare cells of kind $kind, which the cluster table does not list"
  }
}

# Check each cluster's cells
# The row length of one cluster bounds its tie nets, since the flow places a cluster
# as one run of cells over two rows.
set row_length 0.0
dict for {kind cell} $cluster_cell {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    stop "cell $cell of the cluster table is not in the libraries"
  }
  set row_length [expr {$row_length + [dict get $cluster_count $kind] * [microns [$master getWidth]]}]
}
set tie_reach {0.0 none}
set tie_nets 0
set gates 0
set sound_gates 0
set used_gates 0
set flops {}
dict for {key insts} $clusters {
  set kinds [dict create]
  foreach inst $insts {
    regexp {_([a-z]+)_\d+$} [$inst getName] -> kind
    dict incr kinds $kind
    if {[dict exists $cluster_cell $kind] && [[$inst getMaster] getName] ne [dict get $cluster_cell $kind]} {
      fault "[$inst getName] is a [[$inst getMaster] getName], the cluster table gives [dict get $cluster_cell $kind]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fault "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
  }
  dict for {kind count} $cluster_count {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
      fault "cluster $key has [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] cells of kind $kind, not $count"
    }
  }

  # Check tie nets
  set ties [dict create]
  foreach value {high low} kind {tiehi tielo} {
    set tie [$block findInst spare_${key}_${kind}_0]
    set net [$block findNet spare_${key}_$value]
    if {$tie eq "NULL" || $net eq "NULL"} {
      fault "cluster $key has no $kind cell spare_${key}_${kind}_0 or no net spare_${key}_$value"
      continue
    }
    if {![$tie isDoNotTouch]} {
      fault "[$tie getName] is not dont_touch"
    }
    set driver [drivers $net]
    if {[llength $driver] != 1 || [[lindex $driver 0] getInst] ne $tie || [llength [$net getBTerms]]} {
      fault "net [$net getName] is not driven by [$tie getName] alone"
    }
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      if {![string match spare_${key}_* [$load getName]]} {
        if {![dict exists $used [$tie getName]]} {
          fault "tie net [$net getName] reaches [pin_name $iterm] outside its cluster"
        }
        continue
      }
      set reach [distance [center $tie] [center $load]]
      if {$reach > [lindex $tie_reach 0]} {
        set tie_reach [list $reach [$net getName]]
      }
    }
    dict set ties $value $net
    incr tie_nets
  }

  # Check gates
  # Flops are set aside for the clock and chain trace below.
  foreach inst $insts {
    regexp {_([a-z]+)_\d+$} [$inst getName] -> kind
    if {$kind in {tiehi tielo}} {
      continue
    }
    if {$kind eq "flop"} {
      lappend flops [list $inst $key]
      continue
    }
    incr gates
    set before [llength $faults]
    if {![$inst isDoNotTouch]} {
      fault "[$inst getName] is not dont_touch"
    }

    # Check a used gate
    # Its inputs and loads are the change's, but it must drive something.
    if {[dict exists $used [$inst getName]]} {
      incr used_gates
      set driven 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          incr driven [expr {[llength [loads [$iterm getNet]]] + [llength [[$iterm getNet] getBTerms]]}]
        }
      }
      if {!$driven} {
        fault "[$inst getName] is listed as used but drives nothing"
      }
      continue
    }
    set value [expr {$kind in {nand ao aoi} ? "high" : "low"}]
    foreach iterm [signal_inputs $inst] {
      set net [$iterm getNet]
      if {![dict exists $ties $value] || $net ne [dict get $ties $value]} {
        fault "[pin_name $iterm] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not spare_${key}_$value"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$others} {
        set first [lindex [concat [lmap load [loads $net] {pin_name $load}] [lmap port [$net getBTerms] {$port getName}]] 0]
        fault "[pin_name $iterm] drives net [$net getName] with $others [expr {$others == 1 ? "load" : "loads"}], first $first"
      }
    }
    if {[llength $faults] == $before} {
      incr sound_gates
    }
  }
}
if {[dict size $used]} {
  puts "spares: [dict size $clusters] clusters, $sound_gates of [expr {$gates - $used_gates}] unused gates tied in their own cluster and unloaded, $used_gates used"
} else {
  puts "spares: [dict size $clusters] clusters, $sound_gates of $gates gates tied in their own cluster and unloaded"
}
puts [format "spares: %d tie nets, farthest load %.2f um from its tie cell on %s, a cluster's row is %.2f um" \
  $tie_nets {*}$tie_reach $row_length]
if {[lindex $tie_reach 0] > $row_length} {
  fault [format "tie net %s reaches %.2f um from its tie cell, longer than a cluster's row of %.2f um" \
    [lindex $tie_reach 1] [lindex $tie_reach 0] $row_length]
}

# Trace a clock net up to its multiplexer
# Returns the scan group and the functional clock port, or a fault. The multiplexer is
# the first cell on the way with more than one input, and its inputs must reach a scan
# clock port and a functional clock port.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list fault "reaches port [$bterm getName] without a clock multiplexer"]
      }
    }
    set driver [drivers $net]
    if {[llength $driver] != 1} {
      return [list fault "reaches net [$net getName] with [llength $driver] drivers"]
    }
    set inst [[lindex $driver 0] getInst]
    if {[clock_gate $inst]} {
      return [list fault "lies behind clock gate [$inst getName]"]
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return [list fault "is driven by [$inst getName] ([$master getName])"]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      if {$net eq "NULL"} {
        return [list fault "reaches [$inst getName] with its input open"]
      }
      continue
    }
    set ports [lsort -unique [lmap iterm $inputs {expr {[$iterm getNet] eq "NULL" ? {} : [root_port [$iterm getNet]]}}]]
    set scan [lsearch -inline -regexp $ports {^scan_clk[0-9]+$}]
    set functional [lsearch -inline -regexp $ports {^(clk|hclk)$}]
    if {$scan eq {} || $functional eq {}} {
      return [list fault "passes [$inst getName] ([$master getName]), whose inputs do not reach both a scan clock and a functional clock"]
    }
    return [list [string range $scan 8 end] $functional]
  }
  return [list fault "is no tree within 64 cells"]
}

# Follow a scan output to the next scan element
# Buffers and inverters are passed. Returns the scan elements reached and all other loads.
proc scan_loads {net} {
  global flow
  set elements {}
  set others {}
  set queue [list $net]
  set seen 0
  while {[llength $queue] && [incr seen] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend elements [$bterm getName]
      } else {
        lappend others [$bterm getName]
      }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && $master eq $flow(lockup_cell))} {
        lappend elements [pin_name $iterm]
      } elseif {[through_net $inst] ne {}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend others [pin_name $iterm]
      }
    }
  }
  return [list $elements $others]
}

# Check spare flops
set groups [dict create]
set sound_flops 0
set used_flops 0
foreach item $flops {
  lassign $item inst key
  set name [$inst getName]
  set before [llength $faults]
  set in_use [dict exists $used $name]
  set data [[$inst findITerm D] getNet]
  if {$in_use} {
    incr used_flops
  } elseif {$data eq "NULL" || [$data getName] ne "spare_${key}_low"} {
    fault "$name has D on [expr {$data eq "NULL" ? "no net" : [$data getName]}], not spare_${key}_low"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    fault "$name has no clock"
  } else {
    lassign [clock_source $clock] group source
    if {$group eq "fault"} {
      fault "$name clock $source"
    } elseif {$source ne "clk"} {
      fault "$name is clocked from the $source tree, not a group tree"
    } else {
      dict incr groups $group
    }
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [root_port $enable] ne "scan_en"} {
    fault "$name has SE off scan_en"
  }
  set scan_in [[$inst findITerm SI] getNet]
  if {$scan_in eq "NULL" || (![llength [drivers $scan_in]] && ![llength [$scan_in getBTerms]])} {
    fault "$name has SI undriven"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    fault "$name has QN open, so it is on no chain"
  } else {
    lassign [scan_loads $output] elements others
    if {[llength $elements] != 1} {
      fault "$name reaches [llength $elements] scan elements from QN, not one"
    }
    if {$in_use && ![llength $others]} {
      fault "$name is listed as used but drives nothing besides its chain"
    } elseif {!$in_use && [llength $others]} {
      fault "$name drives [lindex $others 0] besides its chain"
    }
  }
  if {[llength $faults] == $before} {
    incr sound_flops
  }
}
set group_text [lmap group [lsort [dict keys $groups]] {format "%d in group %s" [dict get $groups $group] $group}]
if {[dict size $used]} {
  puts "spares: $sound_flops of [llength $flops] flops sound, $used_flops of them used, ungated on a group tree and on a chain ([join $group_text {, }])"
} else {
  puts "spares: $sound_flops of [llength $flops] flops tied, ungated on a group tree and on a chain ([join $group_text {, }])"
}

# Check revision bits
# Each bit must reach its own bit of the register read data through the read logic.
proc check_read_bit {tie bit} {
  set net {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq {} || $net eq "NULL" || ![llength [loads $net]] || [llength [drivers $net]] != 1} {
    fault "revision bit $bit tie cell [$tie getName] drives no read logic alone"
    return
  }
  set queue [list $net]
  set seen [dict create]
  set reached {}
  while {[llength $queue] && [dict size $seen] < 200} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $current] {
      set load [$iterm getInst]
      if {[dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      if {[[$load getMaster] isSequential]} {
        lappend reached [string map {\\ {}} [$load getName]]
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set read_bit 0
  foreach name $reached {
    if {[string first "u_registers.hs_rdata_q\[$bit\]" $name] == 0} {
      set read_bit 1
    }
  }
  if {!$read_bit} {
    fault "revision bit $bit tie cell [$tie getName] does not reach u_registers.hs_rdata_q\[$bit\]"
  }
}

proc check_kept {cell} {
  if {![$cell isDoNotTouch]} {
    fault "[$cell getName] is not dont_touch"
  }
  if {[$cell getPlacementStatus] ne "FIRM"} {
    fault "[$cell getName] is [$cell getPlacementStatus], not FIRM"
  }
}

proc check_unloaded {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} {
      fault "[$cell getName] drives [pin_name [lindex [loads [$iterm getNet]] 0]]"
    }
  }
}

set pairs 0
set moved 0
for {set bit 0} {$bit < 4} {incr bit} {
  set value [expr {($revision >> $bit) & 1}]
  set branch [expr {$value ? "high" : "low"}]
  if {![dict exists $revision_ties $bit]} {
    fault "revision bit $bit has no tie cell u_registers.g_revision\[$bit\].u_tie"
    continue
  }
  lassign [dict get $revision_ties $bit] tie found
  set master [[$tie getMaster] getName]

  # Check a bit moved to its partner
  # A metal-only change flips a bit by moving its load to the partner, which then holds
  # the bit's value, and the bit's own tie cell drives nothing.
  set same [expr {$value ? "tiehi" : "tielo"}]
  if {$changed_revision && $found ne $branch && [dict exists $partners $bit] &&
      [[dict get $partners $bit] getName] eq "spare_revision_${bit}_$same"} {
    set partner [dict get $partners $bit]
    set partner_master [[$partner getMaster] getName]
    if {![string match [expr {$value ? "TIEHI*" : "TIELO*"}] $partner_master]} {
      fault "revision bit $bit sits on [$partner getName], a $partner_master, and the ID register gives $value"
    }
    check_kept $partner
    check_kept $tie
    check_read_bit $partner $bit
    check_unloaded $tie
    set gap [distance [center $tie] [center $partner]]
    if {$gap > 2.0} {
      fault [format "%s lies %.2f um from its revision tie cell, more than 2 um" [$partner getName] $gap]
    }
    puts [format "spares: revision bit %d tied %s by partner %s (%s), beside its own tie cell (%s) %.2f um away" \
      $bit $branch [$partner getName] $partner_master $master $gap]
    incr pairs
    incr moved
    continue
  }

  if {$found ne $branch || ![string match [expr {$value ? "TIEHI*" : "TIELO*"}] $master]} {
    fault "revision bit $bit is tied $found by a $master, the ID register gives $value"
  }
  check_kept $tie
  check_read_bit $tie $bit

  # Check the partner
  # A partner must stand within 2 um of its tie cell, beside it in the same or the next row.
  set other [expr {$value ? "tielo" : "tiehi"}]
  if {![dict exists $partners $bit] || [[dict get $partners $bit] getName] ne "spare_revision_${bit}_$other"} {
    fault "revision bit $bit has no partner spare_revision_${bit}_$other"
    continue
  }
  set partner [dict get $partners $bit]
  set gap [distance [center $tie] [center $partner]]
  if {![string match [expr {$value ? "TIELO*" : "TIEHI*"}] [[$partner getMaster] getName]]} {
    fault "[$partner getName] is a [[$partner getMaster] getName]"
  }
  if {$gap > 2.0} {
    fault [format "%s lies %.2f um from its revision tie cell, more than 2 um" [$partner getName] $gap]
  }
  check_kept $partner
  check_unloaded $partner
  puts [format "spares: revision bit %d tied %s by %s, partner %s %.2f um away" $bit $branch $master [$partner getName] $gap]
  incr pairs
}

# Measure reach
# Every register, spare flops and lockup latches aside, is measured to the centre of
# the nearest cluster, Manhattan distance.
set centres {}
dict for {key insts} $clusters {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $key]
}
set worst {-1 {} {}}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master isBlock] || [clock_gate $inst] || [string match spare_* $name] ||
      [$master getName] eq $flow(lockup_cell)} {
    continue
  }
  incr registers
  set point [center $inst]
  set best {1e9 {}}
  foreach centre $centres {
    set d [distance $point $centre]
    if {$d < [lindex $best 0]} {
      set best [list $d [lindex $centre 2]]
    }
  }
  if {[lindex $best 0] > [lindex $worst 0]} {
    set worst [list [lindex $best 0] $name [lindex $best 1]]
  }
}
if {!$registers} {
  stop "no registers in $::env(IN_DB)"
}
lassign $worst farthest register nearest
puts [format "spares: %d registers, farthest %s %.1f um from cluster %s, the reach is %.1f um" \
  $registers [string map {\\ {}} $register] $farthest $nearest $flow(spare_reach)]
if {$farthest > $flow(spare_reach)} {
  fault [format "register %s lies %.1f um from the nearest cluster (%s), beyond the reach of %.1f um" \
    [string map {\\ {}} $register] $farthest $nearest $flow(spare_reach)]
}

# Report the verdict
if {[llength $faults]} {
  if {[llength $faults] > 20} {
    puts "spares: [expr {[llength $faults] - 20}] more faults"
  }
  puts "FAIL check_spares: [lindex $faults 0][expr {[llength $faults] > 1 ? ", [llength $faults] faults in all" : ""}]"
  exit 1
}
set change_text {}
if {[dict size $used] || $moved} {
  set change_text [format ", %d used spares (%d gates, %d flops), %d revision bits on their partners" \
    [dict size $used] $used_gates $used_flops $moved]
}
puts [format "PASS check_spares: %d clusters of %d cells as specified, %d gates and %d flops, revision %d with %d partners, tie nets within %.2f um, registers within %.1f um of a cluster (reach %.1f um)%s" \
  [dict size $clusters] $per_cluster $gates [llength $flops] $revision $pairs [lindex $tie_reach 0] $farthest $flow(spare_reach) $change_text]
