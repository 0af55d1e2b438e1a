# ==============================================================================
# fault_full_reroute.tcl
# Planted fault: every changed net routed anew
# ==============================================================================

# Passed as FLOW_HOOKS, so the ECO run calls it right after the changes. A
# net that only gained a pin then loses its wire too, and its new route can
# push a neighbour aside.
proc hook_eco_changes {} {
  foreach name [dict keys $::changed] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "fault: wires of all [dict size $::changed] changed nets destroyed"
}
