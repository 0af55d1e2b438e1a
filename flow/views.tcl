# ==============================================================================
# views.tcl
# Hand-off views of the routed block at one corner
# ==============================================================================

# Each corner runs in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output and hides hold at the
# top. FLOW_CORNERS names the corner and VIEWS_SDC the constraints, which
# leave out set_driving_cell, since the model would count the port driver
# into every arc. They also leave out the case analysis of the mode, so that
# the model holds the arcs of the scan ports as well.
source [file join [file dirname [info script]] setup.tcl]

set final_dir [setting FINAL_DIR $project_dir/build/final]
set views_dir [setting VIEWS_DIR $project_dir/build/views]
set views_sdc [setting VIEWS_SDC $views_dir/${design}_views.sdc]
set tag       [dict get $corner_tags $corners]

read_db $final_dir/$design.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------

file mkdir $views_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$tag.spef
read_spef $views_dir/${design}_$tag.spef
write_timing_model -library_name ${design}_$tag $views_dir/${design}_$tag.lib

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$tag eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # Taps and fill have no timing view, so the hand-off netlist leaves them out
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $views_dir/$design.v
}
