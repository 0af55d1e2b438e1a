# ==============================================================================
# def_netlist.tcl
# Verilog netlist of a placed DEF
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}

read_def $::env(DEF)

# Decap and fill have no function and, in LVT and SLVT, no simulation model
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST)
