# ==============================================================================
# pdn.tcl
# Supply grid from the M1 rails to the M7 supply pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap pitches
# ------------------------------------------------------------------------------

# A pair of straps takes the tracks that it covers and those within the wide
# metal spacing of either edge. The pitch is the least whole number of tracks
# at which a pair takes no more than the aimed share.
proc strap_pitch {layer_name width spacing share} {
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set track [expr {[$layer getPitch] / double($dbu)}]
  set clearance [expr {([$layer getSpacing [expr {round($width * $dbu)}]] + [$layer getWidth] / 2.0) / $dbu}]
  set taken [expr {2 * $width + $spacing + 2 * $clearance}]
  return [expr {ceil($taken / $share / $track) * $track}]
}

set m5_width   0.120
set m5_spacing 0.072
set m5_pitch   5.400

set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   [strap_pitch M6 $m6_width $m6_spacing [setting M6_STRAP_SHARE 0.15]]

# M7 and M6 are the only wide layers and carry the current from the edges,
# M7 upright and M6 across. M7 straps stand at the widest width that the
# layer takes.
set m7_width   0.544
set m7_spacing 0.128
set m7_pitch   [strap_pitch M7 $m7_width $m7_spacing [setting M7_STRAP_SHARE 0.16]]
set m7_macro_pitch [setting M7_MACRO_PITCH 2.752]

puts [format "pdn: M6 pitch %.3f um, M7 pitch %.3f um, %.3f um over macros" \
  $m6_pitch $m7_pitch $m7_macro_pitch]

# ------------------------------------------------------------------------------
# M7 straps
# ------------------------------------------------------------------------------

# The chip joins the M7 straps only at the north and south edges, and the
# macros on the south edge draw most of the current. Over each macro column
# the pairs therefore stand at the denser macro pitch, and elsewhere at the
# core pitch; every pair spans the full height, so that each one has its
# feed at both edges and the share of tracks is the share of track length.
proc macro_columns {cells} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $cells} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set columns {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $columns] && $x0 <= [lindex $columns end 1] + 0.01} {
      lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    } else {
      lappend columns [list $x0 $x1]
    }
  }
  return $columns
}

proc m7_pairs {width spacing core_pitch macro_pitch} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set track [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / double($dbu)}]
  set pair  [expr {2 * $width + $spacing}]
  set clear 2.0

  # Pairs over each macro column, centred on it
  set centres {}
  set columns [expr {[setting M7_COLUMNS 1] ? [macro_columns $::sram_cells] : {}}]
  foreach column $columns {
    lassign $column x0 x1
    set count [expr {int(($x1 - $x0 - $pair) / $macro_pitch) + 1}]
    set first [expr {($x0 + $x1 - ($count - 1) * $macro_pitch - $pair) / 2.0 + $width / 2.0}]
    set first [expr {$core_pitch / 2.0 + round(($first - $core_pitch / 2.0) / $track) * $track}]
    for {set index 0} {$index < $count} {incr index} {
      lappend centres [expr {$first + $index * $macro_pitch}]
    }
  }

  # Core pairs where they keep clear of the macro columns
  for {set x [expr {$core_pitch / 2.0}]} {$x + $pair < $die} {set x [expr {$x + $core_pitch}]} {
    set free 1
    foreach column $columns {
      lassign $column x0 x1
      if {$x + $pair > $x0 - $clear && $x < $x1 + $clear} {
        set free 0
      }
    }
    if {$free} {
      lappend centres $x
    }
  }

  foreach x [lsort -real $centres] {
    add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing \
      -pitch $die -offset [format %.3f $x] -number_of_straps 1
  }
  puts [format "pdn: %d M7 pairs, %d macro columns" [llength $centres] [llength $columns]]
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
m7_pairs $m7_width $m7_spacing $m7_pitch $m7_macro_pitch

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The tool's default V6 arrays stand 34 nm apart where the rule deck asks for
# 45 nm, so the cuts are set on an 80 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins run east and west on M4, 1.536 um apart. Six pairs
# of M5 straps cross each macro and join the M6 straps above it. The first
# stands 0.9 um inside the pin edge, which keeps the pins' access open, and
# the last 1.2 um inside the back edge, clear of the neighbour's grid halo
# in a back-to-back pair. The grid generator measures offsets from a
# macro's west edge whatever its orientation, so each orientation has a
# grid of its own: unflipped macros have their pins on the west edge, and
# flipped ones on the east edge. The grid's halo is half the rows' halo, so that
# the core straps still reach the first rail beside each macro.
set mm5_width       [setting MACRO_M5_WIDTH 0.408]
set mm5_pin_margin  0.9
set mm5_back_margin 1.2
set mm5_pairs       6
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {[[[ord::get_db] findMaster [lindex $sram_cells 0]] getWidth] / double($dbu)}]
set mm5_pitch [expr {floor(($macro_width - $mm5_pin_margin - $mm5_back_margin \
  - 2 * $mm5_width - $m5_spacing) / ($mm5_pairs - 1) * 1000) / 1000.0}]
foreach {orient margin} [list R0 $mm5_pin_margin MY $mm5_back_margin] {
  define_pdn_grid -name macros_$orient -macro -cells $sram_cells -orient $orient -halo 1.0 \
    -voltage_domains CORE
  add_pdn_stripe -grid macros_$orient -layer M5 -width $mm5_width -spacing $m5_spacing \
    -pitch $mm5_pitch -offset [expr {$margin + $mm5_width / 2}] -number_of_straps $mm5_pairs
  add_pdn_connect -grid macros_$orient -layers {M4 M5}
  add_pdn_connect -grid macros_$orient -layers {M5 M6}
}
puts [format "pdn: %d M5 pairs of %.3f um over each macro, %.3f um apart" $mm5_pairs $mm5_width $mm5_pitch]

pdngen
