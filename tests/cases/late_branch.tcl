# Late gated branch

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Delay one entry gate's flops
# Four buffers in series between the gate and its flops put that branch about 60 ps
# behind the rest of group 1, which the spread check must report.
set gate [$block findInst {u_entries.g_entry[0].u_gate_tied.u_cell}]
if {$gate eq "NULL"} {
  error "late_branch: no gate u_entries.g_entry\[0\].u_gate_tied.u_cell"
}
set net [[$gate findITerm GCLK] getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set driven $net
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master late_branch_$index]
  set next [odb::dbNet_create $block late_branch_net_$index]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $next
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set driven $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driven
}

# Unroute the layout
# The moved pins break the routed gate net, so every signal wire is taken off and the spread
# is timed on placement estimates.
foreach design_net [$block getNets] {
  if {![$design_net isSpecial] && [$design_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$design_net getWire]
  }
}
puts "late_branch: [llength $loads] flops moved behind four buffers"
global_connect
write_db $::env(OUT_DB)
