# ==============================================================================
# winch_csa_1ghz.toml
# Sign-off of Winch-CSA at the 1.0 GHz grade
# ==============================================================================

# The feed points of the drop check follow the final layout (make feeds)
include = ["signoff/winch_csa_1ghz.limits.toml", "signoff/winch_csa.feeds.toml", "signoff/winch_csa.block.toml"]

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
# Power
# ------------------------------------------------------------------------------

# The workload run at the 1.0 GHz period, which the bench takes from period_ns
[power]
workload = "test=workload +period_ns=1.0"
