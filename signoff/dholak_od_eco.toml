# ==============================================================================
# dholak_od_eco.toml  Dholak-OD sign-off configuration, release 1.1 ECO
# ==============================================================================

include  = ["signoff/dholak_od.limits.toml", "signoff/dholak_od.common.toml"]
design   = "build/dholak_od_eco/design.json"

[files]
synth = "build/dholak_od_eco/synth.v"
def   = "build/dholak_od_eco/final.def"
gds   = "build/dholak_od_eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen against the routed 1.0 layout
# ------------------------------------------------------------------------------

[frozen]
start = "build/dholak_od/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ------------------------------------------------------------------------------
# ECO size, from the estimate in run R14
# ------------------------------------------------------------------------------

# 39 cone cells and 24 inverters that keep the weight flops' outputs free,
# with room for up to 27 repair buffers
[[goal]]
figure = "cells_added"
min    = 60
max    = 90

# Every old cone driver keeps other loads, so nothing is swept
[[goal]]
figure = "cells_removed"
max    = 0

# 149 nets whose pins change, with room for neighbours the router reopens
[[goal]]
figure = "nets_rerouted"
min    = 140
max    = 300
