# ==============================================================================
# dholak_od.toml  Dholak-OD sign-off at 1.25 GHz, release 5.0
# ==============================================================================

include  = ["signoff/dholak_od.limits.toml", "signoff/dholak_od.common.toml"]
design   = "design.json"

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "800.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[goal]]
figure = "period_ns"
max    = 0.8

[[goal]]
figure = "bench_mpix_per_s"
min    = 1249

[[goal]]
figure = "power_mw"
max    = 100
