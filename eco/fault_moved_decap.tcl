# ==============================================================================
# fault_moved_decap.tcl
# Planted fault: one decap cell moved by a site
# ==============================================================================

# Passed as FLOW_HOOKS, so the ECO run calls it right after the changes. The
# database refuses to move a fixed cell, so the cell is freed for the move
# and fixed again.
proc hook_eco_changes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 54}] $y
      $inst setPlacementStatus $status
      puts "fault: [$inst getName] moved by one site"
      return
    }
  }
  error "fault: no decap cell to move"
}
