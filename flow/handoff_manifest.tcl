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
set run [expr {$::env(RUN) eq {} ? "an unnamed run (give RUN)" : "run $::env(RUN)"}]
set commit [expr {$::env(COMMIT) eq {} ? "an unknown commit" : "commit $::env(COMMIT)"}]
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
  galatia_iq.gds             {layout with fill, copy of FINAL/galatia_iq.gds}
  galatia_iq.lef             {abstract, written from FINAL/galatia_iq.odb (work/lef)}
  galatia_iq_func_ss.lib     {timing model, func mode, slow corner (work/func_ss)}
  galatia_iq_func_ff.lib     {timing model, func mode, fast corner (work/func_ff)}
  galatia_iq_shift_ss.lib    {timing model, shift mode, slow corner (work/shift_ss)}
  galatia_iq_shift_ff.lib    {timing model, shift mode, fast corner (work/shift_ff)}
  galatia_iq_ss.spef         {parasitics of FINAL/galatia_iq.def for the slow corner (work/extract)}
  galatia_iq_ff.spef         {parasitics of FINAL/galatia_iq.def for the fast corner (work/extract)}
  galatia_iq.v               {final netlist without tap and filler cells, copy of FINAL/galatia_iq.v}
  galatia_iq_scan.txt        {scan definition, traced in FINAL/galatia_iq.odb (work/scan)}
  galatia_iq_func.sdc        {func constraints, FUNC_SDC resolved on this layout (work/func_ss)}
  galatia_iq_shift.sdc       {shift constraints, SHIFT_SDC resolved on this layout (work/shift_ss)}
}
set reports {
  ir_results.txt             {static drop of both modes, from the sign-off and the shift-mode drop check}
  ir_func.png                {func drop map, VDD and VSS}
  ir_shift.png               {shift drop map, VDD and VSS}
  model_check.txt            {models against flat timing with the sign-off's parasitics}
}
set with_reports [expr {[info exists ::env(REPORTS)] && $::env(REPORTS) eq "1"}]
if {$with_reports} {
  lappend rows {*}$reports
}
set names [list FINAL $final BUILD $::env(BUILD) FUNC_SDC $::env(FUNC_SDC) SHIFT_SDC $::env(SHIFT_SDC)]
puts "Galatia-IQ hand-off views"
puts ""
puts "Written [utc [clock seconds]] for $run at $commit, from the final database"
puts "$final/galatia_iq.odb of [utc [file mtime $final/galatia_iq.odb]] (flow input hash $flow_hash)."
puts "The session logs are in work/, and work/check.log holds the read-back results."
puts ""
puts [format "%-26s %11s  %-16s  %s" File Bytes "SHA-256 (start)" Source]
foreach {name source} $rows {
  set path $dir/$name
  if {![file exists $path]} {
    error "handoff: $path is missing"
  }
  puts [format "%-26s %11d  %-16s  %s" $name [file size $path] [digest $path] [string map $names $source]]
}

# Describe the models
puts ""
puts "Timing models"
puts ""
foreach view {func_ss func_ff shift_ss shift_ff} {
  set path $dir/${top}_$view.lib
  lassign [model_summary $path] conditions arcs pin_count idle clocks periods
  set file [open $path]
  regexp {cell_leakage_power\s*:\s*([0-9.]+)} [read $file] -> leakage
  close $file
  set counts {}
  foreach type [lsort [dict keys $arcs]] {
    lappend counts "$type [dict get $arcs $type]"
  }
  puts "${top}_$view.lib: [dict get $conditions nom_voltage] V, [dict get $conditions nom_temperature] C,\
    $pin_count pins, leakage [format %.1f [expr {$leakage / 1e6}]] uW, arcs related to [join $clocks {, }]: [join $counts {, }]."
  puts "  Minimum periods: [join [lmap {clock period} $periods {string cat "$clock $period ps"}] {, }]."
  puts "  Ports without arcs: [join $idle {, }]."
}
puts ""
puts "Each model is written from the routed block and its extracted parasitics, one mode and one"
puts "corner in a session, under that mode's constraints without their set_driving_cell line, so"
puts "that no arc holds the clock port's driving cell. Input checks and output delays count from"
puts "the clock pins, with the block's own clock tree inside them, and the clock tree path arcs"
puts "give that tree's latency. The func models hold scan_en and the scan clocks low, and the shift"
puts "models hold scan_en high and clk and hclk low. The port budgets shape no arc. Path exceptions"
puts "given with -to are left out of the models, which can make them tighter than the block."
puts "The leakage is the timer's for the whole block at the model's corner."
puts "The input checks hold the constraints' on-chip variation derates, but the clock-to-output"
puts "arcs hold none: the chip's own derate on cell delays must apply to the model's arcs, as it"
puts "does in model_check.txt. Without it the outputs' late delays read up to 30 ps short."
puts ""
puts "Other notes"
puts ""
puts "The predictor banks stand in galatia_iq.gds as eight references to fakeram_256x64, whose"
puts "layout the kit does not provide: the chip must merge it."
puts "The parasitics are extracted from the final DEF with the sign-off's cut resistances. The"
puts "kit's extraction rules have one process corner, so both SPEF files hold the same values."
puts "The constraints are written out resolved: each port budget names the register that the"
puts "sign-off helper picks on this layout at the slow corner, and the shift constraints hold the"
puts "chain summary. They source no other file and name no path of the build machine."

# Add read-back results
puts ""
puts "Read-back"
puts ""
set file [open $dir/work/check.log]
puts -nonewline [read $file]
close $file
if {$with_reports} {
  foreach name {ir_results.txt model_check.txt} {
    puts ""
    set file [open $dir/$name]
    puts -nonewline [read $file]
    close $file
  }
}
