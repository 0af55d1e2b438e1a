# ==============================================================================
# synth.tcl
# gatesyn synthesis of Winch-CSA at the SS corner
# ==============================================================================

# Settings come from tools.mk through the environment
set top        $::env(SYNTH_TOP)
set file_list  $::env(SYNTH_FILE_LIST)
set sdc_file   $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT)
set lib_dir    $::env(SYNTH_LIB_DIR)
set vt_list    $::env(SYNTH_VT)
set parameters $::env(SYNTH_PARAMETERS)

file mkdir $out_dir/reports
set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the time unit (ps), so the macros, in ns, come last.
set libraries {}
foreach vt $vt_list {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# Every flop must have a scan twin, because the layout flow swaps each one for
# an SDFH cell. DFFASRHQNx1 stays free for the reset synchronisers, which are
# left out of the chains. The x1p and xp sizes are barred as in the platform.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

set sources {}
set includes {}
set list_dir [file dirname $file_list]
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} {
    continue
  }
  foreach word $line {
    if {[string match "+incdir+*" $word]} {
      lappend includes -include [string range $word 8 end]
    } elseif {![file exists $word] && [file exists [file join $list_dir $word]]} {
      lappend sources [file join $list_dir $word]
    } else {
      lappend sources $word
    }
  }
}

set parameter_words {}
foreach parameter $parameters {
  lappend parameter_words -parameter $parameter
}
read_rtl -top $top {*}$includes {*}$parameter_words {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/$top.raw.v
write_hints $out_dir/hints
write_register_record $out_dir/reports/registers.txt

report_checks -path_count 500 -format end > $out_dir/reports/setup_end.txt
report_checks -path_count 5 > $out_dir/reports/setup_paths.txt
report_checks -from [all_registers] -to [all_registers] -path_count 5 > $out_dir/reports/setup_internal.txt
report_wns > $out_dir/reports/wns.txt
report_tns > $out_dir/reports/tns.txt
report_estimate > $out_dir/reports/estimate.txt
report_cell_usage -flat > $out_dir/reports/cell_usage.txt

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Instance blocks of a flat netlist as {first last cell body}
proc instances {text} {
  set found {}
  set pattern {(?w)^[ \t]*([A-Za-z]\w*)[ \t]+(?:\\\S+|\S+)[ \t]*\(([^;]*)\);}
  foreach {whole cell body} [regexp -all -inline -indices $pattern $text] {
    set name [string range $text {*}$cell]
    if {$name in {module input output inout wire assign}} {
      continue
    }
    lappend found [list {*}$whole $name [string range $text {*}$body]]
  }
  return $found
}

proc test_enable {body} {
  if {![regexp {\.SE\(\s*([^)\s]*)\s*\)} $body -> net]} {
    return ""
  }
  return $net
}

set handle [open $out_dir/$top.raw.v]
set netlist [read $handle]
close $handle

# Inferred clock gates come with their test enable tied low. Each is moved to
# the scan_en port, or a gate whose enable is low stops its registers in shift.
# The netlist is rebuilt from its pieces in one pass, because a replace a gate
# on the whole text grows with the square of the netlist.
set gate_count 0
set tied [dict create]
set pieces {}
set position 0
foreach instance [instances $netlist] {
  lassign $instance first last cell body
  if {![string match ICG* $cell]} {
    continue
  }
  incr gate_count
  set net [test_enable $body]
  if {$net eq "scan_en"} {
    continue
  }
  dict set tied $net 1
  regsub {\.SE\(\s*[^)\s]*\s*\)} [string range $netlist $first $last] {.SE(scan_en)} block
  lappend pieces [string range $netlist $position [expr {$first - 1}]] $block
  set position [expr {$last + 1}]
}
lappend pieces [string range $netlist $position end]
set netlist [join $pieces ""]
set moved [dict size $tied]

# Tie cells left without a load go too. Loads are counted in one pass over
# the instances, each instance once for each net on its pins.
set loads [dict create]
set instance_list [instances $netlist]
foreach instance $instance_list {
  set seen [dict create]
  foreach {whole net} [regexp -all -inline {\(\s*([^()\s]+)\s*\)} [lindex $instance 3]] {
    if {![dict exists $seen $net]} {
      dict set seen $net 1
      dict incr loads $net
    }
  }
}
set pieces {}
set position 0
set unloaded {}
foreach instance $instance_list {
  lassign $instance first last cell body
  if {![string match TIE* $cell] || ![regexp {\.[HL]\(\s*([^)\s]*)\s*\)} $body -> net]} {
    continue
  }
  if {![dict exists $tied $net] || [dict get $loads $net] != 1} {
    continue
  }
  lappend unloaded $net
  lappend pieces [string range $netlist $position [expr {$first - 1}]]
  set position [expr {$last + 2}]
}
lappend pieces [string range $netlist $position end]
set netlist [join $pieces ""]
foreach net $unloaded {
  regsub "(?n)^\\s*wire\\s+[string map {$ \\$ . \\.} $net]\\s*;\n" $netlist {} netlist
}

set open_gates 0
foreach instance [instances $netlist] {
  if {[string match ICG* [lindex $instance 2]] && [test_enable [lindex $instance 3]] ne "scan_en"} {
    incr open_gates
  }
}
if {$open_gates} {
  error "synth.tcl: $open_gates clock gates have a test enable off scan_en"
}

set handle [open $out_dir/$top.v w]
puts -nonewline $handle $netlist
close $handle
puts "synth.tcl: $gate_count clock gates, test enables on $moved tied nets moved to scan_en, [llength $unloaded] tie cells removed"

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set counts [dict create]
foreach instance [instances $netlist] {
  dict incr counts [lindex $instance 2]
}
set total 0
set buffers 0
set registers 0
set gates 0
set macros 0
set slvt 0
set ties 0
dict for {cell count} $counts {
  incr total $count
  switch -glob -- $cell {
    BUF*  { incr buffers $count }
    HB*   { incr buffers $count }
    DFF*  { incr registers $count }
    SDF*  { incr registers $count }
    ICG*  { incr gates $count }
    TIE*  { incr ties $count }
    fake* { incr macros $count }
  }
  if {[string match *_ASAP7_75t_SL $cell]} {
    incr slvt $count
  }
}
set logic [expr {$total - $buffers - $macros}]
set handle [open $out_dir/reports/counts.txt w]
puts $handle [format "%-30s %8d" "all cells"                   $total]
puts $handle [format "%-30s %8d" "macros"                      $macros]
puts $handle [format "%-30s %8d" "buffers"                     $buffers]
puts $handle [format "%-30s %8d" "logic cells without buffers" $logic]
puts $handle [format "%-30s %8d" "registers"                   $registers]
puts $handle [format "%-30s %8d" "clock gates"                 $gates]
puts $handle [format "%-30s %8d" "tie cells"                   $ties]
puts $handle [format "%-30s %8.1f%%" "SLVT share"              [expr {$total ? 100.0 * $slvt / $total : 0}]]
puts $handle ""
foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $handle [format "%-30s %8d" $cell $count]
}
close $handle
