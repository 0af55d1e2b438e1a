# ==============================================================================
# read_handoff.tcl
# Hand-off SDC read alone with the views
# ==============================================================================

# Nothing of the project is read here: only the netlist, the SPEF and the
# SDC of the views, the kit's cell Liberty of one corner and the macros'.
set views_dir $::env(VIEWS_DIR)
set lib_dir   $::env(LIB_DIR)
set corner    $::env(CORNER)
set sdc       $::env(HANDOFF_SDC)
set design    winch_csa
set label     "readback [file tail $sdc] $corner"

# The kit's cell Liberty puts timing groups on some output pins (1212)
suppress_msg 1212

foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Every message of the read is caught, and any warning or error fails
sta::redirect_string_begin
set failed [catch {
  read_verilog $views_dir/$design.v
  link_design $design
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $views_dir/${design}_$corner.spef
} message]
set text [sta::redirect_string_end]
puts -nonewline $text
set faults [regexp -all -inline -line {^.*(?:Warning|Error|not found).*$} $text]
if {$failed} {
  lappend faults $message
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Names that check_setup lists under the warning of that heading
proc listed {text heading} {
  set names {}
  set inside 0
  foreach line [split $text \n] {
    if {[string match "Warning*" $line]} {
      set inside [string match "*$heading*" $line]
    } elseif {$inside && [string match " *" $line]} {
      lappend names [string trim $line]
    }
  }
  return $names
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set unconstrained [listed $text "unconstrained endpoints"]
set undelayed     [listed $text "missing set_input_delay"]
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}
foreach line [split $text \n] {
  if {[string match "Warning*" $line] && ![regexp {unconstrained endpoints|missing set_input_delay} $line]} {
    lappend faults $line
  }
}

# An input may go without a delay only where the SDC bounds it instead
set handle [open $sdc]
set bounded [regexp -all -inline {set_max_delay [^\n]*-from \[get_ports (\S+)\]} [read $handle]]
close $handle
foreach port $undelayed {
  if {$port ni $bounded} {
    lappend faults "input $port has no input delay and no bound"
  }
}
puts "inputs bounded by set_max_delay without an input delay: [lsort $undelayed]"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

# Worst setup and hold path of every port that has a port delay, by its
# edge at the port, and the transition at each clock pin, for the read-back
# of the views in a wrapper. A read that has already failed writes none,
# since they take minutes.
if {[info exists ::env(PORT_REPORT)] && $::env(PORT_REPORT) ne "" && ![llength $faults]} {
  set no_delay [concat $undelayed [listed $text "missing set_output_delay"]]
  set ports {}
  foreach object [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_full_name $object] ni $no_delay} {
      lappend ports $object
    }
  }
  if {![llength $ports]} {
    lappend faults "no port with a port delay to write to $::env(PORT_REPORT)"
  }

  set handle [open $::env(PORT_REPORT) w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $handle [format "#### clock %s rise %.3f %.3f" [get_full_name $source] \
        [get_property $source slew_min_rise] [get_property $source slew_max_rise]]
    }
  }
  foreach object $ports {
    set port [get_full_name $object]
    set side [expr {[get_property $object direction] eq "input" ? "from" : "to"}]
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        sta::redirect_string_begin
        report_checks -${edge}_$side $object -path_delay $delay -format full_clock_expanded -digits 3
        puts $handle "#### $port $check $edge\n[sta::redirect_string_end]"
      }
    }
  }
  close $handle
  puts "port paths of [llength $ports] ports written to $::env(PORT_REPORT)"
}

if {[llength $faults]} {
  puts "$label: FAIL, [llength $faults] messages, first: [lindex $faults 0]"
  exit 1
}
puts "$label: PASS, no unmatched object, no unconstrained endpoint"
