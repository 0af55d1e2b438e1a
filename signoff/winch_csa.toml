# ==============================================================================
# winch_csa.toml
# Sign-off of Winch-CSA at the 900 MHz grade
# ==============================================================================

# The feed points of the drop check follow the final layout (make feeds)
include = ["signoff/winch_csa.limits.toml", "signoff/winch_csa.feeds.toml", "signoff/winch_csa.block.toml"]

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
# Power
# ------------------------------------------------------------------------------

# The bench runs the core clock at the 900 MHz period by default
[power]
workload = "test=workload"
