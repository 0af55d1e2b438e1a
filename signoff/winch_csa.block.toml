# ==============================================================================
# winch_csa.block.toml
# Sign-off settings shared by both grades and releases
# ==============================================================================

# Each release has one layout, signed off at both grades. A configuration
# includes its grade's locked limits, the feed points, this file and its
# release's file. The release's file sets the build paths below as
# variables, and the configuration sets grade, the suffix of its constraint
# files.
design  = "$design_file"

# The AXI4-Lite clock is the core clock divided by two outside the block
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "$synth"
def   = "$final/winch_csa.def"
gds   = "$final/winch_csa.gds"

# ------------------------------------------------------------------------------
# Derived M7 stack
# ------------------------------------------------------------------------------

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
role = "slow"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Modes and clocks
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/winch_csa${grade}_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/winch_csa${grade}_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axil_aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axil_aresetn"]
modes  = ["shift"]
reason = "in scan mode the synchronisers pass the reset pins through, so the tester holds them"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched by placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]",
          "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]",
          "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]",
          "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]",
          "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]",
          "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]",
          "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]",
          "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]",
          "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "reserved descriptor bits, ignored by the interface definition"

[[allow]]
what   = "unread_input"
names  = ["rtn_data[25]", "rtn_data[26]", "rtn_data[27]", "rtn_data[28]",
          "rtn_data[29]", "rtn_data[30]", "rtn_data[31]", "rtn_data[57]",
          "rtn_data[58]", "rtn_data[59]", "rtn_data[60]", "rtn_data[61]",
          "rtn_data[62]", "rtn_data[63]", "rtn_data[89]", "rtn_data[90]",
          "rtn_data[91]", "rtn_data[92]", "rtn_data[93]", "rtn_data[94]",
          "rtn_data[95]", "rtn_data[121]", "rtn_data[122]", "rtn_data[123]",
          "rtn_data[124]", "rtn_data[125]", "rtn_data[126]", "rtn_data[127]",
          "rtn_data[153]", "rtn_data[154]", "rtn_data[155]", "rtn_data[156]",
          "rtn_data[157]", "rtn_data[158]", "rtn_data[159]", "rtn_data[185]",
          "rtn_data[186]", "rtn_data[187]", "rtn_data[188]", "rtn_data[189]",
          "rtn_data[190]", "rtn_data[191]", "rtn_data[217]", "rtn_data[218]",
          "rtn_data[219]", "rtn_data[220]", "rtn_data[221]", "rtn_data[222]",
          "rtn_data[223]", "rtn_data[249]", "rtn_data[250]", "rtn_data[251]",
          "rtn_data[252]", "rtn_data[253]", "rtn_data[254]", "rtn_data[255]"]
reason = "reserved return bits of each channel, ignored by the interface definition"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]",
          "s_axil_wdata[7]", "s_axil_wdata[16]", "s_axil_wdata[17]",
          "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
          "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
          "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
          "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]",
          "s_axil_wstrb[3]"]
reason = "write data and strobes outside the writable fields, which lie in bytes 0 and 1"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is always 0"

# ------------------------------------------------------------------------------
# Outline frozen with the RTL (the limits hold its area; these hold its sides)
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
max    = 291.6

[[goal]]
figure = "die_height_um"
max    = 72.9

# ------------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "$committed_views/winch_csa.lef"
built     = "$views/winch_csa.lef"

[[rebuilt]]
committed = "$committed_views/winch_csa_SS.lib"
built     = "$views/winch_csa_SS.lib"

[[rebuilt]]
committed = "$committed_views/winch_csa_TT.lib"
built     = "$views/winch_csa_TT.lib"

[[rebuilt]]
committed = "$committed_views/winch_csa_FF.lib"
built     = "$views/winch_csa_FF.lib"

[[rebuilt]]
committed = "$committed_views/winch_csa_func_SS.sdc"
built     = "$views/winch_csa_func_SS.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_func_TT.sdc"
built     = "$views/winch_csa_func_TT.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_func_FF.sdc"
built     = "$views/winch_csa_func_FF.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_shift_SS.sdc"
built     = "$views/winch_csa_shift_SS.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_shift_TT.sdc"
built     = "$views/winch_csa_shift_TT.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_shift_FF.sdc"
built     = "$views/winch_csa_shift_FF.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_1ghz_func_SS.sdc"
built     = "$views/winch_csa_1ghz_func_SS.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_1ghz_func_TT.sdc"
built     = "$views/winch_csa_1ghz_func_TT.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_1ghz_func_FF.sdc"
built     = "$views/winch_csa_1ghz_func_FF.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_1ghz_shift_SS.sdc"
built     = "$views/winch_csa_1ghz_shift_SS.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_1ghz_shift_TT.sdc"
built     = "$views/winch_csa_1ghz_shift_TT.sdc"

[[rebuilt]]
committed = "$committed_views/winch_csa_1ghz_shift_FF.sdc"
built     = "$views/winch_csa_1ghz_shift_FF.sdc"

# ------------------------------------------------------------------------------
# Faults of the hand-off view checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "view_pin_on_wrong_edge"
build   = "python3 tests/faults/view_lef_pin_edge.py $views/winch_csa.lef"
command = "make views-check-lef VIEWS_DIR=$views"
says    = "cpl_valid on the north edge, pin order gives west"
needs   = ["$views/winch_csa.lef", "$views/winch_csa.v",
           "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef"]

[[fault]]
name    = "view_supply_shape_off_m7"
build   = "python3 tests/faults/view_lef_supply_m6.py $views/winch_csa.lef"
command = "make views-check-lef VIEWS_DIR=$views"
says    = "VDD has 1 shapes off M7, on M6 (1)"
needs   = ["$views/winch_csa.lef", "$views/winch_csa.v",
           "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef"]

[[fault]]
name    = "view_shape_outside_outline"
build   = "python3 tests/faults/view_lef_outside.py $views/winch_csa.lef"
command = "make views-check-lef VIEWS_DIR=$views"
says    = "1 shapes outside the outline 0 0 291.6 72.9, first OBS M7"
needs   = ["$views/winch_csa.lef", "$views/winch_csa.v",
           "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef"]

[[fault]]
name    = "view_obstruction_over_supply"
build   = "python3 tests/faults/view_lef_obs_supply.py $views/winch_csa.lef"
command = "make views-check-lef VIEWS_DIR=$views"
says    = "supply pin shapes on the same layer, first OBS M7 0 0 291.6 72.9 over VDD M7"
needs   = ["$views/winch_csa.lef", "$views/winch_csa.v",
           "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef"]

[[fault]]
name    = "view_stamp_replaced"
build   = "python3 tests/faults/view_stamp.py $views/winch_csa_TT.lib"
command = "make views-check-lib VIEWS_DIR=$views"
says    = "winch_csa_TT.lib: first line is not the project's stamp"
needs   = ["$views/winch_csa.v", "$views/winch_csa_SS.lib", "$views/winch_csa_TT.lib",
           "$views/winch_csa_FF.lib"]

[[fault]]
name    = "view_arc_dropped"
build   = "python3 tests/faults/view_liberty_arc.py $views/winch_csa_SS.lib"
command = "make views-check-lib VIEWS_DIR=$views"
says    = "winch_csa_SS.lib: no arc cpl_ready from clk (setup_rising)"
needs   = ["$views/winch_csa.v", "$views/winch_csa_SS.lib", "$views/winch_csa_TT.lib",
           "$views/winch_csa_FF.lib"]

[[fault]]
name    = "view_setup_arc_optimistic"
build   = "python3 tests/faults/view_liberty_setup.py $views/winch_csa_SS.lib"
command = "make views-wrapper VIEWS_DIR=$views"
says    = "FAIL  cmd_valid setup rise: wrapper slack"
needs   = ["$views/winch_csa.lef", "$views/winch_csa.v", "$views/winch_csa_*.lib",
           "$views/winch_csa*_func_*.sdc", "$views/winch_csa*_shift_*.sdc",
           "$views/readback*_ports.rpt", "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
           "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

[[fault]]
name    = "view_output_arc_optimistic"
build   = "python3 tests/faults/view_liberty_output.py $views/winch_csa_SS.lib"
command = "make views-wrapper VIEWS_DIR=$views"
says    = "FAIL  s_axil_rdata[30] setup rise: wrapper slack"
needs   = ["$views/winch_csa.lef", "$views/winch_csa.v", "$views/winch_csa_*.lib",
           "$views/winch_csa*_func_*.sdc", "$views/winch_csa*_shift_*.sdc",
           "$views/readback*_ports.rpt", "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
           "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

# Caught only by the shift-mode comparison at TT, since functional mode
# holds scan_out low in the block
[[fault]]
name    = "view_scan_output_arc_optimistic"
build   = "python3 tests/faults/view_liberty_scan_output.py $views/winch_csa_TT.lib"
command = "make views-wrapper VIEWS_DIR=$views"
says    = "FAIL  scan_out[5] setup rise: wrapper slack"
needs   = ["$views/winch_csa.lef", "$views/winch_csa.v", "$views/winch_csa_*.lib",
           "$views/winch_csa*_func_*.sdc", "$views/winch_csa*_shift_*.sdc",
           "$views/readback*_ports.rpt", "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
           "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

[[fault]]
name    = "view_shape_on_m8"
build   = "python3 tests/faults/view_gds_m8.py $views/winch_csa.gds"
command = "make views-check-gds VIEWS_DIR=$views"
says    = "(M8): 1 shapes above M7"
needs   = ["$views/winch_csa.gds"]

[[fault]]
name    = "view_sdc_unknown_port"
build   = "python3 tests/faults/view_sdc_port.py $views/winch_csa_func_SS.sdc"
command = "make views-readback MODES=func SDC_CORNERS=SS VIEWS_DIR=$views"
says    = "port 'cpl_ack' not found"
needs   = ["$views/winch_csa.v", "$views/winch_csa_func_SS.sdc", "$views/winch_csa_SS.spef"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The committed feed points must be those of the final layout
[[rebuilt]]
committed = "signoff/winch_csa.feeds.toml"
built     = "$ir/winch_csa.feeds.toml"

# ------------------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "counter_bank_mirrored"
build   = "python3 tests/faults/flip_macro.py $final/winch_csa.def"
command = "make check-floorplan-final FINAL_DEF=$final/winch_csa.def"
says    = "FAIL  counter banks face in pairs"
needs   = ["$final/winch_csa.def", "build/floorplan/winch_csa_floorplan.def"]

[[fault]]
name    = "spare_island_removed"
build   = "python3 tests/faults/spare_island_removed.py $final/winch_csa.def"
command = "make check-floorplan-final FINAL_DEF=$final/winch_csa.def"
says    = "FAIL  spare reach"
needs   = ["$final/winch_csa.def", "build/floorplan/winch_csa_floorplan.def"]

[[fault]]
name    = "m7_strap_share_over"
build   = "python3 tests/faults/strap_share.py $final/winch_csa.def"
command = "make check-floorplan-final FINAL_DEF=$final/winch_csa.def"
says    = "FAIL  M7 strap track share"
needs   = ["$final/winch_csa.def", "build/floorplan/winch_csa_floorplan.def"]

[[fault]]
name    = "m5_strap_at_macro_pin_edge"
build   = "python3 tests/faults/macro_strap_pin_edge.py $final/winch_csa.def"
command = "make check-floorplan-final FINAL_DEF=$final/winch_csa.def"
says    = "FAIL  M5 straps clear of macro pin edges"
needs   = ["$final/winch_csa.def", "build/floorplan/winch_csa_floorplan.def"]

[[fault]]
name    = "port_on_wrong_edge"
build   = "python3 tests/faults/move_port.py $final/winch_csa.def"
command = "make check-floorplan-final FINAL_DEF=$final/winch_csa.def"
says    = "1 misplaced, 0 not in the order file: chan_valid[0]"
needs   = ["$final/winch_csa.def", "build/floorplan/winch_csa_floorplan.def"]

[[fault]]
name    = "shape_on_m8"
build   = "python3 tests/faults/m8_shape.py $final/winch_csa.gds"
command = "make check_stack GDS=$final/winch_csa.gds"
says    = "(M8): 1 shapes above M7"
needs   = ["$final/winch_csa.gds"]

# The chain list is placement's, which a metal-only ECO keeps
[[fault]]
name    = "scan_flop_skipped"
build   = "python3 tests/faults/break_chain.py $scan_def"
command = "make scan-sim-routed SCAN_DIR=$scan ROUTED_SCAN='SCAN_DEF=$scan_def SCAN_NETLIST=$scan/winch_csa_routed.v'"
says    = "FAIL chain 3: 744 flops listed"
needs   = ["$scan_def"]

[[fault]]
name    = "scan_en_dropped_in_shift"
build   = "python3 tests/faults/scan_en_drop.py"
command = "make scan-sim-routed SCAN_DIR=$scan ROUTED_SCAN='SCAN_DEF=$scan_def SCAN_NETLIST=$scan/winch_csa_routed.v'"
says    = "FAIL scan_en low at 1 of"
needs   = ["$scan_def"]

[[fault]]
name    = "control_output_unreset"
build   = "python3 tests/faults/unreset_output.py $final/winch_csa.v"
command = "make xprop-final FINAL_NETLIST=$final/winch_csa.v"
says    = "FAIL cmd_ready unknown after reset"
needs   = ["$final/winch_csa.v"]
