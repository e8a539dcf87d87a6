# Functional hold buffers by cause

source [file join [file dirname [info script]] .. flow load.tcl]
set started [clock seconds]

# Check inputs
foreach name {IN_DB SDC CELL_LIST GROWTH_REPORT SHIFT_HOLD_REPORT REPORT LIST} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    error "hold_causes: FAIL $name is not set"
  }
}
foreach name {IN_DB SDC CELL_LIST GROWTH_REPORT SHIFT_HOLD_REPORT} {
  if {![file isfile $::env($name)]} {
    error "hold_causes: FAIL $name $::env($name) does not exist"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : {}}]
if {$spef ne {} && ![file isfile $spef]} {
  error "hold_causes: FAIL SPEF $spef does not exist"
}

# Read layout
read_corner_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
puts "hold_causes: read $::env(IN_DB), [llength [$block getInsts]] instances"

# Compare with the cell growth list
# The reference counts come from make cell-growth, so they hold only if its cell list
# of the final stage names exactly the instances of this layout.
set listed [dict create]
set file [open $::env(CELL_LIST)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
    dict set listed $name $master
  }
}
close $file
set differing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $listed $name] || [dict get $listed $name] ne [[$inst getMaster] getName]} {
    incr differing
  }
}
if {$differing || [dict size $listed] != [llength [$block getInsts]]} {
  error "hold_causes: FAIL $::env(CELL_LIST) lists [dict size $listed] cells and differs from the layout in $differing, so make cell-growth counted another layout"
}
puts "hold_causes: layout matches the cell growth list $::env(CELL_LIST)"

# Read wires
# The constraints follow the wires, because each port counts from a register picked by
# its clock arrival.
source $flow(rc_script)
if {$spef ne {}} {
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq {} || [string match Found* $name]} {
      continue
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL" || ([$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL")} {
      incr bare
    }
  }
  if {$bare} {
    error "hold_causes: FAIL $bare routed drivers have no parasitics in $spef, which is of another layout"
  }
  set wires "extracted, read from $spef"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement, no SPEF file given"
}
puts "hold_causes: wires $wires"
read_built_constraints $::env(SDC)
report_worst_slack -min -digits 1

# Test cell kinds
proc repair_buffer {cell} {
  return [regexp {^(hold|scan_branch)[0-9]+$} [get_full_name $cell]]
}

proc is_lockup {cell} {
  return [string match scan_lockup_* [get_full_name $cell]]
}

proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc scan_element {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_property $pin lib_pin_name]
  return [expr {$name eq "SI" || ($name eq "D" && [is_lockup $cell])}]
}

# Trace repair buffer loads
# The same trace as the shift hold report: loads are followed through further repair
# buffers, and a buffer whose loads include no scan element and no port is functional.
proc end_kinds {cell} {
  set kinds {}
  set queue [list $cell]
  while {[llength $queue]} {
    set current [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [output_net $current]
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend kinds port
    }
    foreach pin [loads $net] {
      set load [get_cells -of_objects $pin]
      if {[repair_buffer $load]} {
        lappend queue $load
      } elseif {[scan_element $pin]} {
        lappend kinds scan
      } else {
        lappend kinds functional
      }
    }
  }
  return [lsort -unique $kinds]
}

# Sort repair buffers
set functional {}
set scan_and_functional {}
set split [dict create shift 0 functional 0 mixed 0]
set hold_cells 0
foreach cell [get_cells -quiet {hold* scan_branch*}] {
  if {![repair_buffer $cell]} {
    continue
  }
  if {[string match hold* [get_full_name $cell]]} {
    incr hold_cells
  }
  set kinds [end_kinds $cell]
  if {"scan" ni $kinds && "port" ni $kinds} {
    dict incr split functional
    lappend functional $cell
  } elseif {"functional" in $kinds} {
    dict incr split mixed
    lappend scan_and_functional [get_full_name $cell]
  } else {
    dict incr split shift
  }
}
puts "hold_causes: [dict get $split functional] functional, [dict get $split shift] shift and\
  [dict get $split mixed] mixed repair buffers, $hold_cells of them named hold"

# Find group of a cell
# Ports and cells without a clock pin have no group.
proc cell_group {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return port
  }
  foreach terminal {CLK clk} {
    set iterm [$inst findITerm $terminal]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set group [scan_group [$iterm getNet]]
      return [expr {$group eq {} ? "none" : $group}]
    }
  }
  return none
}

proc owner {pin_name} {
  set slash [string last / $pin_name]
  return [expr {$slash < 0 ? {} : [string range $pin_name 0 $slash-1]}]
}

proc input_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}

proc clocked {cell} {
  return [llength [concat [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] \
    [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]]]
}

# Trace the netlist
# Used for a buffer without an early path in sign-off mode. Its endpoints are the
# clocked pins in the chain's fanout, its launches the clocked cells and input ports in
# the fan-in of the chain's first buffer. The same forward walk from the input ports
# finds the registers that capture each interface.
proc clocked_loads {nets} {
  set ends {}
  set seen [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach pin [loads $net] {
      set load [get_cells -of_objects $pin]
      if {[clocked $load]} {
        lappend ends [get_full_name $pin]
      } elseif {![dict exists $seen [get_full_name $load]]} {
        dict set seen [get_full_name $load] 1
        lappend queue {*}[output_net $load]
      }
    }
  }
  return [lsort -unique $ends]
}

proc fanout_ends {cell} {
  return [clocked_loads [output_net $cell]]
}

proc fanin_starts {cell} {
  set starts {}
  set seen [dict create]
  set queue [list $cell]
  while {[llength $queue]} {
    set current [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach net [input_net $current] {
      foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend starts [get_full_name $port]
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_cells -of_objects $pin]
        if {[clocked $driver]} {
          lappend starts [get_full_name $pin]
        } elseif {![dict exists $seen [get_full_name $driver]]} {
          dict set seen [get_full_name $driver] 1
          lappend queue $driver
        }
      }
    }
  }
  return [lsort -unique $starts]
}

# Name the cause of a path
proc path_cause {start endpoint} {
  global flow
  set launch [cell_group [owner $start]]
  set capture_cell [owner $endpoint]
  set capture [cell_group $capture_cell]
  if {$capture_cell ne {} && [get_property [get_cells $capture_cell] ref_name] eq $flow(macro)} {
    set cause bank_input
  } elseif {$launch ne "port" && $capture ne "port" && $launch ne $capture} {
    set cause group_skew
  } else {
    set cause short_path
  }
  return [list $cause $endpoint $launch $capture]
}

# Measure chain delay on a path
# The delay runs from the input of the first repair buffer in the run that holds the
# buffer to the pin that the run's last buffer drives.
proc chain_delay {path buffer} {
  set names {}
  set arrivals {}
  foreach point [get_property $path points] {
    lappend names [get_full_name [get_property $point pin]]
    lappend arrivals [get_property $point arrival]
  }
  set at [lsearch -exact $names $buffer/Y]
  if {$at < 0} {
    error "hold_causes: the early path through $buffer does not pass $buffer/Y"
  }
  set first $at
  while {$first > 0 && [regexp {^(hold|scan_branch)[0-9]+$} [owner [lindex $names $first-1]]]} {
    incr first -1
  }
  set last $at
  while {$last < [llength $names] - 1 && [regexp {^(hold|scan_branch)[0-9]+$} [owner [lindex $names $last+1]]]} {
    incr last
  }
  if {$last == [llength $names] - 1} {
    return [expr {[lindex $arrivals $last] - [lindex $arrivals $first]}]
  }
  return [expr {[lindex $arrivals $last+1] - [lindex $arrivals $first]}]
}

# Sort ports by interface
set interfaces {
  rename       "rename dispatch" {^rn_(?!la_)}
  lookahead    "lookahead PC"    {^rn_la_}
  load         "load wakeup"     {^ld_}
  training     "training"        {^tr_}
  ahb          "AHB"             {^ahb_}
  core_reset   "core reset"      {^rst_n$}
  fabric_reset "fabric reset"    {^hresetn$}
}

proc port_interface {port} {
  global interfaces
  foreach {key label pattern} $interfaces {
    if {[regexp $pattern $port]} {
      return $key
    }
  }
  return other
}

# Classify each functional buffer
# The trace is by timing, at the fast corner. Each buffer's endpoints are those of the
# early paths through its output, up to ten launches an endpoint. A path is served by the
# chain if it would miss the repair margin once the chain's delay is taken off, and the
# buffer's causes are those of its served paths. A chain that no path needs any longer
# (the routed repair or the extraction moved the path) is judged by its worst path.
# The flow repairs hold in its own constraints, which also time capture under the scan
# clocks, so a few buffers have no early path in sign-off mode. These are traced through
# the netlist instead, and every launch in the fan-in counts.
set causes [dict create bank_input 0 group_skew 0 short_path 0]
set mixed [dict create bank_input 0 group_skew 0 short_path 0]
set pairs [dict create]
set spare 0
set from_port 0
set port_buffers [dict create]
set other_ports {}
set traced {}
set rows {}
foreach cell $functional {
  set buffer [get_full_name $cell]
  set paths [find_timing_paths -path_delay min -through [get_pins $buffer/Y] -scenes fast \
    -group_path_count 2000 -endpoint_path_count 10 -unique_paths_to_endpoint]
  set served {}
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set entry [path_cause $start [get_full_name [get_property $path endpoint]]]
    lappend entry $slack $start
    if {$worst eq {} || $slack < [lindex $worst 4]} {
      set worst $entry
    }
    if {$slack - [chain_delay $path $buffer] < $flow(hold_margin)} {
      lappend served $entry
    }
  }
  if {![llength $paths]} {
    set head $cell
    while {1} {
      set driver [get_pins -quiet -of_objects [input_net $head] -filter "direction == output"]
      if {![llength $driver] || ![repair_buffer [get_cells -of_objects $driver]]} {
        break
      }
      set head [get_cells -of_objects $driver]
    }
    set starts [fanin_starts $head]
    set ends [fanout_ends $cell]
    if {![llength $starts] || ![llength $ends]} {
      error "hold_causes: FAIL $buffer has no early path and no clocked launch or endpoint in the netlist"
    }
    foreach endpoint $ends {
      foreach start $starts {
        lappend served [concat [path_cause $start $endpoint] [list {} $start]]
      }
    }
    lappend traced $buffer
  } elseif {![llength $served]} {
    incr spare
    set served [list $worst]
  }

  # Take first cause
  if {$buffer ni $traced} {
    set served [lsort -real -index 4 $served]
  }
  set kinds [lsort -unique [lmap entry $served {lindex $entry 0}]]
  foreach cause {bank_input group_skew short_path} {
    if {$cause in $kinds} {
      break
    }
  }
  set chosen [lsearch -inline -index 0 $served $cause]
  dict incr causes $cause
  if {[llength $kinds] > 1} {
    dict incr mixed $cause
  }
  lassign $chosen cause endpoint launch capture slack start
  if {$cause eq "group_skew"} {
    dict incr pairs [list $launch $capture]
  }
  if {$cause eq "short_path" && $launch eq "port"} {
    incr from_port
    dict incr port_buffers [port_interface $start]
    if {[port_interface $start] eq "other"} {
      lappend other_ports $start
    }
  }
  set endpoints [llength [lsort -unique [lmap entry $served {lindex $entry 1}]]]
  lappend rows [list $buffer $cause $endpoint $launch $capture $slack $endpoints [expr {[llength $kinds] > 1}]]
  if {[llength $rows] % 500 == 0} {
    puts "hold_causes: [llength $rows] of [llength $functional] buffers classified"
  }
}
puts "hold_causes: [llength $rows] buffers classified, $spare of them by their worst path alone\
  and [llength $traced] through the netlist"

# Read reference counts
set file [open $::env(SHIFT_HOLD_REPORT)]
set text [read $file]
close $file
set reference [dict create]
foreach kind {shift functional mixed} {
  if {![regexp -line "^\\s+$kind\\s+(\\d+)\\s*$" $text -> count]} {
    error "hold_causes: FAIL no $kind count in $::env(SHIFT_HOLD_REPORT)"
  }
  dict set reference $kind $count
}
set file [open $::env(GROWTH_REPORT)]
set lines [split [read $file] \n]
close $file
set stages [lrange [lindex $lines 0] 1 end]
set row [lsearch -inline -regexp $lines {^hold repair \(hold\)\s}]
set column [lsearch -exact $stages final]
if {$row eq {} || $column < 0} {
  error "hold_causes: FAIL no final count of hold repair cells in $::env(GROWTH_REPORT)"
}
set growth_hold [string map {, {}} [lindex [regsub {^hold repair \(hold\)\s+} $row {}] $column]]

# Reconcile counts
set total [tcl::mathop::+ {*}[dict values $causes]]
set checks [list \
  [list "functional hold buffers" $total [dict get $reference functional] $::env(SHIFT_HOLD_REPORT)] \
  [list "functional repair buffers found" [dict get $split functional] [dict get $reference functional] $::env(SHIFT_HOLD_REPORT)] \
  [list "shift repair buffers" [dict get $split shift] [dict get $reference shift] $::env(SHIFT_HOLD_REPORT)] \
  [list "repair buffers on scan and functional loads" [dict get $split mixed] [dict get $reference mixed] $::env(SHIFT_HOLD_REPORT)] \
  [list "hold repair cells (hold)" $hold_cells $growth_hold $::env(GROWTH_REPORT)]]
set failed 0
foreach check $checks {
  lassign $check label ours theirs source
  if {$ours != $theirs} {
    incr failed
  }
}

# Read fast arrival at a pin
# Gives the clock and the early and late arrival of the pin's rise under that clock's rising
# edge, read from report_arrival as the sign-off command's own proc reads them.
proc fast_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 6 $pin}
  set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
  if {[llength $found] != 4} {
    error "hold_causes: FAIL [get_full_name $pin] has [expr {[llength $found] / 4}] rising clock arrivals at the fast corner, not one"
  }
  return [lrange $found 1 3]
}

# Test for a clock gate above a net
proc behind_gate {net} {
  global gated_net
  set name [$net getName]
  if {[info exists gated_net($name)]} {
    return $gated_net($name)
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[clock_gate $driver]} {
      set gated 1
    } elseif {![[$driver getMaster] isSequential]} {
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      if {[llength $inputs] == 1} {
        set gated [behind_gate [lindex $inputs 0]]
      }
    }
  }
  set gated_net($name) $gated
  return $gated
}

# Find reference registers
# The sign-off command's proc is asked once more on the same timing. Every port's early
# arrival must equal its reference's early arrival, or the constraints count from another
# register and the gaps below would be wrong.
set references [dict create]
set interface_clock [dict create]
set interface_ports [dict create]
foreach {key label pattern} $interfaces {
  set ports [lsearch -all -inline -regexp [lmap port [get_ports * -filter "direction == input"] {get_full_name $port}] $pattern]
  if {![llength $ports]} {
    error "hold_causes: FAIL no input port of the $label interface matches $pattern"
  }
  dict set interface_ports $key $ports
  foreach port $ports {
    lassign [fast_arrival [get_ports $port]] clock early late
    if {![dict exists $references $clock]} {
      set words [at_mean_arrival $clock]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        error "hold_causes: FAIL at_mean_arrival $clock gives no reference register: $words"
      }
      set pin [lindex $words $at+1]
      set timing [fast_arrival $pin]
      if {[lindex $timing 0] ne $clock} {
        error "hold_causes: FAIL reference [get_full_name $pin] of $clock has no rising $clock arrival at the fast corner"
      }
      dict set references $clock [list [get_full_name $pin] {*}[lrange $timing 1 2]]
    }
    if {abs($early - [lindex [dict get $references $clock] 1]) > 0.001} {
      error "hold_causes: FAIL input port $port arrives early at $early ps, not at the early arrival of reference\
        [lindex [dict get $references $clock] 0]"
    }
    if {[dict exists $interface_clock $key] && [dict get $interface_clock $key] ne $clock} {
      error "hold_causes: FAIL the $label interface has ports on [dict get $interface_clock $key] and $clock"
    }
    dict set interface_clock $key $clock
  }
}

# Trace capture registers
# A register counts if a port reaches its D input through gates and repair buffers alone. A
# clock gate whose enable a port reaches counts as a register too. Other clocked pins are
# listed by kind.
set captures [dict create]
set other_pins [dict create]
foreach {key label pattern} $interfaces {
  set registers {}
  foreach end [clocked_loads [get_nets -of_objects [get_ports [dict get $interface_ports $key]]]] {
    set name [owner $end]
    set inst [$block findInst $name]
    set pin_name [lindex [split $end /] end]
    if {[clock_gate $inst] ? $pin_name eq "ENA" : ([[$inst getMaster] isSequential] && ![is_lockup [get_cells $name]] && $pin_name eq "D")} {
      lappend registers $name
    } else {
      dict lappend other_pins $label "[[$inst getMaster] getName]/$pin_name"
    }
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    error "hold_causes: FAIL no port of the $label interface reaches a register"
  }
  set rows_here {}
  foreach name $registers {
    set inst [$block findInst $name]
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
      error "hold_causes: FAIL capture register $name has no clock net"
    }
    lappend rows_here [list $name [clock_gate $inst] [behind_gate [$clock_term getNet]] {*}[fast_arrival [get_pins $name/CLK]]]
  }
  dict set captures $key $rows_here
  puts "hold_causes: capture registers of the $label interface: [llength $registers]"
}

# Summarize each interface
# Only registers on the interface's own clock have a hold check against its reference,
# so the arrivals and gaps are taken over those alone.
set capture_rows {}
foreach {key label pattern} $interfaces {
  set clock [dict get $interface_clock $key]
  set reference_early [lindex [dict get $references $clock] 1]
  set lates {}
  set gate_count 0
  set gated_count 0
  set foreign 0
  foreach row [dict get $captures $key] {
    lassign $row name is_gate gated register_clock early late
    incr gate_count $is_gate
    incr gated_count $gated
    if {$register_clock eq $clock} {
      lappend lates $late
    } else {
      incr foreign
    }
  }
  if {![llength $lates]} {
    error "hold_causes: FAIL no capture register of the $label interface is on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  lappend capture_rows [list $label [llength [dict get $interface_ports $key]] [llength [dict get $captures $key]] \
    $gate_count $gated_count $foreign $clock $mean [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    [expr {$mean - $reference_early}] [expr {[dict exists $port_buffers $key] ? [dict get $port_buffers $key] : 0}]]
}

# Read mean clock arrivals
set clock_means [dict create]
foreach clock [lsort [dict keys $references]] {
  foreach corner $flow(corners) {
    set mean [mean_clock_arrival $clock $corner]
    if {$mean == 0.0} {
      error "hold_causes: FAIL mean_clock_arrival $clock $corner found no register on a built tree"
    }
    dict set clock_means $clock $corner $mean
  }
}

# Check port buffer counts
set counted [tcl::mathop::+ 0 {*}[dict values $port_buffers]]
if {$counted != $from_port} {
  error "hold_causes: FAIL $counted port path buffers sorted by interface, against $from_port from input ports"
}

# Write list
set file [open $::env(LIST) w]
puts $file [format "%-12s %-11s %-52s %6s %7s %8s %9s %s" buffer cause endpoint launch capture slack endpoints mixed]
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row buffer cause endpoint launch capture slack endpoints several
  puts $file [format "%-12s %-11s %-52s %6s %7s %8s %9d %s" $buffer $cause $endpoint $launch $capture \
    [expr {$slack eq {} ? "-" : [format %+.1f $slack]}] $endpoints [expr {$several ? "yes" : "no"}]]
}
close $file

# Write report
set labels {bank_input "bank input hold (a)" group_skew "skew between group trees (b)" short_path "short path (c)"}
set file [open $::env(REPORT) w]
puts $file "Functional hold buffers by cause, from scripts/hold_causes.tcl (make hold-causes)"
puts $file ""
puts $file "layout       $::env(IN_DB)"
puts $file "wires        $wires"
puts $file "constraints  $::env(SDC), fast corner, hold repair margin $flow(hold_margin) ps"
puts $file "trace        early paths through each buffer (find_timing_paths), groups from scan_group"
puts $file ""
puts $file [format "%-32s %8s %8s" cause buffers mixed]
dict for {cause count} $causes {
  puts $file [format "%-32s %8d %8d" [dict get $labels $cause] $count [dict get $mixed $cause]]
}
puts $file [format "%-32s %8d %8d" total $total [tcl::mathop::+ {*}[dict values $mixed]]]
puts $file ""
puts $file "A buffer whose served endpoints have several causes is counted under the first and"
puts $file "shown as mixed. $spare buffers are no longer needed by any path and are judged by"
puts $file "their worst path alone. $from_port of the short path buffers serve paths from an input port."
puts $file ""
puts $file "Skew between group trees by launch and capture group"
puts $file [format "%-8s %-8s %8s" launch capture buffers]
foreach pair [lsort -dictionary [dict keys $pairs]] {
  puts $file [format "%-8s %-8s %8d" {*}$pair [dict get $pairs $pair]]
}
puts $file ""
puts $file "Counts against make cell-growth"
puts $file [format "%-44s %8s %10s  %s" count here reference source]
foreach check $checks {
  lassign $check label ours theirs source
  puts $file [format "%-44s %8d %10d  %s" $label $ours $theirs $source]
}
if {[llength $traced]} {
  puts $file ""
  puts $file "No early path in sign-off mode, so traced through the netlist:"
  foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row buffer cause endpoint launch capture
    if {$buffer in $traced} {
      puts $file [format "  %-12s %-11s %s, launch group %s, capture group %s" $buffer $cause $endpoint $launch $capture]
    }
  }
}
if {[llength $scan_and_functional]} {
  puts $file ""
  puts $file "Left out as in the shift hold report, since they drive scan and functional loads:"
  puts $file "[join $scan_and_functional {, }]."
}
puts $file ""
puts $file "Input-capturing registers by interface at the fast corner"
puts $file [format "%-16s %5s %9s %5s %5s  %-5s %9s %8s %8s %6s %7s" \
  interface ports registers gates gated clock "late mean" "late min" "late max" gap buffers]
foreach row $capture_rows {
  lassign $row label ports registers gate_count gated_count foreign clock mean low high gap buffers
  puts $file [format "%-16s %5d %9d %5d %5d  %-5s %9.1f %8.1f %8.1f %6.1f %7d" \
    $label $ports $registers $gate_count $gated_count $clock $mean $low $high $gap $buffers]
}
if {[dict exists $port_buffers other]} {
  puts $file [format "%-16s %5s %9s %5s %5s  %-5s %9s %8s %8s %6s %7d" "other ports" - - - - - - - - - [dict get $port_buffers other]]
}
puts $file ""
puts $file [format "%-6s %-52s %6s %6s %10s %10s" clock "reference register" early late "mean fast" "mean slow"]
dict for {clock reference} $references {
  lassign $reference name early late
  puts $file [format "%-6s %-52s %6.1f %6.1f %10.1f %10.1f" $clock $name $early $late \
    [dict get $clock_means $clock fast] [dict get $clock_means $clock slow]]
}
puts $file ""
puts $file "Times are in ps. A register is counted if an input port reaches its D input through"
puts $file "gates and repair buffers alone. A clock gate whose enable a port reaches counts as a"
puts $file "register and is shown under gates. Gated registers are clocked from behind a clock"
puts $file "gate. Late arrival is that of the register's clock pin. The gap is the mean late"
puts $file "arrival less the reference's early arrival, where every input port of the clock"
puts $file "starts at the fast corner. The mean arrivals are those of mean_clock_arrival in the"
puts $file "sign-off command. Buffers are the short path buffers from input ports above, by the"
puts $file "port of the path that each was classified by."
if {[llength $other_ports] || [dict size $other_pins] || [llength [lsearch -all -inline -not -index 5 $capture_rows 0]]} {
  puts $file ""
}
if {[llength $other_ports]} {
  puts $file "Other ports are those of no interface: [join [lsort -unique $other_ports] {, }]."
}
foreach row $capture_rows {
  lassign $row label ports registers gate_count gated_count foreign clock
  if {$foreign} {
    puts $file "$foreign capture registers of the $label interface are on another clock than $clock\
      and are left out of its arrivals."
  }
}
dict for {label kinds} $other_pins {
  set counts [dict create]
  foreach kind $kinds {
    dict incr counts $kind
  }
  puts $file "Ports of the $label interface also reach other clocked pins, not counted:\
    [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]."
}
close $file
puts [exec cat $::env(REPORT)]
puts "hold_causes: every buffer is listed in $::env(LIST)"
puts "hold_causes: run time [expr {[clock seconds] - $started}] s"
if {$failed} {
  error "hold_causes: FAIL $failed counts differ from make cell-growth"
}
puts "hold_causes: PASS $total functional hold buffers, as make cell-growth counts"
