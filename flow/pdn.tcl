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
set m6_pitch   [strap_pitch M6 $m6_width $m6_spacing 0.15]

set m7_width   0.544
set m7_spacing 0.128
set m7_share   [setting M7_STRAP_SHARE 0.20]
set m7_pitch   [strap_pitch M7 $m7_width $m7_spacing $m7_share]

puts [format "pdn: M6 pitch %.3f um, M7 pitch %.3f um" $m6_pitch $m7_pitch]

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
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The tool's default V6 arrays stand 34 nm apart where the rule deck asks for
# 45 nm, so the cuts are set on an 80 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins run east and west on M4. Three pairs of M5 straps
# cross each macro and join the M6 straps above it. The grid's halo is half
# the rows' halo, so that the core straps still reach the first rail beside
# each macro.
define_pdn_grid -name macros -macro -cells $sram_cells -halo 1.0 -voltage_domains CORE

add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch 2.700 -offset 0.900

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
