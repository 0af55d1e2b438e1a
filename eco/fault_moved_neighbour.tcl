# ==============================================================================
# fault_moved_neighbour.tcl
# Planted fault: a neighbour of the change routed anew
# ==============================================================================

# Passed as FLOW_HOOKS, so the ECO run calls it right after the changes. Pin
# B2 of the STATUS bit 1 multiplexer sits beside the changed pin B3, and its
# net loses its wire, so the router lays it again on another path as it
# would for a neighbour that it moves aside.
proc hook_eco_changes {} {
  set net [[[[ord::get_db_block] findInst _082802_] findITerm B2] getNet]
  odb::dbWire_destroy [$net getWire]
  puts "fault: wire of [$net getName] on _082802_/B2 destroyed"
}
