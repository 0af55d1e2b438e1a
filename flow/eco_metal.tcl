# ==============================================================================
# eco_metal.tcl
# Metal-only ECO on the spare cells of the routed block
# ==============================================================================

if {![info exists ::env(FLOW_CORNERS)] || $::env(FLOW_CORNERS) eq ""} {
  set ::env(FLOW_CORNERS) {slow fast}
}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/fences.tcl

set route_dir [setting ROUTE_DIR      $project_dir/build/route]
set eco_dir   [setting ECO_METAL_DIR  $project_dir/build/eco_metal]
set layout    [setting ECO_METAL_FROM $route_dir/${design}_routed.odb]
set changes   [setting ECO_CHANGES    ""]
set hooks     [setting FLOW_HOOKS     ""]
if {$changes eq "" || ![file exists $changes]} {
  error "eco: no change list, ECO_CHANGES is '$changes'"
}
if {$hooks ne ""} {
  source $hooks
}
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
# Cells in place
# ------------------------------------------------------------------------------

# Every cell, fill and decap included, keeps its master, place, orientation
# and status from the start database to the written one.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc check_cells_in_place {start stage} {
  set now [cell_places]
  set faults {}
  dict for {name place} $start {
    if {![dict exists $now $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $now $name] ne $place} {
      lappend faults "$name changed from {$place} to {[dict get $now $name]}"
    }
  }
  dict for {name place} $now {
    if {![dict exists $start $name]} {
      lappend faults "$name added"
    }
  }
  if {[llength $faults]} {
    error "eco: $stage: [llength $faults] cells added, removed, moved or resized, first: [lindex $faults 0]"
  }
  puts "eco: $stage: all [dict size $now] cells in place"
}

set start_places [cell_places]

# ------------------------------------------------------------------------------
# Wires of unchanged nets
# ------------------------------------------------------------------------------

# The router may move a routed neighbour to make way. Each net's wire is
# kept as its raw path data, so that any net outside the change list whose
# wire differs from the start stops the run.
proc wire_paths {} {
  set paths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set paths [$net getName] $data
  }
  return $paths
}

proc check_other_wires {start changed} {
  set now [wire_paths]
  set moved {}
  foreach name [lsort -unique [concat [dict keys $start] [dict keys $now]]] {
    foreach paths {start now} {
      if {![dict exists [set $paths] $name]} {
        dict set $paths $name none
      }
    }
    if {![dict exists $changed $name] && [dict get $start $name] ne [dict get $now $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    set handle [open $::eco_dir/reports/moved_wires.txt w]
    foreach name $moved {
      puts $handle "$name\n  start [dict get $start $name]\n  now   [dict get $now $name]"
    }
    close $handle
    error "eco: [llength $moved] nets outside the change list have other wires, first: [lrange $moved 0 9]"
  }
  puts "eco: wires of every net outside the change list as at the start"
}

set start_wires [wire_paths]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Connection changes
# ------------------------------------------------------------------------------

# A change list holds one change a line, applied in order:
#   net NAME               new net
#   disconnect INST PIN    pin taken off its net
#   connect INST PIN NET   open pin put on a net
# Names are written as the database holds them, and # starts a comment.
set block   [ord::get_db_block]
set changed [dict create]
set cut     [dict create]
set touched [dict create]
set held    {}

proc signal_pin {inst_name pin_name where} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    error "eco: $where: $inst_name ([[$inst getMaster] getName]) has no signal pin $pin_name"
  }
  dict set ::touched $inst_name 1
  free_dont_touch $inst
  return $iterm
}

# The database refuses new connections on dont_touch cells and nets, which
# every spare carries. The mark is lifted for the edit and put back after.
proc free_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

set handle [open $changes]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  set where "[file tail $changes]:$number"
  switch -- [lindex $words 0]:[llength $words] {
    net:2 {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: $where: net $name exists"
      }
      odb::dbNet_create $block $name
      dict set changed $name 1
    }
    disconnect:3 {
      set iterm [signal_pin {*}[lrange $words 1 2] $where]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: $where: [join [lrange $words 1 2] /] is not connected"
      }
      free_dont_touch $net
      $iterm disconnect
      dict set changed [$net getName] 1
      dict set cut [$net getName] 1
    }
    connect:4 {
      set iterm [signal_pin {*}[lrange $words 1 2] $where]
      set net [$block findNet [lindex $words 3]]
      if {$net eq "NULL"} {
        error "eco: $where: no net [lindex $words 3]"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "eco: $where: [join [lrange $words 1 2] /] is on [[$iterm getNet] getName], disconnect it first"
      }
      free_dont_touch $net
      $iterm connect $net
      dict set changed [$net getName] 1
    }
    default {
      error "eco: $where: cannot read '[string trim $line]'"
    }
  }
}
close $handle
foreach object $held {
  $object setDoNotTouch 1
}

# Each changed net that has a load has exactly one driver
set drive_faults {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads && !$drivers)} {
    lappend drive_faults "$name has $drivers drivers and $loads loads"
  }
}
if {[llength $drive_faults]} {
  error "eco: [llength $drive_faults] changed nets badly driven, first: [lindex $drive_faults 0]"
}
puts "eco: [dict size $changed] nets changed on [dict size $touched] cells"

if {[info procs hook_eco_changes] ne ""} {
  hook_eco_changes
}
check_cells_in_place $start_places "after the changes"

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A net that lost a pin loses its wire, which still reaches that pin. A net
# that only gained pins keeps its wire and is extended to them, because a
# long net routed anew pushes its neighbours aside.
destroy_wires [dict keys $cut]
global_route -end_incremental

proc route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

set drc_report $eco_dir/reports/detail_route.drc.rpt
set fences     [fence_cell_cuts FAx1_ASAP7_75t_* 0.012]
file delete $drc_report
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $drc_report \
  -verbose              1
set markers [route_markers $drc_report]
puts "eco: detailed route leaves $markers markers"
if {$markers && [info procs hook_route_markers] ne ""} {
  hook_route_markers
}
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

check_cells_in_place $start_places "after routing"
check_other_wires $start_wires $changed
if {[info procs hook_eco_routed] ne ""} {
  hook_eco_routed
}
check_placement
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set handle [open $eco_dir/reports/nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
puts "eco: [dict size $changed] nets rerouted"

# Spare cells by state, for the next change list. A spare is free while
# every input but its clock and scan pins hangs on a tie net.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_i[0-9]{2}_} [$inst getName]] && ![string match spare_i*_tie_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
set handle [open $eco_dir/reports/spares.txt w]
puts $handle [format "%-28s %-22s %9s %9s  %s" cell master x_um y_um state]
foreach entry [lsort -index 0 $spares] {
  set inst [lindex $entry 1]
  set state free
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}
        && ([$iterm getNet] eq "NULL" || ![string match spare_i*_tie_* [[$iterm getNet] getName]])} {
      set state used
    }
  }
  lassign [$inst getLocation] x y
  puts $handle [format "%-28s %-22s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $state]
}
close $handle

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/reports/eco.spef
read_spef $eco_dir/reports/eco.spef
puts [format "eco: after    WNS %7.1f ps  TNS %9.1f ps  hold %6.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
set through {}
foreach name [dict keys $changed] {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    lappend through $net
  }
}
if {[llength $through]} {
  report_checks -path_delay max -through $through -digits 1 > $eco_dir/reports/changed_nets.setup.rpt
  report_checks -path_delay min -through $through -digits 1 > $eco_dir/reports/changed_nets.hold.rpt
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# The plain netlist leaves out fill and decap, which have no function
set no_function {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend no_function [$master getName]
    }
  }
}
write_db  $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells $no_function $eco_dir/$design.v
write_verilog -include_pwr_gnd $eco_dir/${design}_power.v
