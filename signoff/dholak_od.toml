# ==============================================================================
# dholak_od.toml  Dholak-OD sign-off configuration, release 1.0
# ==============================================================================

include  = ["signoff/dholak_od.limits.toml", "signoff/dholak_od.common.toml"]
design   = "design.json"

[files]
synth = "build/dholak_od/synth.v"
def   = "build/dholak_od/final.def"
gds   = "build/dholak_od/final.gds"
