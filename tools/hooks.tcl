# Layout tool hooks

# Raise repair effort
proc hook_session {} {
  set_effort high
}

# List failing paths
proc hook_report {} {
  report_failing_paths -format tsv -max_count 100 -file $::stage_dir/failing_paths.tsv
}

# Build clock trees
# The limits on slew and skew are options of laypnr's own. The upper half of the levels get
# double spacing, because without it the long nets of a gated subtree picked up coupling and
# its flops came out up to 18 ps later after routing than on the global-route estimate.
proc hook_clock_tree {} {
  global flow
  clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end] \
    -max_slew $flow(clock_slew) -max_skew $flow(clock_skew) -apply_ndr half
}

# Repair on extracted wires
proc hook_routed_repair {} {
  global flow
  repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin $flow(hold_margin) \
    -extract_args "-ext_model_file $flow(platform)/rcx_patterns.rules"
}

# Count router violations
proc hook_route_check {} {
  detailed_route -check_only -output_drc $::stage_dir/drc.rpt
}

# Read workload activity
# The sign-off command's activity file ends in a loop over timer commands that laypnr
# lacks, so only its settings lines are run, into ::so::activity.
proc hook_read_activity {} {
  namespace eval ::so {}
  set file [open $::activity_file]
  while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
    }
  }
  close $file
}
