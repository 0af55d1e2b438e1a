# ==============================================================================
# winch_csa_spare_trial.toml
# Sign-off of the spare cell ECO trial
# ==============================================================================

# The shared block settings fix [files] on the release layout, and an
# included file cannot be overridden, so the settings that the trial's
# checks read are repeated here from signoff/winch_csa.block.toml.
include = ["signoff/winch_csa_1ghz.limits.toml"]
design  = "design.json"

# The AXI4-Lite clock is the core clock divided by two outside the block
related_clocks = [["core_clk", "axil_clk"]]

# The routed start and the layout judged can be given on the command line
# (-D routed=DEF, -D layout=DEF), so that the start is timed alone as well
[vars]
routed = "build/route/winch_csa_routed.def"
layout = "build/eco_metal/winch_csa.def"

# The ECO layout of make eco-metal. The netlist of synthesis serves only the
# equivalence check, which this trial leaves to make trial-equiv against the
# patched RTL.
[files]
synth = "build/synth/winch_csa.v"
def   = "$layout"
gds   = "build/eco_metal/winch_csa.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "$routed"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells, so every cell, fill and decap stays where it is"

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
sdc  = ["constraints/winch_csa_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/winch_csa_1ghz_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched by placement"

# ------------------------------------------------------------------------------
# Trial targets
# ------------------------------------------------------------------------------

# The trial's change list rewires three cells on six nets, and only the
# changed nets may be rerouted
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 6
max    = 6
