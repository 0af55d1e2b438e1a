# ==============================================================================
# winch_csa_metal_eco.toml
# Sign-off of Winch-CSA release 2.2 at the 900 MHz grade
# ==============================================================================

# A metal-only ECO keeps the grid, so release 2.1's committed feed points are
# checked against the ECO layout's own
include = ["signoff/winch_csa.limits.toml", "signoff/winch_csa.feeds.toml",
           "signoff/winch_csa.block.toml", "signoff/winch_csa.metal_eco.toml"]

# The bench runs the core clock at the 900 MHz period by default
[vars]
grade    = ""
workload = "test=workload"
