# ==============================================================================
# fault_held_neighbours.tcl
# Planted fault: neighbours that may never move routed anew
# ==============================================================================

# Passed as FLOW_HOOKS, so the ECO run calls it right after the changes. The
# idle register's clock and scan enable nets, a net of the core reset's
# buffer tree, a tie net of island 01 and a net that loses pin A3 of the
# STATUS bit 1 multiplexer lose their wires and are routed again. Each counts
# as a moved neighbour, and none may move, whatever ECO_NEIGHBOURS allows.
proc hook_eco_changes {} {
  set block [ord::get_db_block]
  set idle  [$block findInst {idle$_DFF_P_}]
  set nets  [list [[$idle findITerm CLK] getNet] [[$idle findITerm SE] getNet]]

  # The core reset register drives one buffer, and the tree fans out after
  # a few levels. A net of ten pins or more is routed long enough to change.
  set reset [[[$block findInst {u_reset_stage.core_stage\[3\]$_DFF_P_}] findITerm QN] getNet]
  while {[llength [$reset getITerms]] < 10} {
    foreach iterm [$reset getITerms] {
      if {[$iterm isInputSignal]} {
        set reset [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  }
  lappend nets $reset [$block findNet spare_i01_tie_net_0]

  set iterm [[$block findInst _082802_] findITerm A3]
  lappend nets [$iterm getNet]
  $iterm disconnect
  puts "fault: _082802_/A3 taken off [[lindex $nets end] getName]"

  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    puts "fault: wire of [$net getName] destroyed"
  }
}
