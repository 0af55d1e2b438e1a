# ==============================================================================
# eco.tcl
# Repair round on the routed block at sign-off parasitics
# ==============================================================================

if {![info exists ::env(FLOW_CORNERS)] || $::env(FLOW_CORNERS) eq ""} {
  set ::env(FLOW_CORNERS) {slow fast}
}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/fences.tcl

set route_dir  [setting ROUTE_DIR $project_dir/build/route]
set eco_dir    [setting ECO_DIR   $project_dir/build/eco]
set parasitics [setting SIGNOFF_PARASITICS $project_dir/build/signoff/$design/parasitics]
set layout     [setting ECO_FROM  $route_dir/${design}_routed.odb]
file mkdir $eco_dir/reports

read_db $layout
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
check_constraints

set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
set_false_path -from $test_ports
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------------------

# Repair judges the same wires as sign-off, each corner from its own file
foreach {corner tag} {slow SS fast FF} {
  set spef [lindex [glob -nocomplain $parasitics/*$tag*.spef] 0]
  if {$spef eq ""} {
    error "eco: no sign-off parasitics for $tag in $parasitics"
  }
  read_spef -corner $corner $spef
}

proc report_round {name} {
  puts [format "eco: %-8s WNS %7.1f ps  TNS %9.1f ps  hold %6.1f ps" $name \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::eco_dir/reports/$name.electrical.rpt
  report_checks -path_delay max -group_path_count 10 -digits 1 > $::eco_dir/reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $::eco_dir/reports/$name.hold.rpt
}
report_round before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each net keeps a signature of its pins and their places, so that only the
# nets that repair touched lose their wires below.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_signatures]

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Cells that repair left alone stay where they are, and new or resized cells
# are legalized around them.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set touched 0
set after [net_signatures]
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

set fences [fence_cell_cuts FAx1_ASAP7_75t_* 0.012]
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $eco_dir/reports/detail_route.drc.rpt \
  -verbose              1
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement
check_supplies
save_stage $eco_dir eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/reports/eco.spef
read_spef $eco_dir/reports/eco.spef
report_round after
