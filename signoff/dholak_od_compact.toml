# ==============================================================================
# dholak_od_compact.toml  Compact derivative sign-off at 1.125 GHz, release 6.0
# ==============================================================================

include  = ["signoff/dholak_od.limits.toml", "signoff/dholak_od_compact.common.toml"]
design   = "design_1125.json"              # design.json with core_clk at 0.8888 ns, by scripts/grade_design.py

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

# ------------------------------------------------------------------------------
# Goals of the derivative
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.8888

[[goal]]
figure = "power_mw"
max    = 97

[[goal]]
figure = "die_area_um2"
max    = 29000
