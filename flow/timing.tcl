# Timing of one mode at one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(TIMING_SDC)]]
read_libraries $corner
read_db $::env(IN_DB)
set_routing_layers -signal $flow(signal_layers)
set block [ord::get_db_block]

# Estimate or extract wires
# The constraints are read after the wires, as sign-off does, because each port counts
# from a register picked by its clock arrival.
source $flow(rc_script)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_extracted_wires
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires placement
}
read_built_constraints $::env(TIMING_SDC)

# Count cells
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Report slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_${mode}_$corner.rpt
set file [open $stage_dir/timing_${mode}_$corner.rpt w]
puts $file [format "mode %s\ncorner %s\nwires %s\nworst_setup_slack_ps %.1f\nworst_hold_slack_ps %.1f\ncells %d\ncell_area_um2 %.1f\nslvt_share %.3f" \
  $mode $corner $wires $setup $hold $cells $area [expr {double($slvt) / $cells}]]
close $file
puts [format "flow: %s mode, %s corner, %s wires: setup %.1f ps, hold %.1f ps, %d cells of %.1f um2, %.1f%% SLVT" \
  $mode $corner $wires $setup $hold $cells $area [expr {100.0 * $slvt / $cells}]]
