# ==============================================================================
# channel_pause.tcl
# Channel pause ECO on the routed release 1.1 block
# ==============================================================================

# Hold repair of the new nets needs the fast corner beside the slow one
if {![info exists ::env(FLOW_CORNERS)] || $::env(FLOW_CORNERS) eq ""} {
  set ::env(FLOW_CORNERS) {slow fast}
}
source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/fences.tcl

set eco_dir   [setting ECO_DIR   $project_dir/build/eco/layout]
set start_db  [setting ECO_FROM  $project_dir/build/final/$design.odb]
set edit_file [setting ECO_EDITS $project_dir/build/eco/plan/edits.tcl]
file mkdir $eco_dir/reports

read_db $start_db
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
set_false_path -from $test_ports

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Each net keeps a signature of its pins and their places, so that only the
# nets whose pins change lose their wires.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set start_cells [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
  }
}
set before [net_signatures]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Gate edits
# ------------------------------------------------------------------------------

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# Register names keep the escaped brackets of the netlist's names, so that
# the netlist and the parasitics written later name them alike
proc eco_inst_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [eco_inst_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$::block findInst $name] ne "NULL" || [$::block findInst [eco_inst_name $name]] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  odb::dbInst_create $::block $cell [eco_inst_name $name]
}

# A port that nothing read until now gets its net here
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
      error "eco: no net or port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $port connect $net
    }
  }
  return $net
}

proc eco_connect {instance pin net} {
  set inst [eco_find_inst $instance]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: no pin $pin on $instance"
  }
  $term connect [eco_find_net $net]
}

proc eco_disconnect {instance pin} {
  set inst [eco_find_inst $instance]
  [$inst findITerm $pin] disconnect
}

set new_cells {}
proc eco_place {instance x y} {
  set inst [eco_find_inst $instance]
  set dbu [$::block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
}

source $edit_file
puts "eco: [llength $new_cells] cells added"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Fillers give way to the new cells, which the legalizer moves around
# locked neighbours
foreach filler $fillers {
  odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair touches only the new cells and the nets whose pins changed
set changed [net_signatures]
set frozen_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $before $name] && [dict get $before $name] eq [dict get $changed $name]} {
    lappend frozen_nets $net
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
foreach net $frozen_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 20
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}


set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location
    if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
      incr moved
    }
  }
}
if {$moved} {
  error "eco: $moved existing cells moved or changed"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set touched {}
set after [net_signatures]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets to route"
set handle [open $eco_dir/reports/touched_nets.txt w]
puts $handle [join [lsort $touched] "\n"]
close $handle

global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt

proc route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

set fences [fence_cell_cuts FAx1_ASAP7_75t_* 0.012]
set drc_report $eco_dir/reports/detail_route.drc.rpt
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  file delete $drc_report
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $drc_report \
    -verbose              1
  set markers [route_markers $drc_report]
  puts "eco: detailed route $attempt leaves $markers markers"
  if {$markers == 0} {
    break
  }
}
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}
save_stage $eco_dir detail_route

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Fillers clear of the new cells come back with their names and places,
# and new fillers close the gaps around the new cells
set boxes {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr added
  }
}
puts "eco: $added cells added with repair"
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$cell getWidth]}]
  set y_end [expr {$y + [$cell getHeight]}]
  set clear 1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x_end > $x0 && $y < $y1 && $y_end > $y0} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: [llength $fillers] fillers, $restored restored"

set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
save_stage $eco_dir routed
