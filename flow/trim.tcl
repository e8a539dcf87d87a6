# Clock arrival trim

source [file join [file dirname [info script]] load.tcl]
read_corner_libraries
read_db $::env(IN_DB)
read_built_constraints $::env(FLOW_SDC)
read_spef $::env(SPEF)
set_routing_layers -signal $flow(signal_layers)
run_hook session
set block [ord::get_db_block]

# Read measured arrivals
# The clock arrival check leaves a line for each clock and corner with its figure, its
# reference and the difference, and the shortfall of each is kept.
set measured [dict create]
set file [open $::env(MEASURED)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq {} || [string match #* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(func|shift)\s+(SS|FF)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([-+]?[0-9.]+)\s+\S+$} $line -> clock mode corner figure reference difference]} {
    error "flow: unparsed line in $::env(MEASURED): $line"
  }
  dict set measured $clock $corner [expr {-$difference}]
}
close $file
if {[dict size $measured] != 6 || [llength [concat {*}[dict values $measured]]] != 24} {
  error "flow: the clocks are not measured at both corners in $::env(MEASURED)"
}

# Find the loads of a clock port
proc port_loads {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_pins {port} {
  return [lmap iterm [port_loads $port] {get_pins [$iterm getName]}]
}

# Time one candidate delay cell
# The cell is put between the port and its loads and taken out again, and the change of
# arrival at the first load is its delay with this load. The routed nets keep their
# extracted parasitics, and the short net that the cell adds has none, which came nearer
# to the extracted result than a placement estimate of every net. The session times the
# slow corner late, so the delay is taken back by the late derate to the midway figure
# that mean arrivals use. The fast corner's delay is the slow one's times the ratio that
# the trims of the first 1.0 GHz closure layout showed, 0.56 to 0.62 (run r20).
set late_derate 1.05

proc cell_delay {port cell} {
  global flow
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set probe [lindex [port_loads $port] 0]
  set before [get_property [get_pins [$probe getName]] arrival_max_rise]
  insert_buffer -buffer_cell $cell -load_pins [load_pins $port] -buffer_name trial -net_name trial
  set after [get_property [get_pins [$probe getName]] arrival_max_rise]
  set inner [$probe getNet]
  set buffer {}
  foreach iterm [$inner getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  foreach iterm [$inner getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  set slow [expr {($after - $before) / $::late_derate}]
  return [list $slow [expr {$slow * $flow(arrival_fast_ratio)}]]
}

# Plan each trim
# Arrivals can only be made later here. A clock that comes early at the slow corner by more
# than the least trim gets the chain of up to three delay cells whose delay comes nearest
# to the shortfall at both corners. A clock that is late is reported and left, since the
# tree decides that.
set plan {}
remove_fillers
global_route -start_incremental
dict for {clock shortfalls} $measured {
  set shortfall [dict get $shortfalls SS]
  set fast_shortfall [dict get $shortfalls FF]
  if {$shortfall < -$flow(arrival_tolerance)} {
    puts [format "flow: %s is %.1f ps late at the slow corner, which no trim can take back" $clock [expr {-$shortfall}]]
    continue
  }
  if {$shortfall < $flow(arrival_trim_least)} {
    puts [format "flow: %s is %+.1f ps from its target at the slow corner, left as it is" $clock [expr {-$shortfall}]]
    continue
  }
  set port $clock
  set delays [dict create]
  foreach cell $flow(arrival_trim_cells) {
    dict set delays $cell [cell_delay $port $cell]
  }
  puts "flow: $clock delay cells [join [lmap {cell delay} $delays {format "%s %.1f/%.1f" $cell {*}$delay}] {, }] ps at SS/FF"
  set best {}
  foreach first [concat {{}} $flow(arrival_trim_cells)] {
    foreach second [concat {{}} $flow(arrival_trim_cells)] {
      foreach third $flow(arrival_trim_cells) {
        set chain [concat $first $second [list $third]]
        set slow 0.0
        set fast 0.0
        foreach cell $chain {
          set slow [expr {$slow + [lindex [dict get $delays $cell] 0]}]
          set fast [expr {$fast + [lindex [dict get $delays $cell] 1]}]
        }
        set error [expr {max(abs($shortfall - $slow), abs($fast_shortfall - $fast))}]
        if {$best eq {} || $error < [lindex $best 0] - 0.05} {
          set best [list $error [format "%.1f/%.1f" $slow $fast] $chain]
        }
      }
    }
  }
  lassign $best error delay chain
  set index 0
  foreach cell [lreverse $chain] {
    insert_buffer -buffer_cell $cell -load_pins [load_pins $port] \
      -buffer_name arrival_trim_${clock}_$index -net_name arrival_trim_${clock}_$index
    incr index
  }
  puts [format "flow: %s %.1f/%.1f ps early at SS/FF, trimmed by %s, %s ps on the estimate" \
    $clock $shortfall $fast_shortfall [join $chain { + }] $delay]
  lappend plan $clock
}

# Route the trims
detailed_placement
check_placement -verbose
foreach clock $plan {
  set net [[$block findBTerm $clock] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
filler_placement $flow(filler_cells)
global_connect
check_placement -verbose
puts "flow: [llength $plan] clocks trimmed"

# Count violations
file delete $stage_dir/drc.rpt
if {![run_hook route_check]} {
  error "flow: no check of the routing is set up"
}
set file [open $stage_dir/drc.rpt]
set markers [regexp -all -line {violation type} [read $file]]
close $file
puts "flow: $markers routing violations after the trim"
if {$markers > 0} {
  error "flow: $markers routing violations, listed in $stage_dir/drc.rpt"
}
save_stage
write_def $stage_dir/$flow(top).def
