# ==============================================================================
# winch_csa.metal_eco.toml
# Build paths, frozen layout and goals of release 2.2
# ==============================================================================

# Release 2.2 is a metal-only ECO of release 2.1's layout. Its RTL and bench
# are a patched copy of the sources, and its layout has its own final files,
# views and feed points.
[vars]
design_file     = "build/metal_eco/source/design.json"
synth           = "build/metal_eco/synth/winch_csa.v"
final           = "build/metal_eco/final"
views           = "build/metal_eco/views"
committed_views = "views/metal_eco"
ir              = "build/metal_eco/ir"
scan            = "build/metal_eco/scan"
scan_def        = "build/metal_eco/final/winch_csa.def"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The patched bench reads its case and trace files from the copy. The copy's
# runs carry that folder in their names, so the workload is given as plusargs
# rather than as a run's name.
[power]
workload = "+$workload +data_dir=build/metal_eco/source/tests"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/final/winch_csa.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells, so every cell, fill and decap stays where it is, and the pins and outline are the chip's"

# ------------------------------------------------------------------------------
# ECO goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change list creates 20 nets, extends 18 and cuts 15, and the ECO
# stage lets no neighbour move, so exactly these 53 nets are rerouted
[[goal]]
figure = "nets_rerouted"
min    = 53
max    = 53
