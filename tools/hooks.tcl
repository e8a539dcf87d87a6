# Layout tool hooks

# Raise repair effort
proc hook_session {} {
  set_effort high
}

# List failing paths
proc hook_report {} {
  report_failing_paths -format tsv -max_count 100 -file $::stage_dir/failing_paths.tsv
}
