# ==============================================================================
# ir_solve.tcl
# Static drop of one supply net at given feed points
# ==============================================================================
#
# Reads a layout DEF, sets the kit's layer resistances (scaled where asked),
# takes the instance powers and feed points from files, and writes the
# voltage of every instance pin. With IR_GRID set, the supply wires are
# removed and that grid script builds them again first, so that a grid can
# be tried on the placed design before a layout run; the DEF with the new
# grid is then written to IR_SAVE_DEF and nothing is solved.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir $::env(PLATFORM_DIR)
set net_name     $::env(IR_NET)
set volts        [env_or IR_VOLTS 0.63]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_cells {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64}
foreach cell $sram_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Grid trial
# ------------------------------------------------------------------------------

# The signal wires go too, so that the grid meets no routing, as in the
# floorplan stage.
if {[env_or IR_GRID ""] ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  proc setting {name default} { return [env_or $name $default] }
  source $::env(IR_GRID)
  write_def $::env(IR_SAVE_DEF)
  exit 0
}

# ------------------------------------------------------------------------------
# Layer resistances
# ------------------------------------------------------------------------------

# The platform gives wires in kOhm a micron of minimum width and cuts in kOhm;
# the solver wants Ohm a square and Ohm a cut.
set scale [env_or IR_SCALE {}]
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name kohm_per_um]} {
    set layer [$tech findLayer $name]
    set ohms [expr {$kohm_per_um * 1000.0 * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    set ohms [expr {$kohm * 1000.0}]
  } else {
    continue
  }
  if {[dict exists $scale $name]} {
    set ohms [expr {$ohms * [dict get $scale $name]}]
  }
  $layer setResistance $ohms
  puts [format "ir_solve: %s %.4g Ohm" $name $ohms]
}
close $rc_file

# ------------------------------------------------------------------------------
# Powers and feed points
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# The power file names instances without the DEF's escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set count 0
set power_file [open $::env(IR_POWER)]
while {[gets $power_file line] >= 0} {
  lassign [split $line "\t"] name watts
  if {![dict exists $by_name $name]} {
    puts "ir_solve: no instance $name"
    exit 1
  }
  set_pdnsim_inst_power -inst [dict get $by_name $name] -power $watts
  incr count
}
close $power_file
puts "ir_solve: $count instance powers"

# The solver feeds a net at its block pins. Where feed points are given,
# the pins become plain wires of the grid, and one new pin holds a square at
# each feed point; without them the pins feed the net over their whole area.
set net [$block findNet $net_name]
if {[env_or IR_SOURCES ""] ne ""} {
  set feed_layer [$tech findLayer [env_or IR_FEED_LAYER M7]]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set feed_pin [odb::dbBPin_create $bterm]
  set feeds 0
  set source_file [open $::env(IR_SOURCES)]
  while {[gets $source_file line] >= 0} {
    lassign [split $line ","] x y size
    set half [expr {round($size * $dbu / 2.0)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $feed_pin $feed_layer [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
    incr feeds
  }
  close $source_file
  $feed_pin setPlacementStatus FIRM
  puts "ir_solve: $feeds feed points on [$feed_layer getName]"
}

set options [list -net $net_name -voltage_file $::env(IR_OUT) -enable_em]
if {[env_or IR_CURRENTS ""] ne ""} {
  lappend options -em_outfile $::env(IR_CURRENTS)
}
analyze_power_grid {*}$options
