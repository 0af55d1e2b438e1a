# ==============================================================================
# winch_csa_1ghz_metal_eco.toml
# Sign-off of Winch-CSA release 2.2 at the 1.0 GHz grade
# ==============================================================================

# A metal-only ECO keeps the grid, so release 2.1's committed feed points are
# checked against the ECO layout's own
include = ["signoff/winch_csa_1ghz.limits.toml", "signoff/winch_csa.feeds.toml",
           "signoff/winch_csa.block.toml", "signoff/winch_csa.metal_eco.toml"]

# The workload run at the 1.0 GHz period, which the bench takes from period_ns
[vars]
grade    = "_1ghz"
workload = "test=workload +period_ns=1.0"
