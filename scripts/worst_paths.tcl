# ==============================================================================
# worst_paths.tcl
# Worst setup and hold paths of the signed-off layout
# ==============================================================================

# Run in openroad with one corner a session, because with several corners
# loaded the clock latencies of the corners mix. WORST_CORNER names the
# corner (SS, TT or FF), WORST_SPEF its sign-off parasitics and WORST_DIR
# the folder of the reports.

set platform_dir $::env(PLATFORM_DIR)
set layout_def   $::env(LAYOUT_DEF)
set func_sdc     $::env(FUNC_SDC)
set corner       $::env(WORST_CORNER)
set spef         $::env(WORST_SPEF)
set out_dir      [file join $::env(WORST_DIR) $corner]

# WORST_SPEF=placement times a placed layout before its clock trees, with
# wires estimated from the placement and ideal clocks
set placed [expr {$spef eq "placement"}]
set inputs [list $layout_def $func_sdc]
if {!$placed} {
  lappend inputs $spef
}
foreach input $inputs {
  if {![file exists $input]} {
    error "missing input $input"
  }
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set sram_cells {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_cells {
  read_lef $platform_dir/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views of the corner
# ------------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
}
foreach macro $sram_cells {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

read_def $layout_def

# The SDC takes the port reference from the mean clock arrival, which needs
# the parasitics, and the timer sees its port loads only after the SPEF is
# read again, so the SPEF is read before and after it.
if {$placed} {
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Path figures
# ------------------------------------------------------------------------------

# Unit of a pin: the RTL instance from the flat cell name, the interface of
# a port, the top for its own registers, or nothing for cells that synthesis
# and repair named.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regexp {^(s_axil|[a-z]+)} $name -> interface
    return "${interface}_ port"
  }
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] < 2} {
    return [expr {[regexp {\$_[A-Z]} $name] ? "winch_csa" : ""}]
  }
  if {[string match g_* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Pins and arrivals of one path end, taken before any other query, because
# a later search frees the path ends.
proc path_record {end} {
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return [dict create slack [get_property $end slack] points $points]
}

# Paths of one family start in one unit and end in one unit, whatever the
# generate index. Every path into a scan input is one family, the chains.
proc family_of {record} {
  set start_pin [lindex [dict get $record points] 0 0]
  set end_pin   [lindex [dict get $record points] end 0]
  if {[lindex [split [get_full_name $end_pin] /] end] eq "SI"} {
    return "scan chains > SI"
  }
  set key "[unit_of $start_pin] > [unit_of $end_pin]"
  regsub -all {\[[0-9]+\]} $key {} key
  return $key
}

# Full clock report of one path, as text
proc path_report {start end min_max} {
  set from [get_ports -quiet $start]
  set through {}
  if {$from eq ""} {
    set from [get_cells [file dirname $start]]
    set through [list -through [get_pins $start]]
  }
  set to [get_pins -quiet $end]
  if {$to eq ""} {
    set to [get_ports $end]
  }
  sta::redirect_string_begin
  report_checks -path_delay $min_max -from $from {*}$through -to $to \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1
  return [sta::redirect_string_end]
}

# Launch clock arrival, launch and capture latency and the pessimism removed,
# read from the report. The launch pin is the line before the start pin, or
# before the input delay of a port.
proc clock_figures {report start} {
  set launch_time ""
  set launch ""
  set capture ""
  set crpr 0.0
  set edge ""
  set side launch
  set last_time ""
  foreach line [split $report \n] {
    set numbers {}
    set rest [string trim $line]
    while {[regexp {^(-?[0-9]+(?:\.[0-9]+)?)\s+(.*)$} $rest -> number rest]} {
      lappend numbers $number
    }
    if {[llength $numbers] == 0} {
      continue
    }
    set time [lindex $numbers end]
    regsub {^[\^v] } $rest {} rest
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $rest]} {
      set edge $time
    } elseif {$rest eq "data arrival time"} {
      set side capture
      set edge ""
    } elseif {$side eq "launch" && $edge ne "" && $launch eq ""
              && ($rest eq "input external delay" || [string first " $start " " $rest "] >= 0)} {
      set launch_time $last_time
      set launch [expr {$last_time - $edge}]
    } elseif {$side eq "capture" && $edge ne "" && $capture eq ""
              && $rest in {"clock uncertainty" "clock reconvergence pessimism" "library setup time"
                           "library hold time" "output external delay"}} {
      set capture [expr {$last_time - $edge}]
    }
    if {$rest eq "clock reconvergence pessimism"} {
      set crpr [lindex $numbers end-1]
    }
    set last_time $time
  }
  return [list $launch_time $launch $capture $crpr]
}

# Cell and wire share of the data path, which counts from the launch clock
# pin (clock-to-output as cell delay) or from the input port.
proc path_figures {record min_max report_file family} {
  set points    [dict get $record points]
  set start_pin [lindex $points 0 0]
  set end_pin   [lindex $points end 0]
  set start     [get_full_name $start_pin]
  set end       [get_full_name $end_pin]

  set report [path_report $start $end $min_max]
  set file [open $report_file a]
  puts $file "Family: $family"
  puts -nonewline $file $report
  close $file
  lassign [clock_figures $report $start] launch_time launch capture crpr

  set origin [lindex $points 0 1]
  set cell 0.0
  if {$launch_time ne "" && ![$start_pin is_top_level_port]} {
    set cell [expr {$origin - $launch_time}]
    set origin $launch_time
  }
  set wire 0.0
  set hops 0.0
  set longest 0.0
  set units {}
  set unnamed 0
  set hold_cells 0
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    set unit [unit_of $pin]
    set port [$pin is_top_level_port]
    set direction [get_property $pin direction]
    if {$unit eq ""} {
      if {!$port && $direction eq "output"} {
        incr unnamed
        if {[string match hold* [get_full_name [$pin instance]]]} {
          incr hold_cells
        }
      }
    } elseif {[lindex $units end] ne $unit} {
      lappend units $unit
    }
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {$direction eq ($port ? "output" : "input")} {
        set wire [expr {$wire + $step}]
        lassign [location $previous_pin] x0 y0
        lassign [location $pin] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set hops [expr {$hops + $length}]
        set longest [expr {max($longest, $length)}]
      } else {
        set cell [expr {$cell + $step}]
      }
    }
    set previous $point
  }
  lassign [location $start_pin] start_x
  lassign [location $end_pin] end_x

  return [dict create \
    slack      [dict get $record slack] \
    start      $start \
    end        $end \
    units      $units \
    unnamed    $unnamed \
    hold_cells $hold_cells \
    data       [expr {[lindex $points end 1] - $origin}] \
    cell       $cell \
    wire       $wire \
    launch     $launch \
    capture    $capture \
    crpr       $crpr \
    start_x    $start_x \
    end_x      $end_x \
    hops       $hops \
    longest    $longest]
}

proc number {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Skew is the capture latency with the pessimism removed, less the launch
# latency, so a positive skew helps setup and costs hold.
proc table_row {figures} {
  set launch  [dict get $figures launch]
  set capture [dict get $figures capture]
  set skew    ""
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {$capture + [dict get $figures crpr] - $launch}]
  }
  set data  [dict get $figures data]
  set share [expr {$data > 0 ? 100.0 * [dict get $figures wire] / $data : 0.0}]
  set units [join [dict get $figures units] ", "]
  if {[dict get $figures unnamed] > 0} {
    append units " +[dict get $figures unnamed] unnamed"
  }
  if {[dict get $figures hold_cells] > 0} {
    append units " ([dict get $figures hold_cells] hold)"
  }
  format "%7s %6s %6s %6s %5.0f%% %6s %7s %5s %6s %6.1f %6.1f %6.1f %5.1f  %s -> %s  \[%s\]" \
    [number [dict get $figures slack]] [number $data] [number [dict get $figures cell]] \
    [number [dict get $figures wire]] $share [number $launch] [number $capture] \
    [number [dict get $figures crpr]] [number $skew] [dict get $figures start_x] \
    [dict get $figures end_x] [dict get $figures hops] [dict get $figures longest] \
    [dict get $figures start] [dict get $figures end] $units
}

set table_header [format "%7s %6s %6s %6s %6s %6s %7s %5s %6s %6s %6s %6s %5s  %s" \
  Slack Data Cell Wire Wire% Launch Capture CRPR Skew X0 X1 Hops Long "Start -> end \[units\]"]

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

set summary [open $out_dir/slack.txt w]
puts $summary "corner $corner, mode func, parasitics [file tail $spef]"
puts $summary [format "worst setup slack %8.1f ps" [sta::worst_slack -max]]
puts $summary [format "worst hold slack  %8.1f ps" [sta::worst_slack -min]]
puts $summary [format "setup TNS         %8.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold TNS          %8.1f ps" [sta::total_negative_slack -min]]
close $summary

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Arrivals are taken midway between early and late, as the port budgets take
# them, with the SDC's helper. Macros are no registers of its mean, so each
# macro clock pin is given against the mean of its clock.
# Port registers: the first register of each input port and the last of
# each output port, whose spread about the mean the port budgets allow for
set port_registers [dict create]
if {!$placed} {
  set inputs [get_ports -filter "direction == input" {cmd_* ext_* cpl_* chan_* rtn_* s_axil_*}]
  set inputs [lsearch -all -inline -not -exact $inputs [get_ports s_axil_aclk]]
  set inputs [lsearch -all -inline -not -exact $inputs [get_ports s_axil_aresetn]]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[$path_end pin] instance]] 1
  }
  foreach path_end [find_timing_paths -to [get_ports -filter "direction == output" *] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[lindex [[$path_end path] pins] 0] instance]] 1
  }
}

set clock_file [open $out_dir/clocks.txt w]
puts $clock_file "Clock arrival at $corner on [file tail $spef] (ps)"
foreach clock [expr {$placed ? {} : [all_clocks]}] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    error "no register arrival on $name"
  }
  set times [lmap {pin corners} $pins {expr {[lindex $corners 1] * 1e12}}]
  set mean [expr {[lindex $means 1] * 1e12}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts $clock_file [format "%-9s registers %6d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f" \
    $name [dict size $pins] $mean $earliest $latest [expr {$latest - $earliest}]]
  set port_gap 0.0
  set port_count 0
  dict for {pin corners} $pins {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      set port_gap [expr {max($port_gap, abs([lindex $corners 1] * 1e12 - $mean))}]
      incr port_count
    }
  }
  puts $clock_file [format "%-9s port registers %6d  within %5.1f ps of the mean" $name $port_count $port_gap]

  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                 [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "is_clock == 1"]] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $name]} {
      continue
    }
    set time [expr {[lindex [dict get $found $name] 1] * 1e12}]
    puts $clock_file [format "  %-58s %6.1f  %+6.1f from the mean" [get_full_name $pin] $time [expr {$time - $mean}]]
  }
}
close $clock_file

# ------------------------------------------------------------------------------
# Worst endpoints and families
# ------------------------------------------------------------------------------

set endpoint_count [expr {[info exists ::env(WORST_ENDPOINTS)] ? $::env(WORST_ENDPOINTS) : 12}]
set family_count   [expr {[info exists ::env(WORST_FAMILIES)] ? $::env(WORST_FAMILIES) : 8}]

foreach {check min_max} {setup max hold min} {
  # How many endpoints crowd the worst one
  set worst [sta::worst_slack -$min_max]
  set summary [open $out_dir/slack.txt a]
  foreach margin {2 5 10 20} {
    set crowd [llength [sta::find_timing_paths -path_delay $min_max -slack_max [expr {$worst + $margin}] \
                          -group_path_count 1000000 -endpoint_path_count 1]]
    puts $summary [format "%-5s endpoints within %2d ps of the worst: %d" $check $margin $crowd]
  }
  close $summary

  set records {}
  foreach end [sta::find_timing_paths -path_delay $min_max -group_path_count 3000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    lappend records [path_record $end]
  }
  if {[llength $records] == 0} {
    error "no $check paths found"
  }

  # Worst path of each family
  set families [dict create]
  foreach record $records {
    set family [family_of $record]
    if {![dict exists $families $family]} {
      dict set families $family $record
      if {[dict size $families] >= $family_count} {
        break
      }
    }
  }

  set report_file $out_dir/${check}_families.rpt
  close [open $report_file w]
  set table [open $out_dir/${check}_families.txt w]
  puts $table "Worst $check path of each family at $corner (ps and um)"
  puts $table $table_header
  dict for {family record} $families {
    puts $table [table_row [path_figures $record $min_max $report_file $family]]
    puts $table "        family $family"
  }
  close $table

  # Worst path into each macro, whose inputs sit in the pin channels
  set report_file $out_dir/${check}_macros.rpt
  close [open $report_file w]
  set table [open $out_dir/${check}_macros.txt w]
  puts $table "Worst $check path into each macro at $corner (ps and um)"
  puts $table $table_header
  set macros [lmap cell [get_cells -filter "ref_name =~ fake*" *] {get_full_name $cell}]
  foreach macro [lsort $macros] {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input && is_clock == 0"]
    set ends [sta::find_timing_paths -path_delay $min_max -to $inputs -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no $check path into $macro"
    }
    set record [path_record [lindex $ends 0]]
    puts $table [table_row [path_figures $record $min_max $report_file $macro]]
  }
  close $table

  set report_file $out_dir/${check}_endpoints.rpt
  close [open $report_file w]
  set table [open $out_dir/${check}_endpoints.txt w]
  puts $table "Worst $check endpoints at $corner, one path each (ps and um)"
  puts $table $table_header
  foreach record [lrange $records 0 [expr {$endpoint_count - 1}]] {
    puts $table [table_row [path_figures $record $min_max $report_file [family_of $record]]]
  }
  close $table
}

set summary [open $out_dir/slack.txt]
puts [read $summary]
close $summary
