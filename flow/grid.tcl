# Power grid

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $flow(m1_rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $flow(m1_rail_width) -followpins
foreach layer {M5 M6 M8 M9} {
  set strap [dict create {*}$flow([string tolower $layer]_strap)]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $flow(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $flow(cut_pitch_m8_m9)

# Join macro supply pins
# A macro grid with straps of its own cuts the core's straps around the banks, which
# starved the rows between the pairs, so the core's M5 straps pass over the banks instead.
define_pdn_grid -name macros -macro -cells $flow(macro) -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check supply connections
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "flow: $open supply pins are not on a net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid_errors.rpt
}
save_stage
