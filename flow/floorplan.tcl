# ==============================================================================
# floorplan.tcl
# Outline, macro row, rows, taps, channels, grid and pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

read_verilog $netlist
link_design $design
read_sdc $func_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops count at the area of their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_name asap7sc7p5t
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# The outline is the one that release 1.1's netlist gave at 50% starting
# utilization and 4:1 (270 rows of 5,400 sites). The chip floorplan holds
# it, so it stays fixed, and the starting utilization of the netlist in it
# is reported.
set core_rows   270
set core_sites  5400
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------

# Macros are found by cell and numbered in the order of their instance paths.
set found [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend found [[$inst getMaster] getName] [$inst getName]
  }
}
foreach {prefix cell} {QM fakeregfile_128x64 SB fakeram7_256x32 CB fakeregfile_64x64} {
  set index 0
  foreach name [lsort -dictionary [dict get $found $cell]] {
    set macro($prefix$index) [$block findInst $name]
    incr index
  }
}

# The row from west to east, with the edge that holds each macro's pins.
# Neighbours alternate, so every pair either faces across a pin channel or
# stands back to back.
set macro_row {
  SB0 west
  QM0 east
  SB1 west
  CB0 east
  CB1 west
  CB2 east
  CB3 west
  SB2 east
  QM1 west
  SB3 east
}

# Each signal pin takes one vertical track on M3 or M5 in front of its edge,
# and half of those tracks are left to the cells and hold buffers there.
set track_share 0.5
set tracks_per_um 0.0
foreach layer_name {M3 M5} {
  set pitch [[$tech findLayer $layer_name] getPitch]
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / $pitch}]
}

dict for {label edge} $macro_row {
  set master [$macro($label) getMaster]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  set width($label)  [expr {[$master getWidth] / double($dbu)}]
  set need($label)   [expr {$pins / ($tracks_per_um * $track_share)}]
  set access($label) [expr {$pins / $tracks_per_um}]
  set pin_edge($label) $edge
}

# Rows beside a macro must span 14 um or more to take a tap, after the halos
# and a site lost at each end to the site grid. Facing pin edges stand at
# least 10 um apart.
set halo     2.0
set row_min  [expr {14.0 + 2 * $site_width}]
set face_min 10.0
proc channel {west east} {
  upvar need need
  expr {max($need($west) + $need($east), $::face_min, $::row_min + 2 * $::halo)}
}

# Where an M3 or M5 track crosses a macro pin, the router drops its via on
# the pin, and the via's pad comes within the wide-metal spacing of the M4
# supply rails that start 48 nm inside the SRAMs' pin edge. Repeated routing
# never clears such markers. Each back-to-back pair therefore moves by less
# than one common period of those tracks, to where its pins stand farthest
# from both, and only away from the centre, so that no channel narrows.
set period 1
foreach layer_name {M3 M5} {
  set pitch  [[$tech findLayer $layer_name] getPitch]
  set common $period
  set other  $pitch
  while {$other} {
    lassign [list $other [expr {$common % $other}]] common other
  }
  set period [expr {$period / $common * $pitch}]
}

proc align_pair {west east direction} {
  global x width macro dbu period
  set base  [expr {round($x($west) * $dbu)}]
  set span  [expr {round($width($west) * $dbu)}]
  set shifts {}
  for {set step 0} {$step < $period} {incr step} {
    switch $direction {
      west    { lappend shifts [expr {-$step}] }
      east    { lappend shifts $step }
      default { lappend shifts [expr {$step - $period / 2}] }
    }
  }

  set best ""
  foreach shift $shifts {
    set clearance [expr {min(
      [pin_track_clearance [$macro($west) getMaster] R0 [expr {$base + $shift}]],
      [pin_track_clearance [$macro($east) getMaster] MY [expr {$base + $shift + $span}]])}]
    if {$best eq "" || $clearance > $most ||
        ($clearance == $most && abs($shift) < abs($best))} {
      set best $shift
      set most $clearance
    }
  }
  if {$most <= 0} {
    error "floorplan: no place for $west and $east keeps their pins off the M3 and M5 tracks"
  }

  set x($west) [expr {($base + $best) / double($dbu)}]
  set x($east) [expr {($base + $best + $span) / double($dbu)}]
  puts [format "floorplan: %s and %s moved %+.3f um, pins %.3f um clear of the via tracks" \
    $west $east [expr {$best / double($dbu)}] [expr {$most / double($dbu)}]]
}

# The two middle counter banks stand back to back on the centre line, and
# the other two face them across their channels. SB1 and SB2 stand back to
# back with the outer counter banks.
set centre [expr {$core_width / 2}]
set x(CB1) [expr {$centre - $width(CB1)}]
set x(CB2) $centre
align_pair CB1 CB2 both
set x(CB0) [expr {$x(CB1) - [channel CB0 CB1] - $width(CB0)}]
set x(SB1) [expr {$x(CB0) - $width(SB1)}]
align_pair SB1 CB0 west
set x(CB3) [expr {$x(CB2) + $width(CB2) + [channel CB2 CB3]}]
set x(SB2) [expr {$x(CB3) + $width(CB3)}]
align_pair CB3 SB2 east

# The outer pairs stand back to back, centred between their planned centres
# of 0.125 and 0.23 of the width (0.77 and 0.875 in the east), but no nearer
# to SB1 or SB2 than their channel.
set west_pair [expr {(0.125 + 0.23) / 2 * $core_width - ($width(SB0) + $width(QM0)) / 2}]
set west_pair [expr {min($west_pair, $x(SB1) - [channel QM0 SB1] - $width(QM0) - $width(SB0))}]
set x(SB0) $west_pair
set x(QM0) [expr {$x(SB0) + $width(SB0)}]
align_pair SB0 QM0 west

set east_pair [expr {(0.77 + 0.875) / 2 * $core_width - ($width(QM1) + $width(SB3)) / 2}]
set east_pair [expr {max($east_pair, $x(SB2) + $width(SB2) + [channel SB2 QM1])}]
set x(QM1) $east_pair
set x(SB3) [expr {$x(QM1) + $width(QM1)}]
align_pair QM1 SB3 east

# The end regions hold rows and the outer macros' pin channels
set west_room [expr {$x(SB0)}]
set east_room [expr {$core_width - $x(SB3) - $width(SB3)}]
foreach {label room} [list SB0 $west_room SB3 $east_room] {
  if {$room < max($need($label), $row_min) + $halo} {
    error [format "floorplan: %.1f um beside %s is too narrow for its rows" $room $label]
  }
}

dict for {label edge} $macro_row {
  set orientation [expr {$edge eq "west" ? "R0" : "MY"}]
  set location [list [format %.3f $x($label)] 0]
  place_macro -macro_name [$macro($label) getName] -location $location -orientation $orientation -exact
  $macro($label) setPlacementStatus FIRM
  puts [format "floorplan: %-3s %-30s x %7.2f  centre %.3f  %s  pins %s" $label [$macro($label) getName] \
    $x($label) [expr {($x($label) + $width($label) / 2) / $core_width}] $orientation $edge]
}

# The longest return lane runs from an outer table bank to the channel of
# the counter bank pair on the far side of the centre.
set channel_west [expr {($x(CB0) + $width(CB0) + $x(CB1)) / 2}]
set channel_east [expr {($x(CB2) + $width(CB2) + $x(CB3)) / 2}]
puts [format "floorplan: return lanes SB0 to CB2/CB3 %.1f um, SB3 to CB0/CB1 %.1f um" \
  [expr {$channel_east - $x(SB0)}] [expr {$x(SB3) + $width(SB3) - $channel_west}]]

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# In-row taps stand twice the distance apart and alternate rows are offset,
# so no cell lies more than 25 um from a tap on either of its wells. The rows
# are cut before the macros get their own halos, which the row cutter would
# take in place of the uniform one.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Halos and pin channel blockages
# ------------------------------------------------------------------------------

# Global placement keeps out of a strip before each pin edge, as wide as the
# halo and the tracks that the pins themselves take. The strip stays open to
# repair and hold buffers, and the rest of a channel to the logic it serves.
set halo_dbu [expr {round($halo * $dbu)}]
set labels [dict keys $macro_row]
for {set index 0} {$index < [llength $labels]} {incr index} {
  set label  [lindex $labels $index]
  set inst   $macro($label)
  set height [expr {[[$inst getBBox] yMax] / double($dbu)}]
  set east_neighbour [lindex $labels [expr {$index + 1}]]

  # Back-to-back neighbours need no halo between them
  set west_halo [expr {$pin_edge($label) eq "east" && $index > 0 ? 0 : $halo_dbu}]
  set east_halo [expr {$pin_edge($label) eq "west" && $east_neighbour ne "" ? 0 : $halo_dbu}]
  odb::dbBox_create $inst $west_halo 0 $east_halo $halo_dbu

  set strip [expr {$halo + $access($label)}]
  if {$pin_edge($label) eq "west"} {
    set region [list [expr {$x($label) - $strip}] 0 $x($label) [expr {$height + $halo}]]
  } else {
    set edge [expr {$x($label) + $width($label)}]
    set region [list $edge 0 [expr {$edge + $strip}] [expr {$height + $halo}]]
  }
  create_blockage -region [lmap value $region {format %.3f $value}] -soft
}

# ------------------------------------------------------------------------------
# Scan swap, grid and pins
# ------------------------------------------------------------------------------

scan_replace_flops
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

report_design_area
save_stage $floorplan_dir floorplan
