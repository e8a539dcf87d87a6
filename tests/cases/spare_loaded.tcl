# Loaded spare gate

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Find the spare and its nearest logic gate
# A metal-only fix that lands on the wrong pin leaves a spare gate driving one input of
# the nearest functional gate, which the spare check must report. On the layout of a
# metal-only change the gate must be one that the change did not use, since a used spare
# may drive logic.
set name spare_registers_0_nand_0
if {[info exists ::env(LOADED_SPARE)] && $::env(LOADED_SPARE) ne {}} {
  set name $::env(LOADED_SPARE)
}
set spare [$block findInst $name]
if {$spare eq "NULL" || ![string match spare_* $name] || [$spare findITerm Y] eq "NULL"} {
  error "spare_loaded: no spare gate $name with an output Y"
}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne {}} {
  set file [open $::env(SPARES_USED)]
  set listed [lmap line [split [read $file] \n] {lindex [regexp -inline {^\S+} [string trim $line]] 0}]
  close $file
  if {$name in $listed} {
    error "spare_loaded: $name is a used spare in $::env(SPARES_USED)"
  }
}
lassign [center $spare] x y
set best {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master isSequential] || [$master isBlock] ||
      [$master getType] ne "CORE" || [string match *TIE* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lassign [center $inst] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d $iterm]
      }
      break
    }
  }
}
if {$best eq {}} {
  error "spare_loaded: no logic gate with a signal input"
}
set load [lindex $best 1]
set old_net [$load getNet]

# Move the input onto the spare's output
# The spare's dont_touch is lifted for the edit and set again, as a fix script does. The
# touched nets lose their routing, which an incremental route would redo.
set output [$spare findITerm Y]
set net [odb::dbNet_create $block spare_loaded_net]
$spare setDoNotTouch 0
$output connect $net
$spare setDoNotTouch 1
$load disconnect
$load connect $net
foreach touched [list $old_net $net] {
  if {[$touched getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched getWire]
  }
}
puts [format "spare_loaded: %s/%s moved from %s to %s/Y, %.2f um away" [[$load getInst] getName] \
  [[$load getMTerm] getName] [$old_net getName] [$spare getName] [microns [lindex $best 0]]]
write_db $::env(OUT_DB)
