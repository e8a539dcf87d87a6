# Read-back of one corner's parasitics

source $::env(FLOW_CONFIG)
set top $flow(top)
set corner $::env(CORNER)
set spef $::env(SPEF)

# Link final netlist
foreach lib $flow(libs_$corner) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
puts "handoff check: [file tail $::env(NETLIST)] linked, [llength [get_cells *]] cells, [llength [get_nets *]] nets"

# Count annotated drivers
# A driver whose net has no load has no wire to extract, so it may stay unannotated, and so
# may an output on no net at all, as a spare gate's is.
if {[catch {read_spef $spef} message]} {
  puts "FAIL handoff parasitics: [file tail $spef] does not read: $message"
  exit 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set counts {}
set dangling {}
set missing {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set terminals 0
    if {[llength $net] == 1 && $net ne "NULL"} {
      set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$terminals <= 1} {
      lappend dangling $name
    } else {
      lappend missing $name
    }
  }
}
if {[dict size $counts] != 2} {
  puts $text
  puts "FAIL handoff parasitics: report_parasitic_annotation gave no count of unannotated drivers"
  exit 1
}
set listed [expr {[llength $dangling] + [llength $missing]}]
set counted [expr {[dict get $counts unannotated] + [dict get $counts "partially unannotated"]}]
if {$listed != $counted} {
  puts $text
  puts "FAIL handoff parasitics: $listed unannotated drivers listed, $counted counted"
  exit 1
}
if {[llength $dangling]} {
  puts "handoff check: [llength $dangling] drivers without a load and without parasitics, first [join [lrange $dangling 0 19] {, }]"
}
if {[llength $missing]} {
  puts $text
  puts "FAIL handoff parasitics: [file tail $spef] leaves [llength $missing] loaded drivers without parasitics"
  exit 1
}
puts "PASS handoff parasitics, [file tail $spef] annotates every driver that has a load"
