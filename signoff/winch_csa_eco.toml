# ==============================================================================
# winch_csa_eco.toml
# Sign-off configuration of the release 1.2 ECO
# ==============================================================================

# The feed points of the drop check follow the final layout (make feeds)
include = ["signoff/winch_csa.limits.toml", "signoff/winch_csa.feeds.toml"]
design  = "build/eco/source/design.json"

# The AXI4-Lite clock is the core clock divided by two outside the block
related_clocks = [["core_clk", "axil_clk"]]

# The patched RTL synthesised again, for the equivalence check, and the ECO's layout
[files]
synth = "build/eco/synth/winch_csa.v"
def   = "build/eco/final/winch_csa.def"
gds   = "build/eco/final/winch_csa.gds"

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
# Modes and clocks
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/winch_csa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/winch_csa_shift.sdc"]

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
names  = ["s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]",
          "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[16]", "s_axil_wdata[17]",
          "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
          "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
          "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
          "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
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
committed = "views/release_1_2/winch_csa.lef"
built     = "build/eco/views/winch_csa.lef"

[[rebuilt]]
committed = "views/release_1_2/winch_csa_SS.lib"
built     = "build/eco/views/winch_csa_SS.lib"

[[rebuilt]]
committed = "views/release_1_2/winch_csa_TT.lib"
built     = "build/eco/views/winch_csa_TT.lib"

[[rebuilt]]
committed = "views/release_1_2/winch_csa_FF.lib"
built     = "build/eco/views/winch_csa_FF.lib"

[[rebuilt]]
committed = "views/release_1_2/winch_csa_func_SS.sdc"
built     = "build/eco/views/winch_csa_func_SS.sdc"

[[rebuilt]]
committed = "views/release_1_2/winch_csa_func_FF.sdc"
built     = "build/eco/views/winch_csa_func_FF.sdc"

[[rebuilt]]
committed = "views/release_1_2/winch_csa_shift_SS.sdc"
built     = "build/eco/views/winch_csa_shift_SS.sdc"

[[rebuilt]]
committed = "views/release_1_2/winch_csa_shift_FF.sdc"
built     = "build/eco/views/winch_csa_shift_FF.sdc"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The committed feed points must be those of the final layout
[[rebuilt]]
committed = "signoff/winch_csa.feeds.toml"
built     = "build/eco/ir/winch_csa.feeds.toml"

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Faults of the project's own checks on the ECO layout
# ------------------------------------------------------------------------------

[[fault]]
name    = "eco_counter_bank_mirrored"
build   = "python3 tests/faults/flip_macro.py build/eco/final/winch_csa.def"
command = "make eco-check-floorplan"
says    = "FAIL  counter banks face in pairs"
needs   = ["build/eco/final/winch_csa.def", "build/floorplan/winch_csa_floorplan.def"]

[[fault]]
name    = "eco_shape_on_m8"
build   = "python3 tests/faults/m8_shape.py build/eco/final/winch_csa.gds"
command = "make eco-check-stack"
says    = "(M8): 1 shapes above M7"
needs   = ["build/eco/final/winch_csa.gds"]

[[fault]]
name    = "eco_scan_flop_skipped"
build   = "python3 tests/faults/break_chain.py build/eco/layout/winch_csa_detail_route.def build/eco/plan/winch_csa_scan_chains.txt"
command = "make eco-scan-sim-routed"
says    = "FAIL chain 3: 736 flops listed"
needs   = ["build/eco/layout/winch_csa_detail_route.def", "build/eco/plan/winch_csa_scan_chains.txt"]

[[fault]]
name    = "eco_control_output_unreset"
build   = "python3 tests/faults/unreset_output.py build/eco/final/winch_csa.v"
command = "make eco-xprop"
says    = "FAIL cmd_ready unknown after reset"
needs   = ["build/eco/final/winch_csa.v"]

# ------------------------------------------------------------------------------
# ECO against release 1.1
# ------------------------------------------------------------------------------

# The new registers are clocked from leaf nets of the existing trees, so the
# tree gains them as sinks; its buffers, places and other sinks stay.
[frozen]
start  = "build/final/winch_csa.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr_axil.channel_pause*", "u_csr_axil.write_data_high*",
          "u_csr_axil.write_strobe_high*", "u_channel_queues.pause_hold*"]
reason = "the 25 new pause and write capture registers join the clock trees at existing leaf nets"

# The ECO plan's estimate, built up from its parts in the ECO document
[[goal]]
figure = "cells_added"
max    = 250

[[goal]]
figure = "nets_rerouted"
max    = 470

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
