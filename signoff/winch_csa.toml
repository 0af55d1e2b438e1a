# ==============================================================================
# winch_csa.toml
# Sign-off of Winch-CSA release 3.0 at the 900 MHz grade
# ==============================================================================

# The feed points of the drop check follow the final layout (make feeds)
include = ["signoff/winch_csa.limits.toml", "signoff/winch_csa.feeds.toml",
           "signoff/winch_csa.block.toml", "signoff/winch_csa.release_3_0.toml"]

# The bench runs the core clock at the 900 MHz period by default
[vars]
grade    = ""
workload = "test=workload"
