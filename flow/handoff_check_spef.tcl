# Read-back of one corner's parasitics

source $::env(FLOW_CONFIG)
set top $flow(top)
set dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set spef $dir/${top}_$::env(CORNER_SUFFIX).spef

# Link final netlist
foreach lib $flow(libs_$corner) {
  read_liberty $lib
}
read_verilog $dir/$top.v
link_design $top
puts "handoff check: $top.v linked, [llength [get_cells *]] cells, [llength [get_nets *]] nets"

# Count annotated drivers
# A driver whose net has no load has no wire to extract, so it may stay unannotated.
read_spef $spef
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
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      lappend dangling $name
    } else {
      lappend missing $name
    }
  }
}
if {[dict size $counts] != 2} {
  puts $text
  puts "handoff check FAIL: report_parasitic_annotation gave no count of unannotated drivers"
  exit 1
}
set listed [expr {[llength $dangling] + [llength $missing]}]
set counted [expr {[dict get $counts unannotated] + [dict get $counts "partially unannotated"]}]
if {$listed != $counted} {
  puts $text
  puts "handoff check FAIL: $listed unannotated drivers listed, $counted counted"
  exit 1
}
if {[llength $dangling]} {
  puts "handoff check: [llength $dangling] drivers without a load and without parasitics: [join $dangling {, }]"
}
if {[llength $missing]} {
  puts $text
  puts "handoff check FAIL: [file tail $spef] leaves [llength $missing] loaded drivers without parasitics"
  exit 1
}
puts "handoff check: [file tail $spef] annotates every driver that has a load"
