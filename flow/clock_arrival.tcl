# ==============================================================================
# clock_arrival.tcl
# Mean clock arrival at the registers, one mode and corner
# ==============================================================================

# The port budgets of a mode count from this mean. It is measured on the
# final layout with the parasitics of the hand-off views, under the mode's
# own constraints, and written as one line a clock in ps.
source [file join [file dirname [info script]] setup.tcl]

set final_dir    [setting FINAL_DIR $project_dir/build/final]
set views_dir    [setting VIEWS_DIR $project_dir/build/views]
set mode_sdc     [setting MODE_SDC $func_sdc]
set tag          [dict get $corner_tags $corners]
set arrival_file [setting ARRIVAL_FILE $views_dir/arrival_$tag.txt]

read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $views_dir/${design}_$tag.spef

set lines {}
foreach clock [all_clocks] {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "clock_arrival: [get_name $clock] reaches no register at $tag"
  }
  lappend lines [format "%-10s %8.2f" [get_name $clock] $mean]
}

set handle [open $arrival_file w]
puts $handle [join [lsort $lines] \n]
close $handle
puts "clock_arrival: $tag [file tail $mode_sdc]\n[join [lsort $lines] \n]"
