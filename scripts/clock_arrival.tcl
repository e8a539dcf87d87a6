# Mean clock arrivals against release 1.3's

# One session measures the clocks of one mode at one corner, with only that corner's
# libraries and parasitics read, and writes each clock's figure, its reference and the
# difference to FIGURES. make check-clock-arrival runs four sessions and gives the verdict.
# The session runs in OpenROAD on the DEF, because the layout tool's own timer switches the
# two clock inputs of each scan clock multiplexer together and put every register 1.3 to
# 1.7 ps later than the sign-off command's timer (run r16's layout). The figure of each
# clock is mean_clock_arrival of the command's constraint helper, which the constraints
# source. The constraints set variables of their own at the top level, so the session
# keeps its own in a namespace.

source [file join [file dirname [info script]] .. flow load.tcl]
namespace eval arrival {}

proc arrival::fail {message} {
  error "clock_arrival: $message"
}

# Check inputs
foreach arrival::name {IN_DEF SPEF CORNER MODE MODE_SDC CLOCKS SCAN_CHAINS SPEC FIGURES LIMIT} {
  if {![info exists ::env($arrival::name)] || $::env($arrival::name) eq {}} {
    arrival::fail "$arrival::name is not set"
  }
}
foreach arrival::name {IN_DEF SPEF MODE_SDC SCAN_CHAINS SPEC} {
  if {![file isfile $::env($arrival::name)]} {
    arrival::fail "$arrival::name $::env($arrival::name) does not exist"
  }
}
set arrival::corner $::env(CORNER)
set arrival::label [dict get {slow SS fast FF} $arrival::corner]
set arrival::mode $::env(MODE)
set arrival::limit $::env(LIMIT)
file delete $::env(FIGURES)

# Read the reference table
# The specification holds release 1.3's figures in one table, under the header row below,
# one clock a line. Any other line inside the table stops the check, and so does a clock of
# the session's mode that the table lacks.
proc arrival::references {} {
  variable mode
  set file [open $::env(SPEC)]
  set lines [split [read $file] \n]
  close $file
  set rule {^=+(\s+=+){4}\s*$}
  set at [lsearch -all -regexp $lines {^Clock\s+Mode\s+Mean arrival at SS\s+Mean arrival at FF\s+Run\s*$}]
  if {[llength $at] != 1} {
    fail "[llength $at] reference tables in $::env(SPEC), not one"
  }
  set at [lindex $at 0]
  if {![regexp $rule [lindex $lines $at+1]]} {
    fail "no rule under the header of the reference table in $::env(SPEC)"
  }
  set references {}
  set closed 0
  for {set index [expr {$at + 2}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp $rule $line]} {
      set closed 1
      break
    }
    if {![regexp {^``(\w+)``\s+(func|shift)\s+([0-9]+\.[0-9]+) ps\s+([0-9]+\.[0-9]+) ps\s+(r[0-9]+)\s*$} $line -> \
      clock clock_mode ss ff run]} {
      fail "unparsed line [expr {$index + 1}] of the reference table in $::env(SPEC): '$line'"
    }
    if {[dict exists $references $clock]} {
      fail "$clock stands twice in the reference table"
    }
    dict set references $clock [dict create mode $clock_mode SS $ss FF $ff run $run]
  }
  if {!$closed} {
    fail "the reference table in $::env(SPEC) has no closing rule"
  }
  foreach clock $::env(CLOCKS) {
    if {![dict exists $references $clock] || [dict get $references $clock mode] ne $mode} {
      fail "the reference table has no $clock in $mode mode"
    }
  }
  return $references
}

# Check parasitics
# A routed driver left without parasitics means a file of another layout.
proc arrival::check_annotation {} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq {} || [string match Found* $name]} {
      continue
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL" || ([$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL")} {
      incr bare
    }
  }
  if {$bare} {
    fail "$bare routed drivers have no parasitics in $::env(SPEF), which is of another layout"
  }
}

# Compare with release 1.3
proc arrival::compare {references} {
  variable mode
  variable label
  variable limit
  set lines {}
  foreach clock $::env(CLOCKS) {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      fail "$clock is not a clock of $::env(MODE_SDC)"
    }
    set figure [mean_clock_arrival $clock]
    if {$figure == 0.0} {
      fail "$clock reaches no register on a built tree"
    }
    set reference [dict get $references $clock $label]
    set difference [expr {$figure - $reference}]
    set state [expr {abs($difference) > $limit ? "over" : "within"}]
    puts [format "clock_arrival: %-9s %s %7.2f ps, reference %6.1f ps (%s), %+6.2f ps, %s %s ps" \
      $clock $label $figure $reference [dict get $references $clock run] $difference $state $limit]
    lappend lines [format "%s %s %s %.4f %s %+.4f %s" $clock $mode $label $figure $reference $difference $state]
  }
  set file [open $::env(FIGURES).part w]
  puts $file "# Mean clock arrivals of $::env(IN_DEF), $mode mode, $label corner, written by scripts/clock_arrival.tcl"
  puts $file "# clock mode corner figure_ps reference_ps difference_ps state"
  puts $file [join $lines \n]
  close $file
  file rename -force $::env(FIGURES).part $::env(FIGURES)
}

set arrival::references [arrival::references]

# Read the layout, its parasitics and the mode
# The parasitics are read again after the constraints, because a load set after them is
# timed wrongly until then.
read_lef $flow(tech_lef)
foreach arrival::lef $flow(cell_lefs) {
  read_lef $arrival::lef
}
# Read the corner's libraries
# The kit's clock gates time their clock arcs only when ENA or SE is low, so with scan_en
# held high in shift no edge passes them and their registers fall out of the mean. The
# sign-off command reads its own copies without that condition, so a copy without it is
# written to the session's folder at run time and read in place of each sequential library.
foreach arrival::lib $flow(libs_$arrival::corner) {
  if {[string match *_SEQ_* [file tail $arrival::lib]]} {
    set arrival::file [open $arrival::lib]
    set arrival::text [read $arrival::file]
    close $arrival::file
    set arrival::count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $arrival::text "\n" arrival::text]
    if {$arrival::count == 0} {
      arrival::fail "no clock gate condition found in $arrival::lib"
    }
    set arrival::lib [file join $::env(STAGE_DIR) [file tail $arrival::lib]]
    set arrival::file [open $arrival::lib w]
    puts -nonewline $arrival::file $arrival::text
    close $arrival::file
  }
  read_liberty $arrival::lib
}
read_def $::env(IN_DEF)
read_spef $::env(SPEF)
read_built_constraints $::env(MODE_SDC)
read_spef $::env(SPEF)
arrival::check_annotation
puts "clock_arrival: $::env(IN_DEF) with $::env(SPEF), $arrival::mode mode, $arrival::label corner"

arrival::compare $arrival::references
