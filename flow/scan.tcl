# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

# The swap runs after the floorplan and the stitch after the first global
# placement, so both are procs that the stage scripts call.

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------

# DFFHQN and DFFLQN have QN only, like their SDFH and SDFL twins, so the
# function is kept. The reset synchroniser's flops have an asynchronous set,
# for which no scan flop exists, and they stay out of the chains.
proc scan_twin {cell} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

proc scan_replace_flops {} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  if {$enable eq "NULL"} {
    error "scan: port scan_en has no net"
  }

  set swapped 0
  set left_out {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    set twin [scan_twin $cell]
    if {$twin eq ""} {
      if {[string match DFF* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
        lappend left_out "[$inst getName] ($cell)"
      }
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan: no master $twin for [$inst getName]"
    }

    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }

  # Only asynchronous flops may stay plain
  set plain {}
  foreach entry $left_out {
    if {![string match *DFFASRHQN* $entry]} {
      lappend plain $entry
    }
  }
  if {[llength $plain]} {
    error "scan: flops without a scan twin: [lrange $plain 0 9]"
  }
  puts "scan: $swapped flops swapped, [llength $left_out] asynchronous flops left out"
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Walks from a clock pin back through clock gates and buffers to the port.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Flops known after reset
# ------------------------------------------------------------------------------

# A chain's last flop drives scan_out in functional mode too, so it must hold
# a known value once the resets have run. The flops of the reset stages are
# held at their reset value (1, so QN low) and the test ports at 0, and a flop
# counts as known when its D input is then constant and every clock gate on
# its way to the clock port is held open.
proc scan_reset_known_flops {} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_reset_stage\.(core_stage|axil_stage|port_rst|axil_port_rst)} $name]
        && [string match SDF* [[$inst getMaster] getName]]} {
      lappend held [get_pins -of_objects [get_cells [list $name]] -filter "name == QN"]
    }
  }
  if {![llength $held]} {
    error "scan: no reset stage flops found"
  }
  set test_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $held
  set_case_analysis 0 $test_ports
  sta::find_logic_constants

  set known [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set data [get_pins -of_objects [get_cells [list [$inst getName]]] -filter "name == D"]
    if {[sta::pin_sim_logic_value $data] ni {0 1}} {
      continue
    }
    if {[scan_clock_open [$inst findITerm CLK]] && ![scan_drives_gate $inst]} {
      dict set known $inst 1
    }
  }

  unset_case_analysis $held
  unset_case_analysis $test_ports
  return $known
}

# The shift testbench forces the enable of every clock gate low, which also
# forces a scan_out that shares that net behind buffers. Flops that drive a
# clock gate enable therefore never end a chain.
proc scan_drives_gate {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set cell [[[$term getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
          return 1
        }
        if {[regexp {^(BUF|INV|HB)} $cell]} {
          foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Walks from a clock pin back to the port and fails on a clock gate whose
# enable is not held at 1.
proc scan_clock_open {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set enable [get_pins -of_objects [get_cells [list [$inst getName]]] -filter "name == ENA"]
      if {[sta::pin_sim_logic_value $enable] ne "1"} {
        return 0
      }
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Flops of the AXI clock take the last chain and the core flops share the
# others, cut into slices along the strip with equal counts. Each slice is
# walked in bands from south to north, turning at each band, so that a scan
# wire seldom runs further than a band.
proc scan_stitch_chains {chain_count chain_file} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set band  [expr {4 * $dbu}]
  set known [scan_reset_known_flops]
  set enable [[$block findBTerm scan_en] getNet]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  if {$gate_master eq "NULL"} {
    error "scan: no AND2x2_ASAP7_75t_R master for the scan output gates"
  }

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $inst]
  }
  if {[lsort [dict keys $domains]] ne {clk s_axil_aclk}} {
    error "scan: unexpected clock domains [dict keys $domains]"
  }

  set core_flops [lsort -integer -index 0 [dict get $domains clk]]
  set core_chains [expr {$chain_count - 1}]
  set slices {}
  set total [llength $core_flops]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend slices [lrange $core_flops $first $last]
  }
  lappend slices [dict get $domains s_axil_aclk]

  set handle [open $chain_file w]
  puts $handle "# chain index, scan_in, scan_out, clock port, length and inversion from"
  puts $handle "# scan_in to scan_out, then the flops from scan_in to scan_out, named as in"
  puts $handle "# the netlist without escapes. Every flop shifts out the inverse of its SI."
  set chain 0
  foreach slice $slices {
    set ordered {}
    foreach flop $slice {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $flop 2}]

    # The chain ends on the known flop that comes last in the walk, which
    # moves it at most a few places. A synchroniser stage never ends a chain,
    # because the tester cannot trust its capture.
    set last ""
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $ordered $index]
      if {[dict exists $known $inst] && ![string match -nocase *sync* [$inst getName]]} {
        set last $index
        break
      }
    }
    if {$last eq ""} {
      error "scan: chain $chain has no flop that is known after reset"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    set moved [expr {[llength $ordered] - 1 - $last}]

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }

    # The scan output was tied low until now
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach term [$tied getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach term [$tied getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    # Functional mode keeps scan_out low, as the RTL ties it, so each chain
    # ends in an AND gate with scan_en beside its last flop.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated
    $scan_out connect $gated
    $gate setLocation {*}[[lindex $ordered end] getLocation]
    $gate setPlacementStatus PLACED

    set clock [expr {$chain < $core_chains ? "clk" : "s_axil_aclk"}]
    set inversion [expr {[llength $ordered] % 2 ? "inverting" : "not_inverting"}]
    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $ordered] $inversion"
    foreach inst $ordered {
      puts $handle "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $chain on $clock, [llength $ordered] flops, $inversion,\
      ends on [[lindex $ordered end] getName] ($moved places from the walk's end)"
    incr chain
  }
  close $handle
  global_connect
}
