# ==============================================================================
# spares.tcl
# Spare cell islands for metal-only changes
# ==============================================================================

# The placement stage calls these procs after the first global placement,
# before the chains are stitched, and the clock tree stage after the tree.

proc spare_script {} {
  return [file join $::project_dir scripts spare_islands.py]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Per row, the spans taken by fixed cells with their halos and by every
# placement blockage, so that an island keeps off macros, taps and pin
# channels. Movable cells are ignored: they legalize around the islands.
proc spare_row_spans {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Rows split around the macros are joined by height, with the gaps taken
  set levels [dict create]
  foreach row [$block getRows] {
    dict lappend levels [[$row getBBox] yMin] $row
  }
  set rows {}
  foreach y [lsort -integer [dict keys $levels]] {
    set segments [lsort -integer -index 0 [lmap row [dict get $levels $y] {
      list [[$row getBBox] xMin] [[$row getBBox] xMax] $row
    }]]
    set first [lindex $segments 0 2]
    set top [[$first getBBox] yMax]
    set taken {}
    set previous_end [lindex $segments 0 0]
    foreach segment $segments {
      lassign $segment x0 x1
      if {$x0 > $previous_end} {
        lappend taken [list $previous_end $x0]
      }
      set previous_end [expr {max($previous_end, $x1)}]
    }
    foreach taken_box $boxes {
      lassign $taken_box x0 y0 x1 y1
      if {$y0 < $top && $y1 > $y} {
        lappend taken [list $x0 $x1]
      }
    }
    lappend rows [dict create row $first y $y x0 [lindex $segments 0 0] x1 $previous_end \
      site [[$first getSite] getWidth] taken [lsort -integer -index 0 $taken]]
  }
  return $rows
}

# The start nearest centre_x of a free span of the given width in one row
proc spare_free_start {row width centre_x} {
  set site [dict get $row site]
  set origin [dict get $row x0]
  set best ""
  set gap_start $origin
  foreach span [concat [dict get $row taken] [list [list [dict get $row x1] [dict get $row x1]]]] {
    lassign $span x0 x1
    set gap_end [expr {min($x0, [dict get $row x1])}]
    set low [expr {$origin + (($gap_start - $origin + $site - 1) / $site) * $site}]
    set high [expr {$origin + (($gap_end - $width - $origin) / $site) * $site}]
    if {$high >= $low} {
      set start [expr {$origin + ((round($centre_x - $width / 2.0) - $origin) / $site) * $site}]
      set start [expr {max($low, min($high, $start))}]
      if {$best eq "" || abs($start + $width / 2 - $centre_x) < abs($best + $width / 2 - $centre_x)} {
        set best $start
      }
    }
    set gap_start [expr {max($gap_start, $x1)}]
  }
  return $best
}

proc spare_take {rows index x0 x1} {
  set row [lindex $rows $index]
  dict set row taken [lsort -integer -index 0 [concat [dict get $row taken] [list [list $x0 $x1]]]]
  return [lreplace $rows $index $index $row]
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

# Plans the islands from where the registers stand and places them. Every
# input of a spare is tied low through the island's own tie cells, but the
# test enables, which are on scan_en like those of every used flop and
# clock gate. The clock pins of the flop and of the clock gate join the root
# net of the island's clock, so that the tree balances both. The gate's
# output stays open: with its enable tied low, a register behind it would
# be unclocked and fail the constraint check.
proc spare_insert_islands {plan_folder} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set python [setting PYTHON python3]

  set registers_file $plan_folder/${::design}_spare_registers.txt
  set plan_file      $plan_folder/${::design}_spare_islands.txt
  set handle [open $registers_file w]
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $cell]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      set clock clk
    }
    set box [$inst getBBox]
    puts $handle [format "%s %.3f %.3f %s" [string map {\\ {}} [$inst getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $clock]
  }
  close $handle
  puts [exec $python [spare_script] plan --registers $registers_file --out $plan_file]

  set mix {}
  foreach line [split [exec $python [spare_script] mix] "\n"] {
    lappend mix $line
  }
  set tie_line [lindex $mix end]
  set mix [lrange $mix 0 end-1]
  lassign $tie_line tie_cell - tie_loads
  set tie_master [$db findMaster $tie_cell]

  set enable [[$block findBTerm scan_en] getNet]
  set rows [spare_row_spans]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set placed 0

  set handle [open $plan_file]
  set plan_lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $plan_lines {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line island group centre_x centre_y radius clock
    set prefix spare_i$island

    # Cells of the island
    set cells {}
    foreach entry $mix {
      lassign $entry cell kind count
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "spares: no master $cell"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        lappend cells $inst
      }
    }

    # Inputs tied low, at most tie_loads to a tie cell
    set inputs {}
    foreach inst $cells {
      set kind [lindex [split [$inst getName] _] 2]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "sdff" && $pin in {SE SI CLK}} {
          switch -- $pin {
            SE  { $iterm connect $enable }
            CLK { $iterm connect [[$block findBTerm $clock] getNet] }
          }
          continue
        }
        if {$kind eq "icg" && $pin in {SE CLK}} {
          if {$pin eq "SE"} {
            $iterm connect $enable
          } else {
            $iterm connect [[$block findBTerm $clock] getNet]
          }
          continue
        }
        lappend inputs $iterm
      }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
      set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_index]
      [$tie findITerm L] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
      incr tie_index
    }

    # Three rows about the planned centre, widths balanced
    set groups {{} {} {}}
    set lengths {0 0 0}
    foreach inst [lsort -command spare_wider $cells] {
      set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
      lset groups $shortest [concat [lindex $groups $shortest] [list $inst]]
      lset lengths $shortest [expr {[lindex $lengths $shortest] + [[$inst getMaster] getWidth]}]
    }
    set centre_row [expr {int($centre_y * $dbu / $row_height)}]
    set centre_row [expr {max(1, min([llength $rows] - 2, $centre_row))}]
    set x [expr {round($centre_x * $dbu)}]
    foreach offset {0 -1 1} group $groups length $lengths {
      set index [expr {$centre_row + $offset}]
      set start [spare_free_start [lindex $rows $index] $length $x]
      if {$start eq ""} {
        error "spares: island $island finds no free span of $length in row $index"
      }
      set rows [spare_take $rows $index $start [expr {$start + $length}]]
      set row [dict get [lindex $rows $index] row]
      foreach inst $group {
        $inst setOrient [$row getOrient]
        $inst setLocation $start [dict get [lindex $rows $index] y]
        $inst setPlacementStatus LOCKED
        incr start [[$inst getMaster] getWidth]
        incr placed
      }
    }
  }
  global_connect
  puts "spares: $placed cells placed in [llength [lsearch -all -not $plan_lines #*]] islands"
}

proc spare_wider {a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}

# Spare logic and tie nets are kept from repair once the ports are
# buffered, since a dont_touch load keeps buffer_ports off scan_en. The
# clock gates and flops are sinks of the tree, which the tree builder
# refuses while they are dont_touch, so they follow once the tree is built.
proc spare_hold {kinds} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_i[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
      continue
    }
    if {($kinds eq "tree" && $kind in {sdff icg}) || ($kinds eq "logic" && $kind ni {sdff icg})} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  if {$kinds eq "logic"} {
    foreach net [[ord::get_db_block] getNets] {
      if {[string match spare_i*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
  puts "spares: $count spare cells kept from repair"
}

# ------------------------------------------------------------------------------
# Spare flops in the chains
# ------------------------------------------------------------------------------

# Each spare flop goes into a chain of its clock right after the nearest
# chain flop, never after a chain's last flop, which must stay known after
# reset. A flop more flips the chain's inversion, so the chain list is
# written again.
proc spare_join_chains {stitched_file chain_file} {
  set block [ord::get_db_block]

  set handle [open $stitched_file]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set comments {}
  set chains {}
  foreach line $lines {
    if {[string match "#*" $line]} {
      lappend comments $line
    } elseif {[string match "chain *" $line]} {
      lappend chains [dict create head [lrange $line 0 4] flops {}]
    } else {
      set chain [lindex $chains end]
      dict lappend chain flops [string trim $line]
      lset chains end $chain
    }
  }

  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }

  foreach inst [$block getInsts] {
    if {![regexp {^spare_i[0-9]+_sdff_[0-9]+$} [$inst getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set best ""
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      if {[lindex [dict get [lindex $chains $chain] head] 4] ne $clock} {
        continue
      }
      set flops [dict get [lindex $chains $chain] flops]
      for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        lassign [[dict get $by_name [lindex $flops $index]] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $chain $index]
        }
      }
    }
    if {$best eq ""} {
      error "spares: no chain on $clock for [$inst getName]"
    }
    lassign $best - chain index
    set flops [dict get [lindex $chains $chain] flops]
    set previous [dict get $by_name [lindex $flops $index]]
    set next [dict get $by_name [lindex $flops $index+1]]

    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm QN] connect $output
    [$next findITerm SI] connect $output

    set name [$inst getName]
    dict set by_name $name $inst
    set entry [lindex $chains $chain]
    dict set entry flops [linsert $flops $index+1 $name]
    lset chains $chain $entry
  }

  set handle [open $chain_file w]
  foreach line $comments {
    puts $handle $line
  }
  foreach entry $chains {
    lassign [dict get $entry head] - index scan_in scan_out clock
    set flops [dict get $entry flops]
    set inversion [expr {[llength $flops] % 2 ? "inverting" : "not_inverting"}]
    puts $handle "chain $index $scan_in $scan_out $clock [llength $flops] $inversion"
    foreach flop $flops {
      puts $handle "  $flop"
    }
    puts "spares: chain $index on $clock, [llength $flops] flops, $inversion"
  }
  close $handle
}
