# ==============================================================================
# winch_csa_1ghz.toml
# Sign-off of Winch-CSA release 3.0 at the 1.0 GHz grade
# ==============================================================================

# The feed points of the drop check follow the final layout (make feeds)
include = ["signoff/winch_csa_1ghz.limits.toml", "signoff/winch_csa.feeds.toml",
           "signoff/winch_csa.block.toml", "signoff/winch_csa.release_3_0.toml"]

# The workload run at the 1.0 GHz period, which the bench takes from period_ns
[vars]
grade    = "_1ghz"
workload = "test=workload +period_ns=1.0"
