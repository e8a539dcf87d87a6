# Manifest of the hand-off views

set dir $::env(HANDOFF_DIR)
set final $::env(FINAL)
set top galatia_iq

proc utc {seconds} {
  return [clock format $seconds -format "%Y-%m-%d %H:%M UTC" -gmt 1]
}

proc digest {path} {
  return [string range [lindex [exec sha256sum $path] 0] 0 15]
}

# Identify the run
if {[catch {exec git rev-parse --short HEAD} revision]} {
  set revision "unknown"
  set changes ""
} elseif {[catch {exec git --no-optional-locks status --porcelain --untracked-files=no} status]} {
  set changes " (local changes unknown)"
} elseif {$status ne ""} {
  set changes " with uncommitted changes"
} else {
  set changes ""
}
set file [open $final/inputs.sha256]
set flow_hash [string range [read $file] 0 11]
close $file

# Summarize a timing model
proc model_summary {path} {
  set file [open $path]
  set pin {}
  set arcs {}
  set pins {}
  set clocks {}
  set conditions {}
  set periods {}
  set type {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
      dict set conditions $key $value
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      dict set pins $pin 0
    } elseif {$pin ne {} && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      dict incr arcs $type
      dict set pins $pin 1
    } elseif {$type eq "minimum_period" && [regexp {values\("([-0-9.]+)"\)} $line -> period]} {
      dict set periods $pin [format %.1f $period]
      set type {}
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
      dict set clocks $clock 1
    }
  }
  close $file
  set ports {}
  dict for {name timed} $pins {
    set port [regsub {\[\d+\]$} $name {}]
    dict set ports $port [expr {$timed || ([dict exists $ports $port] && [dict get $ports $port])}]
  }
  set idle [lsort -dictionary [dict keys [dict filter $ports value 0]]]
  return [list $conditions $arcs [dict size $pins] $idle [lsort [dict keys $clocks]] $periods]
}

# List files
set rows {
  galatia_iq.gds       {layout, copy of FINAL/galatia_iq.gds}
  galatia_iq.lef       {abstract, written from FINAL/galatia_iq.odb (work/lef)}
  galatia_iq_ss.lib    {timing model, slow corner, functional mode (work/slow)}
  galatia_iq_ff.lib    {timing model, fast corner, functional mode (work/fast)}
  galatia_iq_ss.spef   {parasitics of FINAL/galatia_iq.odb, slow-corner session (work/slow)}
  galatia_iq_ff.spef   {parasitics of FINAL/galatia_iq.odb, fast-corner session (work/fast)}
  galatia_iq.v         {final netlist without tap and filler cells, copy of FINAL/galatia_iq.v}
  galatia_iq_scan.txt  {scan chains traced in FINAL/galatia_iq.odb (work/scan)}
  galatia_iq_func.sdc  {functional mode constraints, copy of FUNC_SDC}
  galatia_iq_shift.sdc {scan shift mode constraints, copy of SHIFT_SDC}
  galatia_iq_chains.tcl {chain summary that the shift constraints read, copy of BUILD/scan/chains.tcl}
}
set names [list FINAL $final BUILD $::env(BUILD) FUNC_SDC $::env(FUNC_SDC) SHIFT_SDC $::env(SHIFT_SDC)]
puts "Galatia-IQ hand-off views"
puts ""
puts "Written [utc [clock seconds]] at revision $revision$changes, from the final database"
puts "$final/galatia_iq.odb of [utc [file mtime $final/galatia_iq.odb]] (flow input hash $flow_hash)."
puts "The session logs are in work/, and work/check.log holds the read-back results."
puts ""
puts [format "%-22s %11s  %-16s  %s" File Bytes "SHA-256 (start)" Source]
foreach {name source} $rows {
  set path $dir/$name
  if {![file exists $path]} {
    error "handoff: $path is missing"
  }
  puts [format "%-22s %11d  %-16s  %s" $name [file size $path] [digest $path] [string map $names $source]]
}

# Describe the models
puts ""
puts "Timing models"
puts ""
foreach suffix {ss ff} {
  lassign [model_summary $dir/${top}_$suffix.lib] conditions arcs pin_count idle clocks periods
  set counts {}
  foreach type [lsort [dict keys $arcs]] {
    lappend counts "$type [dict get $arcs $type]"
  }
  puts "${top}_$suffix.lib: [dict get $conditions nom_voltage] V, [dict get $conditions nom_temperature] C,\
    $pin_count pins, arcs related to [join $clocks {, }]: [join $counts {, }]."
  puts "  Minimum periods: [join [lmap {clock period} $periods {string cat "$clock $period ps"}] {, }]."
  puts "  Ports without arcs: [join $idle {, }]."
}
puts ""
puts "Each model is written from the routed block and its extracted parasitics, one corner in a"
puts "session, under the functional constraints without their set_driving_cell line, so that"
puts "no arc holds the clock port's driving cell. Input checks and output delays count from"
puts "the clock pins, with the block's own clock tree inside them, and the clock tree path arcs"
puts "give that tree's latency. The constraints hold scan_en and the scan clocks low, so the"
puts "models carry no shift timing, and scan_in and scan_out are timed only as functional"
puts "ports. The port budgets of the constraints shape no arc. Path exceptions given with -to"
puts "are left out of the models, which can make them tighter than the block."
puts ""
puts "Other notes"
puts ""
puts "The kit's extraction rules have one process corner, so both SPEF files hold the same"
puts "resistance and capacitance. The copied constraints source /opt/signoff/sdc.tcl for the"
puts "port budgets, and the shift constraints read their chain summary from SCAN_CHAINS, which"
puts "must name ${top}_chains.tcl when they are read from this folder."
