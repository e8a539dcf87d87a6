# Read-back of hand-off constraints

source $::env(FLOW_CONFIG)
set top $flow(top)
set sdc $::env(SDC)
set name [file tail $sdc]

proc fail {text} {
  puts "FAIL handoff constraints: $text"
  exit 1
}

# Look for paths of this machine
# The integrator sources the file elsewhere, so it may name no absolute path, environment
# variable or other file.
set file [open $sdc]
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {/opt/|/work/|/var/|/home/|/tmp/|::env\(|^\s*(source|include|read_sdc)\s} $line]} {
    fail "$name:$number names a path, file or environment variable: [string trim $line]"
  }
}

# Read against the final netlist
unset -nocomplain ::env(SCAN_CHAINS)
foreach lib $flow(libs_slow) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
if {[catch {read_sdc $sdc} message]} {
  fail "$name does not read: $message"
}

# Check reference registers
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  fail "$name creates no clock"
}
foreach clock $clocks {
  if {[catch {at_mean_arrival $clock} words] || [llength [lindex $words 3]] != 1} {
    fail "$name gives no reference register of $clock: $words"
  }
  puts "handoff check: $clock counts from [get_full_name [lindex $words 3]]"
}
puts "PASS handoff constraints, $name reads alone with clocks [join $clocks {, }]"
