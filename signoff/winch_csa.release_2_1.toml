# ==============================================================================
# winch_csa.release_2_1.toml
# Build paths and allowances of release 2.1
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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[3]"]
reason = "bit 3 of ERROR is reserved in release 2.1, so its write data bit is not read"
