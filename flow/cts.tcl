# ==============================================================================
# cts.tcl
# Clock trees, timing repair and legalization
# ==============================================================================

# Setup is repaired at SS and hold at FF, so both corners are loaded.
if {![info exists ::env(FLOW_CORNERS)] || $::env(FLOW_CORNERS) eq ""} {
  set ::env(FLOW_CORNERS) {slow fast}
}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/spares.tcl

set cts_dir [setting CTS_DIR $project_dir/build/cts]
set hooks [setting FLOW_HOOKS ""]
if {$hooks ne ""} {
  source $hooks
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# CTS_FROM restarts the run at a stage from the database of the one before
set stage_order {tree repair detail}
set start_stage [setting CTS_FROM tree]
if {$start_stage ni $stage_order} {
  error "cts: CTS_FROM must be one of $stage_order"
}

proc free_test_ports {} {
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  set_false_path -from $test_ports
}

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M7, and M5 has 19.
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Port delays follow the tree only once the SDC is read with the tree built.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_checked_sdc $::func_sdc
  set_propagated_clock [all_clocks]
}

set here [lsearch $stage_order $start_stage]
if {$here == 0} {
  load_checked_design $place_dir placed
} else {
  read_db $cts_dir/${design}_[lindex $stage_order $here-1].odb
  source $platform_dir/setRC.tcl
  read_tree_constraints
}
check_constraints
free_test_ports
set_clock_wires

proc begins {stage} {
  expr {[lsearch $::stage_order $stage] >= [lsearch $::stage_order $::start_stage]}
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Clock arrival at the registers of each clock and corner, the spread of the
# port registers about the mean, and each macro clock pin against that mean
proc report_clock_arrivals {file_name} {
  set handle [open $file_name w]
  set inputs [get_ports -filter "direction == input" {cmd_* ext_* cpl_* chan_* rtn_* s_axil_*}]
  set inputs [lsearch -all -inline -not -exact $inputs [get_ports s_axil_aclk]]
  set inputs [lsearch -all -inline -not -exact $inputs [get_ports s_axil_aresetn]]
  set outputs [get_ports -filter "direction == output" *]
  set port_names [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    dict set port_names [get_full_name [[$path_end pin] instance]] 1
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    dict set port_names [get_full_name [[lindex [[$path_end path] pins] 0] instance]] 1
  }

  foreach clock_name {core_clk axil_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock_name] {
      set mean [::clock_arrival::mean $pins]
      set times [dict values $pins]
      set port_gap 0.0
      set port_count 0
      dict for {pin time} $pins {
        if {[dict exists $port_names [get_full_name [$pin instance]]]} {
          set port_gap [expr {max($port_gap, abs($time - $mean))}]
          incr port_count
        }
      }
      puts $handle [format "%-8s %-5s registers %5d  mean %6.1f  min %6.1f  max %6.1f  port registers %4d within %5.1f ps" \
        $clock_name $corner [dict size $pins] $mean [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $port_count $port_gap]
      if {$clock_name ne "core_clk"} {
        continue
      }
      foreach macro [get_cells -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -of_objects $macro -filter "is_clock == true"] {
          with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
          if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts $handle [format "  %-5s %-60s %6.1f  (%+6.1f from the mean)" $corner \
              [get_full_name $pin] [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
          }
        }
      }
    }
  }
  close $handle
}

# Hold at the macro inputs at FF, which sizes the room for hold buffers in
# front of each macro
proc report_macro_hold {file_name} {
  set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] \
    -filter "direction == input && is_clock == false"]
  report_checks -path_delay min -scene fast -to $macro_inputs -group_path_count 20 \
    -endpoint_path_count 1 -format end -digits 1 > $file_name
  set missing 0
  set worst 0.0
  foreach pin $macro_inputs {
    set slack [get_property $pin slack_min]
    if {$slack < 0} {
      incr missing
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts [format "cts: %d of %d macro inputs miss hold at FF, worst %.1f ps" \
    $missing [llength $macro_inputs] $worst]
}

proc report_stage {stage} {
  set folder $::cts_dir/reports
  file mkdir $folder
  estimate_parasitics -placement
  puts [format "cts: %-8s WNS %7.1f ps  TNS %9.1f ps  hold %6.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/$stage.hold.rpt
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The macros' clock pins are sinks of the core tree with their own insertion
# delay, balanced with the registers. Skew stays within the 30 ps that the
# port registers may lie from the mean, and the slew aim at SS keeps the
# register pins under 60 ps at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_skew      25
set tree_sink_slew 60

if {[begins tree]} {
  estimate_parasitics -placement
  clock_tree_synthesis \
    -buf_list       $clock_buffers \
    -root_buf       BUFx12_ASAP7_75t_L \
    -max_skew       $tree_skew \
    -max_sink_slew  $tree_sink_slew
  read_tree_constraints
  free_test_ports
  set_clock_wires
  spare_hold tree

  detailed_placement
  save_stage $cts_dir tree
  report_stage tree
  report_clock_arrivals $cts_dir/reports/tree.arrivals.rpt
  report_macro_hold $cts_dir/reports/tree.macro_hold.rpt
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# After the tree, about 30 of the 1,024 macro inputs miss hold at FF, by
# 17 ps at worst, so with the margin each takes one or two delay cells in its
# pin channel. A delay cell holds as much as three plain buffers in less area,
# and the platform bars it with every other *xp* cell, so the delay cells
# are freed here for hold repair alone.
set setup_margin [setting CTS_SETUP_MARGIN 10]
set hold_margin  10
set delay_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

if {[begins repair]} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
  report_stage repair
  save_stage $cts_dir repair
}

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

if {[begins detail]} {
  detailed_placement
  check_placement -verbose
  check_macros
  check_supplies
  report_stage detail
  report_clock_arrivals $cts_dir/reports/detail.arrivals.rpt
  report_macro_hold $cts_dir/reports/detail.macro_hold.rpt
  report_clock_skew -digits 1 > $cts_dir/reports/detail.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $cts_dir/reports/detail.electrical.rpt
  save_stage $cts_dir detail
  file copy -force $cts_dir/${design}_detail.odb $cts_dir/${design}_cts.odb
  file copy -force $cts_dir/${design}_detail.def $cts_dir/${design}_cts.def
}

if {[info procs hook_after_cts] ne ""} {
  hook_after_cts
}
