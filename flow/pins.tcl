# ==============================================================================
# pins.tcl
# Port pins placed by the team's pin order
# ==============================================================================

# Runs after the grid, so that pins keep clear of the straps on their layer.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [$die xMax]
set die_height [$die yMax]

set pin_layers {north M5 south M5 west M4 east M4}
set pin_halo   [expr {round(2.0 * $dbu)}]

# ------------------------------------------------------------------------------
# Free tracks on each edge
# ------------------------------------------------------------------------------

# A stretch of an edge is closed where a macro stands against it and where a
# strap on the pin layer reaches it.
proc edge_position {edge box} {
  if {$edge in {north south}} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

proc touches_edge {edge box} {
  switch $edge {
    north { expr {[$box yMax] >= $::die_height} }
    south { expr {[$box yMin] <= 0} }
    west  { expr {[$box xMin] <= 0} }
    east  { expr {[$box xMax] >= $::die_width} }
  }
}

set free_tracks [dict create]
foreach {edge layer_name} $pin_layers {
  set layer [$tech findLayer $layer_name]
  set closed {}

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [touches_edge $edge $box]} {
      lassign [edge_position $edge $box] low high
      lappend closed [list [expr {$low - $pin_halo}] [expr {$high + $pin_halo}]]
    }
  }

  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || ![touches_edge $edge $box]} {
          continue
        }
        lassign [edge_position $edge $box] low high
        set clearance [expr {[$layer getSpacing [expr {$high - $low}]] + [$layer getWidth] / 2}]
        lappend closed [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
      }
    }
  }

  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set open {}
  foreach track $tracks {
    set blocked 0
    foreach stretch $closed {
      if {$track >= [lindex $stretch 0] && $track <= [lindex $stretch 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend open $track
    }
  }
  dict set free_tracks $edge $open
}

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

proc expand_ports {words} {
  set ports {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$bus\[$bit\]"
      }
    } else {
      lappend ports $word
    }
  }
  return $ports
}

set handle [open [setting PIN_ORDER $flow_dir/pin_order.cfg]]
set order_lines [split [read $handle] "\n"]
close $handle

set placed 0
foreach line $order_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set ports [expand_ports [lassign $line edge from to]]
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set low  [expr {$from * $length}]
  set high [expr {$to * $length}]
  set candidates {}
  foreach track [dict get $free_tracks $edge] {
    if {$track >= $low && $track <= $high} {
      lappend candidates $track
    }
  }
  set count [llength $ports]
  if {[llength $candidates] < $count} {
    error "pins: $count pins of '$line' meet only [llength $candidates] free tracks"
  }

  # A pin is two tracks deep, which meets the layer's least area
  set layer_name [dict get $pin_layers $edge]
  set layer      [$tech findLayer $layer_name]
  set pin_width  [$layer getWidth]
  set depth      [expr {2 * [$layer getPitch]}]
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $candidates [expr {int(($index + 0.5) * [llength $candidates] / $count)}]]
    set port [lindex $ports $index]
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: no port $port"
    }
    switch $edge {
      north { set centre [list $track [expr {$die_height - $depth / 2}]] }
      south { set centre [list $track [expr {$depth / 2}]] }
      west  { set centre [list [expr {$depth / 2}] $track] }
      east  { set centre [list [expr {$die_width - $depth / 2}] $track] }
    }
    set size [expr {$edge in {north south} ? [list $pin_width $depth] : [list $depth $pin_width]}]
    place_pin -pin_name $port -layer $layer_name \
      -location [lmap value $centre {expr {$value / double($dbu)}}] \
      -pin_size [lmap value $size {expr {$value / double($dbu)}}]
    lappend used $track
    incr placed
  }

  # Tracks taken here are closed to later lines
  set remaining {}
  foreach track [dict get $free_tracks $edge] {
    if {$track ni $used} {
      lappend remaining $track
    }
  }
  dict set free_tracks $edge $remaining
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: ports missing from the pin order: [lrange $unplaced 0 19]"
}
puts "pins: $placed pins placed"
