# ==============================================================================
# setup.tcl
# Paths, libraries and corners for every layout stage
# ==============================================================================

set design      winch_csa
set flow_dir    [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir  [setting PLATFORM_DIR  $project_dir/build/platform/asap7_m7]
set netlist       [setting NETLIST       $project_dir/build/synth/$design.v]
set func_sdc      [setting FUNC_SDC      $project_dir/constraints/${design}_func.sdc]
set floorplan_dir [setting FLOORPLAN_DIR $project_dir/build/floorplan]
set place_dir     [setting PLACE_DIR     $project_dir/build/place]
set vt_flavours   [setting FLOW_VT       {R L SL}]
set corners       [setting FLOW_CORNERS  {slow}]
set sram_cells     {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64}

set_thread_count [setting FLOW_THREADS 4]

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_cell $sram_cells {
  read_lef $platform_dir/lef/$macro_cell.lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Slow is the setup corner and fast the hold corner, and typical serves the
# hand-off views. The macros have one typical view, which serves all three.
set corner_tags {slow SS typical TT fast FF}
set lib_dir $platform_dir/lib/NLDM

proc corner_libraries {tag} {
  set libraries {}
  foreach vt $::vt_flavours {
    lappend libraries \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  foreach macro $::sram_cells {
    lappend libraries $::lib_dir/$macro.lib
  }
  return $libraries
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries [dict get $corner_tags $corner]] {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library [corner_libraries [dict get $corner_tags $corners]] {
    read_liberty $library
  }
}

# Cells that repairs must not add. Scan flops and clock gates come only from
# the netlist and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

# A stage leaves its database for the next one and a DEF for the checks and
# the picture, since other tools cannot read the database.
proc save_stage {folder name} {
  file mkdir $folder
  write_db  $folder/${::design}_$name.odb
  write_def $folder/${::design}_$name.def
  puts "saved stage $name"
}

proc load_design {folder name} {
  read_db $folder/${::design}_$name.odb
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
}
