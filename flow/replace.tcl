# Scan flop replacement

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find scan enable
set scan_en [[$block findBTerm scan_en] getNet]

# Swap in scan flops
# The twins have two more pins, so each flop is made anew with its name, nets and place.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq {}} {
    if {[$master isSequential] && ![$master isBlock] && ![clock_gate $inst]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "flow: no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  if {$status ni {NONE UNPLACED}} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "flow: $swapped flops swapped for scan flops"
if {[llength $kept]} {
  error "flow: [llength $kept] sequential cells have no scan twin, first [lindex $kept 0]"
}
global_connect

# Write provisional chains
# Until stitching, the constraints take chain k to lie in group k/4.
set file [open $stage_dir/chains.tcl w]
puts $file "# Provisional scan chains, before stitching"
puts $file "set scan_chains {"
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
  set group [expr {$chain / ($flow(scan_chains) / $flow(scan_groups))}]
  puts $file "  $chain {first_group $group last_group $group}"
}
puts $file "}"
close $file
save_stage
