# Parasitics of the final layout

source $::env(FLOW_CONFIG)
read_lef $flow(tech_lef)
foreach lef $flow(cell_lefs) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# Set cut resistances
# The technology LEF gives the cuts no resistance, so they are taken from the platform's
# wire values, as the sign-off's extraction does. V9 is not listed there and takes V8's.
set tech [[ord::get_db] getTech]
set file [open $flow(rc_script)]
set cuts {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    dict set cuts $cut [expr {$kohms * 1000.0}]
  }
}
close $file
if {![dict exists $cuts V8]} {
  error "handoff: no V8 resistance in $flow(rc_script)"
}
dict set cuts V9 [dict get $cuts V8]
dict for {cut ohms} $cuts {
  [$tech findLayer $cut] setResistance $ohms
}
puts "handoff: cut resistances [join [lmap {cut ohms} $cuts {format "%s %.1f" $cut $ohms}] {, }] ohm"

# Extract wires
# The kit's extraction rules hold one process corner, so the file serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
write_spef $::env(SPEF).part
file rename -force $::env(SPEF).part $::env(SPEF)
puts "handoff: wrote $::env(SPEF)"
