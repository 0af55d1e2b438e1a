# ==============================================================================
# read_wrapper.tcl
# Hand-off LEF and Liberty read in a wrapper
# ==============================================================================

# Nothing of the block is read here but its abstract LEF, its Liberty of one
# corner and the clocks, case analysis and false paths of its hand-off SDC.
# The wrapper's registers come from the kit.
set views_dir    $::env(VIEWS_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)
set design       winch_csa
set block        block
set faults       {}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views_dir/$design.lef

# The kit's cell Liberty puts timing groups on some output pins (1212)
suppress_message STA 1212

read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $views_dir/${design}_$corner.lib

read_verilog $::env(WRAPPER_NETLIST)
link_design ${design}_wrapper

# ------------------------------------------------------------------------------
# Block pins in the LEF and the Liberty
# ------------------------------------------------------------------------------

set lef_pins {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
# The timer lists each bus of the Liberty as a pin beside its bits
set liberty_pins {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  dict set liberty_pins [get_name $pin] [get_property $pin direction]
}
foreach name [dict keys $liberty_pins] {
  if {[llength [dict filter $liberty_pins key "$name\\\[*"]]} {
    set liberty_pins [dict remove $liberty_pins $name]
  }
}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $liberty_pins $name]} {
    lappend faults "LEF pin $name has no Liberty pin"
  } elseif {[dict get $lef_pins $name] ne [dict get $liberty_pins $name]} {
    lappend faults "$name is [dict get $lef_pins $name] in the LEF, [dict get $liberty_pins $name] in the Liberty"
  }
}
foreach name [lsort [dict keys $liberty_pins]] {
  if {![dict exists $lef_pins $name]} {
    lappend faults "Liberty pin $name has no LEF pin"
  }
}
puts "block pins: [dict size $lef_pins] in the LEF, [dict size $liberty_pins] in the Liberty"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The clocks, uncertainties, global derates and port loads of the hand-off
# SDC. The clocks stay ideal, so that the timer places the block's registers
# at the edge by the Liberty's clock tree delay, as a chip does before its
# own clock tree is built.
set handle [open $::env(HANDOFF_SDC)]
set sdc [read $handle]
close $handle
set derates 0
foreach line [split $sdc \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
    eval $line
  } elseif {[regexp {^set_timing_derate +-(early|late) +[0-9.]+$} $line]} {
    eval $line
    incr derates
  }
}
if {$derates != 2} {
  lappend faults "$derates global derates in $::env(HANDOFF_SDC), expected early and late"
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The SDC's case analysis and false paths, moved from the block's ports to
# the pins of its instance. The model's arcs carry no condition, so a held
# pin stops only the arcs that start or end on it. The other exceptions of
# the SDC bound the resets, which have no port delay and no wrapper register.
proc block_pins {words} {
  set pins {}
  foreach word $words {
    lappend pins $::block/$word
  }
  return [get_pins $pins]
}
set handle [open $::env(PORT_LIST)]
set ports [split [string trim [read $handle]] \n]
close $handle
set port_object {\[get_ports +(?:\{([^\}]*)\}|([^\]\s\{]+))\]}
set moved 0
foreach line [split $sdc \n] {
  set words {}
  foreach {-> braced plain} [regexp -all -inline $port_object $line] {
    lappend words {*}$braced {*}$plain
  }
  if {[regexp {^set_case_analysis +([01]) +} $line -> value] && [llength $words]} {
    set_case_analysis $value [block_pins $words]
    incr moved
  } elseif {[regexp {^set_false_path } $line]} {
    if {[regexp {\[get_(pins|cells|clocks|nets)\M} $line]} {
      lappend faults "false path on other objects than ports: $line"
      continue
    }
    set command [regsub -all {(?:-from|-to|-through) +\[get_ports +(?:\{([^\}]*)\}|([^\]\s\{]+))\]} $line \
      {-through [block_pins {\1 \2}]}]
    eval $command
    incr moved
  } elseif {[regexp {^set_(max_delay|min_delay|multicycle_path) } $line]} {
    foreach word $words {
      set pattern [string map {[ \\[ ] \\]} $word]
      foreach port $ports {
        if {[string match $pattern $port]} {
          lappend faults "exception on wrapper port $port, not moved to the wrapper: $line"
        }
      }
    }
  }
}
puts "mode: $moved case analysis and false path commands moved to the pins of $block"

# The model's delay arcs already carry the block's derates, and its checks
# were written under them, so the derates apply to the wrapper's own cells
# only
set block_cell [get_lib_cells ${design}_$corner/$design]
set_timing_derate -cell_delay -early 1.0 $block_cell
set_timing_derate -cell_delay -late 1.0 $block_cell

# The block was timed with a driver on every input, clock pins included,
# and 4 fF on every port. Its Liberty arcs depend on the transition at the
# clock pin, so the ideal clocks take the one that the read-back of the
# hand-off SDC found there.
set handle [open $::env(BLOCK_REPORT)]
set transitions [regexp -all -inline -line {^#### clock \S+ rise \S+ \S+$} [read $handle]]
close $handle
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  set found [lsearch -inline $transitions "#### clock $source *"]
  if {$found eq ""} {
    lappend faults "no transition of clock pin $source in $::env(BLOCK_REPORT)"
    continue
  }
  lassign [lrange $found 4 5] early late
  set_clock_transition -rise -min $early $clock
  set_clock_transition -rise -max $late $clock
  puts "clock [get_name $clock] at $source: rise transition $early ps early, $late ps late"
}

# The block's ports carried the SDC's loads. The wrapper's registers add
# their pins to the port nets, so the nets take that much less.
foreach side {inputs outputs} {
  if {![regexp -line "^set_load +(\\S+) +\\\[all_$side\\\]$" $sdc -> load($side)]} {
    lappend faults "no set_load on all_$side in $::env(HANDOFF_SDC)"
    set load($side) 0
  }
}
set least {}
foreach port $ports {
  set pin [get_pins $block/$port]
  set net [get_nets -of_objects $pin]
  set value [expr {[get_property $pin direction] eq "input" ? $load(inputs) : $load(outputs)}]
  foreach other [get_pins -of_objects $net -filter "direction == input"] {
    if {$other ne $pin} {
      set cell [get_property [get_cells -of_objects $other] ref_name]
      set lib_pin [get_lib_pins */$cell/[get_property $other lib_pin_name]]
      set value [expr {$value - [get_property $lib_pin capacitance]}]
    }
  }
  set_load $value $net
  if {$least eq "" || $value < $least} {
    set least $value
  }
}
puts [format "port nets: %.3f fF on inputs and %.3f fF on outputs, less the wrapper's pins, %.3f fF at least" \
  $load(inputs) $load(outputs) $least]

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

set handle [open $::env(PORT_REPORT) w]
foreach port $ports {
  foreach {check delay} {setup max hold min} {
    foreach edge {rise fall} {
      sta::redirect_string_begin
      report_checks -${edge}_through [get_pins $block/$port] -path_delay $delay \
        -format full_clock_expanded -digits 3
      puts $handle "#### $port $check $edge\n[sta::redirect_string_end]"
    }
  }
}
close $handle

if {[llength $faults]} {
  puts "wrapper $corner: FAIL, [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "wrapper $corner: port paths of [llength $ports] ports written to $::env(PORT_REPORT)"
