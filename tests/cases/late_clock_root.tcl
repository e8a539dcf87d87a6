# Late clk root

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Find the root buffer
# The root is the first cell on the way from the clk port that drives more than one load,
# past any delay cells between the port and the tree.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "late_clock_root: no net on the clk port"
}
set net [$port getNet]
for {set depth 0} {$depth < 8} {incr depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "late_clock_root: a net on the way from the clk port drives [llength $loads] cell inputs, not one"
  }
  set output [[[lindex $loads 0] getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "late_clock_root: [[[lindex $loads 0] getInst] getName] drives no net"
  }
  set fanout 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  if {$fanout > 1} {
    break
  }
  set net [$output getNet]
}
set root [[lindex $loads 0] getInst]
set old [[$root getMaster] getName]
if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+$} $old]} {
  error "late_clock_root: the clk root [$root getName] is a $old, not a buffer"
}

# Weaken it
# The kit's weakest buffer, x2 drive at the regular threshold, with the same pins, drives
# the whole first level of the tree. On release 1.3's layout every clk register came 21 ps
# later at SS and 8 ps at FF (the x2 buffer at the root's own threshold gave only 3 ps at
# FF). The nets and their wires are kept, so the layout's parasitics still fit it.
set weak BUFx2_ASAP7_75t_R
set master [[ord::get_db] findMaster $weak]
if {$master eq "NULL"} {
  error "late_clock_root: no master $weak"
}
if {$weak eq $old || ![$root swapMaster $master]} {
  error "late_clock_root: [$root getName] could not take $weak in place of $old"
}
foreach pin {A Y} {
  set iterm [$root findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "late_clock_root: pin $pin of [$root getName] lost its net"
  }
}
puts "late_clock_root: clk root [$root getName] changed from $old to $weak"
write_def $::env(OUT_DEF)
