# ==============================================================================
# winch_csa.release_3_0.toml
# Build paths of release 3.0
# ==============================================================================

[vars]
design_file     = "design.json"
synth           = "build/synth/winch_csa.v"
final           = "build/final"
views           = "build/views"
committed_views = "views"
ir              = "build/ir"
scan            = "build/scan"

# The scan checks read the routed layout before fill, whose fill cells have
# no simulation model
scan_def        = "build/route/winch_csa_detail_route.def"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The grade's configuration names the bench run
[power]
workload = "$workload"
