# ==============================================================================
# dholak_od.limits.toml  Dholak-OD sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 64000                         # planning ceiling; the estimate is 48,000 instances

[limits]
ir_drop_pct = 2.5                     # static drop per rail

[routing]
top_layer = "M7"                      # signal and clock nets

# ------------------------------------------------------------------------------
# Macro power for static IR drop
# ------------------------------------------------------------------------------

[power]
macro_mw.fakeram7_256x32    = 1.5
macro_mw.fakeram_256x128    = 3.5
macro_mw.fakeregfile_64x64  = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.8                    # longest bound on a crossing or asynchronous input

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8888               # 1.125 GHz
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = "pix_in_clk"
modes          = ["func"]
period_ns      = 1.6835               # 594 MHz
uncertainty_ns = [0.008, 0.0505]

# Spread spectrum is taken as centre spread of 0.5%, so the highest frequency binds.
[[timing.clock]]
name           = "pix_out_clk"
modes          = ["func"]
period_ns      = 1.675                # 597 MHz
uncertainty_ns = [0.008, 0.0503]

[[timing.clock]]
name           = "mem_clk"
modes          = ["func"]
period_ns      = 1.25                 # 800 MHz
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0                  # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.15]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "vin_*"                    # west, video in
modes    = ["func"]
input_ns = [0.0, 0.76]

[[timing.port]]
name      = "vout_*"                  # east, panel out
modes     = ["func"]
output_ns = [0.0, 0.84]

[[timing.port]]
name      = "m_axi_*"                 # south, AXI4 manager
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "stat_*"                  # north, status flags
modes     = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name      = "scan_*"                  # north, scan
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_mpix_per_s"           # one pixel per core cycle at 1.125 GHz
min    = 1124

[[goal]]
figure = "die_area_um2"               # outline fixed at RTL freeze: 194.40 x 174.96 um
max    = 34013
