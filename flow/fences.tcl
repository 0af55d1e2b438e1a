# ==============================================================================
# fences.tcl
# V1 fences around full adder pin cuts
# ==============================================================================

# The full adder's pins hold their own V1 cuts, and the router's checker
# knows only the LEF's 18 nm cut spacing, while the deck asks 23 to 30 nm
# corner to corner (V1.S.2 to V1.S.4). Each of those cuts is fenced on V1
# while the router runs, so that its pins are reached on M2, and the fences
# are taken out before the database is saved.
proc fence_cell_cuts {pattern bloat_um} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set layer  [$tech findLayer V1]
  set bloat  [expr {round($bloat_um * [$tech getDbUnitsPerMicron])}]
  set fences {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          lappend fences [odb::dbObstruction_create $block $layer \
            [expr {[$rect xMin] - $bloat}] [expr {[$rect yMin] - $bloat}] \
            [expr {[$rect xMax] + $bloat}] [expr {[$rect yMax] + $bloat}]]
        }
      }
    }
  }
  puts "route: [llength $fences] V1 fences around $pattern pin cuts"
  return $fences
}
