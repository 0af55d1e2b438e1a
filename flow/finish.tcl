# ==============================================================================
# finish.tcl
# Final DEF and netlist of the routed block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

set route_dir [setting ROUTE_DIR $project_dir/build/route]
set final_dir [setting FINAL_DIR $project_dir/build/final]
set layout    [setting FINAL_FROM $route_dir/${design}_routed.odb]

read_db $layout
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# The netlist with supplies and every cell serves LVS, and the plain one,
# without the fill and decap that have no model, the simulations and the hand-off.
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  foreach size {10 6 4 2 1} {
    lappend filler_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog -remove_cells $filler_cells $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v
write_db $final_dir/$design.odb
