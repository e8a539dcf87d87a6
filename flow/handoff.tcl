# Timing views of one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(CORNER)
set suffix $::env(CORNER_SUFFIX)
set out_dir $::env(HANDOFF_DIR)
read_libraries $corner
read_db $::env(IN_DB)
set_routing_layers -signal $flow(signal_layers)

# Extract wires
# The kit's extraction rules hold one process corner, so both corners get the same RC.
extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
set spef $out_dir/$flow(top)_$suffix.spef
write_spef $spef.part
read_spef $spef.part

# Drop driving cells
# Model writers can count the clock port's driving cell into every arc, so the
# functional constraints are read without their set_driving_cell lines.
set file [open $::env(FUNC_SDC)]
set kept {}
set dropped 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $file
set model_sdc $stage_dir/func_model.sdc
set file [open $model_sdc w]
puts -nonewline $file [join $kept \n]
close $file
puts "handoff: $dropped set_driving_cell lines left out of $model_sdc"

# Read functional constraints
# A load set after the parasitics is timed wrongly until they are read again.
read_built_constraints $model_sdc
read_spef $spef.part
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "handoff: %s corner, func mode, setup %.1f ps, hold %.1f ps" $corner $setup $hold]

# Write timing model
set lib $out_dir/$flow(top)_$suffix.lib
write_timing_model -library_name $flow(top)_$suffix -cell_name $flow(top) $lib.part
file rename -force $spef.part $spef
file rename -force $lib.part $lib
puts "handoff: wrote $spef and $lib"
