# ==============================================================================
# route.tcl
# Global route, repair, detailed route and filler
# ==============================================================================

# Repair after the global route works at SS and FF, as after the tree.
if {![info exists ::env(FLOW_CORNERS)] || $::env(FLOW_CORNERS) eq ""} {
  set ::env(FLOW_CORNERS) {slow fast}
}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/fences.tcl

set cts_dir   [setting CTS_DIR   $project_dir/build/cts]
set route_dir [setting ROUTE_DIR $project_dir/build/route]
set hooks [setting FLOW_HOOKS ""]
if {$hooks ne ""} {
  source $hooks
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# ROUTE_FROM restarts the run at a stage from the database of the one before
set stage_order {global_route decap detail_route fill}
set start_stage [setting ROUTE_FROM global_route]
if {$start_stage ni $stage_order} {
  error "route: ROUTE_FROM must be one of $stage_order"
}

set here [lsearch $stage_order $start_stage]
if {$here == 0} {
  read_db $cts_dir/${design}_cts.odb
} else {
  read_db $route_dir/${design}_[lindex $stage_order $here-1].odb
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
check_constraints

set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
set_false_path -from $test_ports

# The tree runs on M4 and above, M1 carries the rails and pin access, and
# nothing goes above M7.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc begins {stage} {
  expr {[lsearch $::stage_order $stage] >= [lsearch $::stage_order $::start_stage]}
}

proc report_stage {stage parasitics} {
  set folder $::route_dir/reports
  file mkdir $folder
  if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $folder/$stage.spef
    read_spef $folder/$stage.spef
  } else {
    estimate_parasitics -global_routing
  }
  puts [format "route: %-12s WNS %7.1f ps  TNS %9.1f ps  hold %6.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  report_design_area
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/$stage.electrical.rpt
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Detailed routing starts only from a route without overflow and with setup
# within 1% of the period, since later repair on routed wires is slow. The
# repair aims at 70 ps, because runs that differ only in the thread count
# end 40 ps apart when it stops at a few ps, and the release must keep the
# slack of the one before.
set setup_margin [setting ROUTE_SETUP_MARGIN 70]
set hold_margin  10
set setup_floor  [expr {-0.01 * [get_property [get_clocks core_clk] period]}]

if {[begins global_route]} {
  file mkdir $route_dir/reports
  global_route -congestion_report_file $route_dir/reports/congestion.rpt
  report_stage global_route_initial routed

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $route_dir/reports/congestion_repair.rpt

  save_stage $route_dir global_route
  report_stage global_route routed
  set worst [sta::worst_slack -max]
  if {$worst < $setup_floor} {
    error [format "route: setup misses by %.1f ps at global route, so detailed routing is not started" $worst]
  }
}

# ------------------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------------------

# Decap goes into every gap that the smallest one fits, before the detailed
# route, so that the router sees its M1 shapes. Plain fillers take what is
# left, because the placer stops on a gap that its cells cannot fill. Each
# gap takes the threshold voltage of its neighbours, so every flavour is
# offered.
set decap_cells {}
foreach vt $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# The spares' open pins are reached only by a later ECO, so each island's
# rows keep plain fill for one decap width beyond the island.
proc clear_decap_at_spares {margin} {
  set block [ord::get_db_block]
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_i([0-9]+)_} [$inst getName] -> island]} {
      dict lappend islands $island [$inst getBBox]
    }
  }
  set areas {}
  dict for {island boxes} $islands {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend areas [list [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "route: $removed decap cells cleared beside [dict size $islands] spare islands"
}

if {[begins decap]} {
  filler_placement [concat $decap_cells $filler_cells]
  clear_decap_at_spares [[[ord::get_db] findMaster DECAPx1_ASAP7_75t_R] getWidth]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supplies
  set count 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      incr count
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "route: %d decap cells, %.1f um2" $count [expr {$area / double($dbu * $dbu)}]]
  save_stage $route_dir decap
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

proc route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# ASAP7 states no antenna rules, so the repair finds nothing, but it stays
# for a stack whose LEF does. A route that ends with markers goes on from its
# own wires, which closes the last knots at the macro pin edges.
set route_attempts 3

if {[begins detail_route]} {
  set fences [fence_cell_cuts FAx1_ASAP7_75t_* 0.012]
  repair_antennas
  set drc_report $route_dir/reports/detail_route.drc.rpt
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    file delete $drc_report
    detailed_route \
      -bottom_routing_layer M2 \
      -top_routing_layer    M7 \
      -output_drc           $drc_report \
      -verbose              1
    set markers [route_markers $drc_report]
    puts "route: detailed route $attempt leaves $markers markers"
    if {$markers == 0} {
      break
    }
  }
  if {$markers && [info procs hook_route_markers] ne ""} {
    hook_route_markers
  }
  foreach fence $fences {
    odb::dbObstruction_destroy $fence
  }
  save_stage $route_dir detail_route
  check_antennas -report_file $route_dir/reports/antenna.rpt
  report_stage detail_route extracted
}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Every gap is filled ahead of the route, so this finds none unless a repair
# has moved a cell since.

if {[begins fill]} {
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supplies
  save_stage $route_dir fill
  file copy -force $route_dir/${design}_fill.odb $route_dir/${design}_routed.odb
  file copy -force $route_dir/${design}_fill.def $route_dir/${design}_routed.def
  report_stage fill extracted
}

if {[info procs hook_after_route] ne ""} {
  hook_after_route
}
