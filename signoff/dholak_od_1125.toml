# ==============================================================================
# dholak_od_1125.toml  Dholak-OD sign-off at 1.125 GHz, release 5.0
# ==============================================================================

include  = ["signoff/dholak_od.limits.toml", "signoff/dholak_od.common.toml"]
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

[[goal]]
figure = "period_ns"
max    = 0.8888

[[goal]]
figure = "power_mw"
max    = 97
