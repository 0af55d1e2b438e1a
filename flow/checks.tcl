# ==============================================================================
# checks.tcl
# Constraint, macro and supply checks that stop the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timer only warns where a pattern of the SDC matches nothing, so the
# messages of the read are caught and any such warning stops the run.
proc read_checked_sdc {sdc_file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $sdc_file: $message"
  }
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*not found.*$} $text]
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] names in $sdc_file match nothing: [lindex $unmatched 0]"
  }
}

proc load_checked_design {folder name} {
  read_db $folder/${::design}_$name.odb
  read_checked_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
}

# Runs on the constraints as read, before the flow frees the test ports. The
# reset ports carry a bound but no input delay, so input delays are not asked.
# Scan inputs stay open until the chains are stitched, and an open pin is no
# fault of the constraints, so it is left out of the count. So are the
# reserved input bits, which read nothing and which the timer lists once port
# delays refer to a register's clock pin.
proc check_constraints {} {
  set block [ord::get_db_block]
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
  set text [utl::redirectStringEnd]

  set faults {}
  set heading ""
  foreach line [split $text \n] {
    if {![string match "  *" $line]} {
      set heading [string trim $line]
      continue
    }
    set name [string map {[ \\[ ] \\]} [string trim $line]]
    if {[string match "*unconstrained endpoints*" $heading]} {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        continue
      }
      set bterm [$block findBTerm [string trim $line]]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        continue
      }
    }
    lappend faults "$heading [string trim $line]"
  }
  if {$faults eq {} && [regexp {Warning} $text] && ![regexp {unconstrained endpoints} $text]} {
    lappend faults [string trim $text]
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "constraints: check_setup found [llength $faults] faults, first: [lindex $faults 0]"
  }
  puts "checks: constraints clean"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro is fixed in place, inside the core, on the manufacturing grid,
# at R0 or MY, clear of every other macro, and with no via track over its pins.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    lappend faults "no macro in the design"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name stands at [$inst getOrient]"
    }
  }

  for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set other [[lindex $macros $second] getBBox]
      if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
          [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
        lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
      }
    }
  }

  foreach inst $macros {
    set clearance [pin_track_clearance [$inst getMaster] [$inst getOrient] [[$inst getBBox] xMin]]
    if {$clearance <= 0} {
      lappend faults "a via track crosses a signal pin of [$inst getName]"
    }
  }

  if {[llength $faults]} {
    error "macros: [llength $faults] faults: [lrange $faults 0 4]"
  }
  puts "checks: [llength $macros] macros legal"
}

# Least distance, in database units, between a signal pin of a macro whose
# west edge stands at x and a vertical track of the layers just above and
# below the pin's layer. Zero or less means that a track touches or crosses
# the pin, so that the router may drop a via on it.
proc pin_track_clearance {master orient x} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set width [$master getWidth]
  set least ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$orient eq "MY"} {
          set low  [expr {$x + $width - [$box xMax]}]
          set high [expr {$x + $width - [$box xMin]}]
        } else {
          set low  [expr {$x + [$box xMin]}]
          set high [expr {$x + [$box xMax]}]
        }
        set span "[$layer getName] $low $high"
        if {[info exists seen($span)]} {
          continue
        }
        set seen($span) 1

        set level [$layer getRoutingLevel]
        foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
          set track_layer [$tech findRoutingLayer $neighbour]
          if {$track_layer eq "NULL" || [$track_layer getDirection] ne "VERTICAL"} {
            continue
          }
          set grid [$block findTrackGrid $track_layer]
          if {$grid eq "NULL"} {
            error "macros: no tracks on [$track_layer getName] to check the pins of [$master getName] against"
          }
          lassign [$grid getGridX] origin next
          set step [expr {$next - $origin}]
          set below [expr {$origin + (($low - $origin) / $step) * $step}]
          set above [expr {$below + $step}]
          if {$below == $low || $above <= $high} {
            set distance 0
          } else {
            set distance [expr {min($low - $below, $above - $high)}]
          }
          if {$least eq "" || $distance < $least} {
            set least $distance
          }
        }
      }
    }
  }
  if {$least eq ""} {
    error "macros: [$master getName] has no signal pin beside a vertical routing layer"
  }
  return $least
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance sits on a supply net of its kind, and
# each supply net forms one grid. Cells reach the rails only once they are
# legal, so before that the grid is checked alone.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins unconnected: [lrange $faults 0 4]"
  }
  foreach net_name {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net_name
    } else {
      check_power_grid -net $net_name -floorplanning
    }
  }
  puts "checks: supply pins connected, grids joined"
}
