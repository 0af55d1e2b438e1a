# ==============================================================================
# place.tcl
# Global placement, scan stitching, repair and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/checks.tcl

# Procs of the layout tool's own, which the flow calls where they exist
set hooks [setting FLOW_HOOKS ""]
if {$hooks ne ""} {
  source $hooks
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Every stage leaves a database, and PLACE_FROM restarts the run at a stage
# from the database of the one before.
set stage_order {global_place scan_stitch incremental_place spares repair detail}
set start_stage [setting PLACE_FROM global_place]
if {$start_stage ni $stage_order} {
  error "place: PLACE_FROM must be one of $stage_order"
}
set loaded 0

# Scan enable and scan mode are left free in the layout flow, so that repair
# builds the scan_en tree and the shift paths into SI are timed. Their own
# paths are cut, because the tester drives them at 100 MHz in shift. Sign-off
# holds both by case analysis in each mode. The constraints are checked as
# read, before that change.
proc begins {stage} {
  global stage_order start_stage loaded
  set here [lsearch $stage_order $stage]
  if {$here < [lsearch $stage_order $start_stage]} {
    return 0
  }
  if {!$loaded} {
    if {$here == 0} {
      load_checked_design $::floorplan_dir floorplan
    } else {
      load_checked_design $::place_dir [lindex $stage_order $here-1]
    }
    check_constraints
    set test_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_ports
    set_false_path -from $test_ports
    set_routing_layers -signal M2-M7 -clock M4-M7
    set loaded 1
  }
  puts "place: stage $stage"
  return 1
}

proc report_stage {stage} {
  set folder $::place_dir/reports
  file mkdir $folder
  estimate_parasitics -placement
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "place: %-18s WNS %8.1f ps  TNS %10.1f ps" $stage $wns $tns]
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/$stage.setup.rpt
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Timing-driven at the slow corner, with scan flops and clock gates in
set density 0.65

if {[begins global_place]} {
  # Every tied pin gets a tie cell of its own, placed beside it
  set tie_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $cell -> level]} {
      dict set tie_pins $cell/[string index $level 0] 1
    }
  }
  foreach pin [dict keys $tie_pins] {
    repair_tie_fanout [get_lib_pins */$pin]
  }

  global_placement -timing_driven -density $density
  check_macros
  check_supplies 0
  report_stage global_place
  save_stage $place_dir global_place
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set chain_count 16

if {[begins scan_stitch]} {
  scan_stitch_chains $chain_count $place_dir/${design}_scan_chains_stitched.txt
  save_stage $place_dir scan_stitch
}

# The stitched scan wires are placed in from where the cells stand
if {[begins incremental_place]} {
  global_placement -timing_driven -incremental -density $density
  report_stage incremental_place
  save_stage $place_dir incremental_place
}

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------

# Planned from where the registers stand once the chains are placed in, and
# each spare flop joined to the nearest chain of its clock
if {[begins spares]} {
  spare_insert_islands $place_dir
  spare_join_chains $place_dir/${design}_scan_chains_stitched.txt $place_dir/${design}_scan_chains.txt
  check_supplies 0
  save_stage $place_dir spares
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Every port gets a buffer of its own, so that the outside drive and load
# meet one small cell and no port net runs into the logic.
# Setup is repaired here too, before the clock trees, so that long nets into
# the macro pin channels get their drivers sized while cells can still move.
if {[begins repair]} {
  buffer_ports
  spare_hold logic
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0
  report_stage repair
  save_stage $place_dir repair
}

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

# The specification's aim at detailed placement: setup within 5% of the core
# period, with scan, clock gates, OCV and uncertainty in, before the trees.
if {[begins detail]} {
  detailed_placement
  improve_placement
  check_placement -verbose
  check_macros
  check_supplies
  report_stage detail
  set setup_floor [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
  if {[sta::worst_slack -max] < $setup_floor} {
    error [format "place: setup misses by %.1f ps at detailed placement, beyond the aim of %.1f ps" \
      [sta::worst_slack -max] $setup_floor]
  }
  save_stage $place_dir detail
  file copy -force $place_dir/${design}_detail.def $place_dir/${design}_placed.def
  file copy -force $place_dir/${design}_detail.odb $place_dir/${design}_placed.odb
  write_verilog $place_dir/${design}_placed.v
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $place_dir/reports
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# The scan enable tree, counted by its drivers and their largest fanout
set block [ord::get_db_block]
set enable_buffers 0
set enable_fanout 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    incr loads
    set cell [[[$term getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      incr enable_buffers
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
puts "place: scan_en tree of $enable_buffers buffers, largest fanout $enable_fanout"

if {[info procs hook_after_reports] ne ""} {
  hook_after_reports
}
