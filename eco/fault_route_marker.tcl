# ==============================================================================
# fault_route_marker.tcl
# Planted fault: pin access of a changed net blocked
# ==============================================================================

# Passed as FLOW_HOOKS, so the ECO run calls it right after the changes. A
# V1 obstruction over pin B3 of the STATUS bit 1 multiplexer leaves the new
# net eco_status_idle_n no legal way onto the pin.
proc hook_eco_changes {} {
  set block [ord::get_db_block]
  set iterm [[$block findInst _082802_] findITerm B3]
  set box   [$iterm getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V1] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts "fault: V1 obstruction over _082802_/B3"
}
