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

set route_dir  [setting ROUTE_DIR      $project_dir/build/route]
set eco_dir    [setting ECO_METAL_DIR  $project_dir/build/eco_metal]
set layout     [setting ECO_METAL_FROM $route_dir/${design}_routed.odb]
set changes    [setting ECO_CHANGES    ""]
set neighbours [setting ECO_NEIGHBOURS 0]
set plan       [setting ECO_PLAN       0]
set hooks      [setting FLOW_HOOKS     ""]
if {$changes eq "" || ![file exists $changes]} {
  error "eco: no change list, ECO_CHANGES is '$changes'"
}
if {![string is digit -strict $neighbours]} {
  error "eco: ECO_NEIGHBOURS is '$neighbours', not a count of nets"
}

# FLOW_HOOKS may name several files separated by commas, so that a planted
# fault can run beside the flow's own hooks. A later file's proc replaces an
# earlier one of the same name.
foreach hook [split $hooks ,] {
  if {$hook ne ""} {
    source $hook
  }
}
file mkdir $eco_dir/reports
file delete $eco_dir/reports/moved_wires.txt $eco_dir/reports/resolved.txt \
  $eco_dir/reports/neighbours.txt $eco_dir/reports/nets.txt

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

# The router may move a routed neighbour to make way for a changed net. No
# neighbour may move unless ECO_NEIGHBOURS allows it, and then at most that
# many, each a plain signal net that keeps exactly its pins, and each counts
# as a rerouted net. A net's wire is kept as its raw path data, so that any
# net outside the change list whose wire differs at the end has moved.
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

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc moved_neighbours {start changed allowed} {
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
  if {![llength $moved]} {
    puts "eco: wires of every net outside the change list as at the start"
    return {}
  }
  set handle [open $::eco_dir/reports/moved_wires.txt w]
  foreach name $moved {
    puts $handle "$name\n  start [dict get $start $name]\n  now   [dict get $now $name]"
  }
  close $handle
  if {[llength $moved] > $allowed} {
    error "eco: [llength $moved] nets outside the change list have other wires,\
      ECO_NEIGHBOURS allows $allowed, first: [lrange $moved 0 9]"
  }
  return $moved
}

set start_wires [wire_paths]
set start_pins  [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Connection changes
# ------------------------------------------------------------------------------

# A change list holds one change a line, applied in order:
#   tap NET MASTER END...  fingerprint of a numbered net, ahead of any change
#   net NAME               new net
#   disconnect INST PIN    pin taken off its net
#   connect INST PIN NET   open pin put on a net
# INST is the database's name, a register's RTL name without the synthesis
# suffix from $ on (u_csr_axil.error[1]), where a bus name finds each of its
# bits, or driver(NET) for the cell that drives NET. NET is the database's
# name, INST/PIN for the net on that pin, or port:NAME for the net on that
# port. Brackets may be escaped or not. A name is looked up when its line
# is applied and must find exactly one object, and # starts a comment. A
# release's list names nothing that the layout's repair made up (netNNNN,
# rebufferNNNN, holdNNNN), so that it holds on a rebuilt layout.
#
# Synthesis numbers its own nets and cells (_021895_), and another synthesis
# may give the same number to another signal, which would still be found
# once. So each numbered name that a change uses needs a tap line first: the
# master of the net's driver (port for an input port) and the registers,
# macros and input ports of its fan-in cone, which the stage compares with
# the start database before it changes anything.
set block     [ord::get_db_block]
set changed   [dict create]
set cut       [dict create]
set touched   [dict create]
set held      {}
set resolved  {}
set created   [dict create]
set tapped    [dict create]
set registers {}

proc plain_name {name} {
  regsub -all {\\(.)} $name {\1}
}

# The database escapes the brackets of instance names, not those of nets
proc spellings {name} {
  set plain [plain_name $name]
  return [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]]
}

proc find_insts {name where} {
  set found {}
  if {[regexp {^driver\((.+)\)$} $name -> net_name]} {
    foreach iterm [[one_object net $net_name [find_nets $net_name $where] $where] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [$iterm getInst]
      }
    }
    return $found
  }
  foreach spelling [spellings $name] {
    set inst [$::block findInst $spelling]
    if {$inst ne "NULL"} {
      lappend found $inst
    }
  }
  if {![llength $::registers]} {
    foreach inst [$::block getInsts] {
      set plain [plain_name [$inst getName]]
      set end [string first \$ $plain]
      if {$end > 0} {
        lappend ::registers [string range $plain 0 $end-1] $inst
      }
    }
  }
  set base [plain_name $name]
  set length [string length $base]
  foreach {register inst} $::registers {
    if {[string equal -length $length $base $register]
        && [regexp {^(\[[0-9]+\])*$} [string range $register $length end]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_nets {name where} {
  set found {}
  if {[string match port:* $name]} {
    foreach spelling [spellings [string range $name 5 end]] {
      set bterm [$::block findBTerm $spelling]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend found [$bterm getNet]
      }
    }
    return $found
  }
  foreach spelling [spellings $name] {
    set net [$::block findNet $spelling]
    if {$net ne "NULL"} {
      lappend found $net
    }
  }
  if {![llength $found] && [regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set iterm [[one_object instance $inst_name [find_insts $inst_name $where] $where] findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend found [$iterm getNet]
    }
  }
  return $found
}

# Each name with what it found is printed and recorded once
proc one_object {kind name objects where} {
  set names {}
  foreach object $objects {
    dict set names [$object getName] $object
  }
  if {![dict size $names]} {
    error "eco: $where: $name finds nothing"
  }
  if {[dict size $names] > 1} {
    error "eco: $where: $name finds [dict size $names] objects: [join [lrange [lsort [dict keys $names]] 0 4] {, }]"
  }
  set found [lindex [dict keys $names] 0]
  if {![dict exists $::resolved "$kind $name $found"]} {
    dict set ::resolved "$kind $name $found" [list $where $kind $name $found]
    puts "eco: $where: $name is $kind $found"
  }
  return [dict get $names $found]
}

proc signal_pin {inst_name pin_name where} {
  set inst [one_object instance $inst_name [find_insts $inst_name $where] $where]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    error "eco: $where: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin_name"
  }
  dict set ::touched [$inst getName] 1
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

# Registers, latches, clock gates and macros end a fan-in cone
proc is_state {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]}
}

proc cone_ends {net} {
  set seen [dict create]
  set ends [dict create]
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ends port:[$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_state [$inst getMaster]]} {
        set name [plain_name [$inst getName]]
        set end  [string first \$ $name]
        dict set ends [expr {$end > 0 ? [string range $name 0 $end-1] : $name}] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  lsort [dict keys $ends]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return none
}

proc check_tap {name master ends where} {
  set net   [one_object net $name [find_nets $name $where] $where]
  set found [cone_ends $net]
  set ends  [lsort [lmap end $ends {plain_name $end}]]
  set faults {}
  if {[net_driver $net] ne $master} {
    lappend faults "driver [net_driver $net], $master recorded"
  }
  set missing {}
  foreach end $ends {
    if {$end ni $found} {
      lappend missing $end
    }
  }
  set extra {}
  foreach end $found {
    if {$end ni $ends} {
      lappend extra $end
    }
  }
  if {[llength $missing]} {
    lappend faults "cone lacks [join [lrange $missing 0 4] { }]"
  }
  if {[llength $extra]} {
    lappend faults "cone also reaches [join [lrange $extra 0 4] { }]"
  }
  if {[llength $faults]} {
    error "eco: $where: $name is not the recorded tap: [join $faults {; }]"
  }
  foreach number [regexp -all -inline {_[0-9]+_} $name] {
    dict set ::tapped $number 1
  }
  puts "eco: $where: tap $name matches, driver $master, [llength $found] cone ends"
}

# A synthesis number that no tap line has checked stops the stage. A tap on
# a cell's output pin covers the cell's other pins too.
proc check_tapped {names where} {
  foreach name $names {
    foreach number [regexp -all -inline {_[0-9]+_} $name] {
      if {![dict exists $::tapped $number]} {
        error "eco: $where: $name holds the synthesis number $number, which no tap line ahead of it checks"
      }
    }
  }
}

puts "eco: change list $changes"
set handle [open $changes]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  set where "line $number"
  if {[lindex $words 0] eq "tap"} {
    if {[llength $words] < 4} {
      error "eco: $where: cannot read '[string trim $line]'"
    }
    if {[dict size $changed]} {
      error "eco: $where: tap lines must come ahead of every change"
    }
    check_tap [lindex $words 1] [lindex $words 2] [lrange $words 3 end] $where
    continue
  }
  check_tapped [lrange $words 1 end] $where
  switch -- [lindex $words 0]:[llength $words] {
    net:2 {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: $where: net $name exists"
      }
      odb::dbNet_create $block $name
      dict set changed $name 1
      dict set created $name 1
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
      set net [one_object net [lindex $words 3] [find_nets [lindex $words 3] $where] $where]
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

set handle [open $eco_dir/reports/resolved.txt w]
puts $handle "# Generated by flow/eco_metal.tcl from $changes"
puts $handle [format "%-6s %-9s %-40s %s" line kind name found]
foreach entry [dict values $resolved] {
  lassign $entry where kind name found
  puts $handle [format "%-6s %-9s %-40s %s" [lindex $where 1] $kind $name $found]
}
close $handle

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

# A plan run stops here and writes the changed, unrouted layout, whose new
# paths are then timed on wires estimated from the placement
if {$plan} {
  write_def $eco_dir/${design}_plan.def
  puts "eco: plan written, nothing routed"
  exit
}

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
# that only gained pins keeps its wire as the route starts, because a long
# net routed anew pushes its neighbours aside. The router can still rip it
# up, so reports/nets.txt marks these nets extended, and the wire report
# after the stage tells how much of each start wire was kept.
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

# The router's report is that of its last iteration, before the repair hook,
# so the written wires are checked again over the whole block.
set check_report $eco_dir/reports/route_check.drc.rpt
file delete $check_report
drt::check_drc -output_file $check_report
if {![file exists $check_report]} {
  error "eco: the route check wrote no report $check_report"
}
set handle [open $check_report]
set text   [read $handle]
close $handle
foreach line [split $text \n] {
  if {$line ne "" && ![regexp {^(violation type:|\s+srcs:|\s+bbox = )} $line]} {
    error "eco: route check report line not understood: $line"
  }
}
set markers [regexp -all -line {^violation type} $text]
if {$markers} {
  set type   ?
  set shapes ?
  set layer  ?
  regexp {violation type: *([^\n]*)\n\s*srcs: *([^\n]*)\n[^\n]* on Layer (\S+)} $text -> type shapes layer
  error "eco: $markers route markers left after the route and its repair,\
    first: $type on $layer ([string trim $shapes])"
}
puts "eco: route check finds no marker"

check_cells_in_place $start_places "after routing"

# ------------------------------------------------------------------------------
# Moved neighbours
# ------------------------------------------------------------------------------

# The database types clock nets as CLOCK, but scan enable and reset nets as
# plain signals. Those are taken as the nets of the test and reset ports and
# of the reset staging's register outputs, with the trees of buffers and
# inverters that they drive.
proc is_repeater {master} {
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    switch -- [$mterm getSigType]:[$mterm getIoType] {
      SIGNAL:INPUT  { incr inputs }
      SIGNAL:OUTPUT { incr outputs }
      POWER:INOUT - GROUND:INOUT {}
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# The reason why a moved neighbour may not move, or nothing
proc neighbour_fault {name test_nets} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return "is gone"
  }
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    return "is a [string tolower [$net getSigType]] net"
  }
  if {[$net isDoNotTouch]} {
    return "is dont_touch"
  }
  if {[dict exists $test_nets $name]} {
    return "is a scan enable or reset net"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return "is on clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[$net getWire] eq "NULL"} {
    return "has lost its wire"
  }
  if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
    return "has other pins than at the start"
  }
  return ""
}

set moved [moved_neighbours $start_wires $changed $neighbours]
if {[llength $moved]} {
  set sources {}
  foreach port {scan_en scan_mode rst_n s_axil_aresetn} {
    lappend sources [[$block findBTerm $port] getNet]
  }
  foreach inst [$block getInsts] {
    if {[string match {u_reset_stage.*$*} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend sources [$iterm getNet]
        }
      }
    }
  }
  set test_nets [dict create]
  while {[llength $sources]} {
    set net     [lindex $sources end]
    set sources [lrange $sources 0 end-1]
    if {[dict exists $test_nets [$net getName]]} {
      continue
    }
    dict set test_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sources [$output getNet]
        }
      }
    }
  }

  set faults {}
  foreach name $moved {
    set fault [neighbour_fault $name $test_nets]
    if {$fault ne ""} {
      lappend faults "$name $fault"
    }
  }
  if {[llength $faults]} {
    error "eco: [llength $faults] moved neighbours may not move: [join [lrange $faults 0 4] {; }]"
  }
  puts "eco: [llength $moved] neighbours moved, ECO_NEIGHBOURS allows $neighbours: $moved"
}

if {[info procs hook_eco_routed] ne ""} {
  hook_eco_routed
}
check_placement
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set handle [open $eco_dir/reports/neighbours.txt w]
puts $handle "# Generated by flow/eco_metal.tcl from $changes, ECO_NEIGHBOURS $neighbours"
puts $handle [format "%-32s %5s %9s" net pins wire_um]
foreach name $moved {
  set net [$block findNet $name]
  puts $handle [format "%-32s %5d %9.3f" $name [llength [net_pins $net]] [expr {[[$net getWire] getLength] / 1000.0}]]
}
close $handle

# Sign-off's frozen check counts every net whose wire changed
set handle [open $eco_dir/reports/nets.txt w]
puts $handle "# Generated by flow/eco_metal.tcl from $changes"
foreach name [lsort [dict keys $changed]] {
  set kind [expr {[dict exists $created $name] ? "new" : [dict exists $cut $name] ? "cut" : "extended"}]
  puts $handle [format "%-32s %s" $name $kind]
}
foreach name [lsort $moved] {
  puts $handle [format "%-32s neighbour" $name]
}
close $handle
puts "eco: [expr {[dict size $changed] + [llength $moved]}] nets rerouted,\
  [dict size $changed] changed and [llength $moved] neighbours"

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
