# ==============================================================================
# laypnr_hooks.tcl
# Layout tool commands at the flow's hook points
# ==============================================================================

# The flow calls hook_NAME where a proc of that name exists, and passes this
# file as FLOW_HOOKS.

# Worst late path of each register group with its cause, and the congestion
# that a global route of the placed design would meet
proc hook_after_reports {} {
  set reports $::place_dir/reports
  report_failing_paths -format tsv -slack_max 50 -max_count 60 -file $reports/failing_paths.tsv
  check_routability -allow_congestion -report_file $reports/congestion.rpt
}

# Markers that repeated detailed routes leave are mended on the routed wires
proc hook_route_markers {} {
  set left [finish_route]
  puts "route: finish_route leaves $left markers"
}

# Opens, dead ends and rings of the ECO's wiring stop the metal-only ECO
proc hook_eco_routed {} {
  set faults [check_wiring]
  if {$faults} {
    error "eco: check_wiring finds $faults wiring faults"
  }
  puts "eco: check_wiring finds no wiring fault"
}
