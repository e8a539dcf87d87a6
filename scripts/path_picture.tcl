# Worst setup path

source [file join [file dirname [info script]] .. flow load.tcl]
suppress_message STA 1212
read_lef $flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $lef
}
foreach lib $flow(libs_slow) {
  read_liberty $lib
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Read sign-off wires and constraints
# The constraints follow the wires, as in sign-off, because each port counts from a register
# picked by its clock arrival.
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# Check the wires fit the layout
# A driver without parasitics is allowed only where its net has no routed wire, such as a
# tie cell next to its load, so a SPEF file of another layout stops the script.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  error "path: no count of unannotated drivers in the annotation report"
}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq {} || [string match Found* $name]} {
    continue
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "path: unannotated driver $name is not in the layout"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    incr bare
  }
}
if {$bare > 0} {
  error "path: $bare routed nets have no parasitics in $spef, which may belong to another layout"
}
puts "path: $spef read, $count drivers without parasitics and none of them routed"

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Find the worst path
set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "path: no constrained setup path"
}
set end [lindex $ends 0]
set file [open $stage_dir/worst_path.txt w]
puts $file [format "slack_ps %.1f" [expr {[$end slack] * 1e12}]]
puts $file "startpoint [get_full_name [get_property $end startpoint]]"
puts $file "endpoint [get_full_name [get_property $end endpoint]]"
set dbu [$block getDbUnitsPerMicron]
foreach point [get_property $end points] {
  set pin [get_property $point pin]
  set arrival [expr {[get_property $point arrival]}]
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    set name [get_full_name $pin]
    set master port
  } else {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $file [format "point %s %s %s %.3f %.3f %s" [get_full_name $pin] $name $master $x $y $arrival]
}
close $file
puts [format "path: worst setup slack %.1f ps, [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]" \
  [expr {[$end slack] * 1e12}]]

# Write the full report
# A new search frees the path ends found above, so the report comes last.
report_checks -path_delay max -format full_clock_expanded -digits 1 > $stage_dir/worst_path.rpt
