# ==============================================================================
# dholak_od.design.toml  Ports, macros, scan, crossings and further benches
# ==============================================================================

# ------------------------------------------------------------------------------
# Port budgets in scan shift
# ------------------------------------------------------------------------------

# The functional ports keep their functional budgets while the chains shift.
# The scan ports' functional budget, half a core_clk period, follows the
# grade in each configuration.

[[timing.port]]
name     = "vin_*"
modes    = ["shift"]
input_ns = [0.0, 0.76]

[[timing.port]]
name      = "vout_*"
modes     = ["shift"]
output_ns = [0.0, 0.84]

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "stat_*"
modes     = ["shift"]
output_ns = [0.0, 0.44]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = [
  "u_vin_fifo.write_gray", "u_vin_fifo.read_gray",
  "u_vout_fifo.write_gray", "u_vout_fifo.line_gray", "u_vout_fifo.read_gray",
  "u_stream_region.u_write_fifo.commit_gray", "u_stream_region.u_write_fifo.read_gray",
  "u_stream_region.u_read_fifo.commit_gray",
  "u_stream_region.u_aw_fifo.write_gray", "u_stream_region.u_aw_fifo.read_gray",
  "u_stream_region.u_ar_fifo.write_gray", "u_stream_region.u_ar_fifo.read_gray",
  "u_stream_region.u_axi.b_count_gray", "u_stream_region.u_axi.b_error_gray",
]
reason = "Gray-coded FIFO pointers and response counts, one bit changing per step, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = [
  "u_vin_fifo.u_write_restart.ready", "u_vin_fifo.u_read_restart.ready",
  "u_vout_fifo.u_write_restart.ready", "u_vout_fifo.u_read_restart.ready",
  "u_stream_region.u_core_restart.ready", "u_stream_region.u_axi.u_restart.ready",
]
gated_by = [
  "u_vin_fifo.u_write_restart.u_peer_reset.rst_n_out", "u_vin_fifo.u_read_restart.u_peer_reset.rst_n_out",
  "u_vout_fifo.u_write_restart.u_peer_reset.rst_n_out", "u_vout_fifo.u_read_restart.u_peer_reset.rst_n_out",
  "u_stream_region.u_core_restart.u_peer_reset.rst_n_out", "u_stream_region.u_axi.u_restart.u_peer_reset.rst_n_out",
]
reason = "FIFO restart handshake ready flags, held for many cycles of either clock and cleared at once by the caught peer reset"

[[crossing]]
scheme = "reset"
from   = [
  "u_vin_fifo.u_write_restart.u_peer_reset.rst_n_out", "u_vin_fifo.u_read_restart.u_peer_reset.rst_n_out",
  "u_vout_fifo.u_write_restart.u_peer_reset.rst_n_out", "u_vout_fifo.u_read_restart.u_peer_reset.rst_n_out",
  "u_stream_region.u_core_restart.u_peer_reset.rst_n_out", "u_stream_region.u_axi.u_restart.u_peer_reset.rst_n_out",
]
reason = "caught peer resets, which force each side's ready flag low at once; one rises only while its flag register is low, so the gated flag never glitches"

[[crossing]]
scheme = "synchroniser"
from   = ["u_vout_fifo.underrun_flip"]
reason = "output underrun events sent as a toggle"

[[crossing]]
scheme = "qualified"
from   = [
  "u_stream_region.u_aw_fifo.entries", "u_stream_region.u_ar_fifo.entries",
  "u_stream_region.u_read_fifo.flags",
]
reason = "command FIFO entries and response error flags, read only after their Gray write pointer has crossed"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pix_in_rst_n", "pix_out_rst_n", "mem_rst_n"]
reason = "asynchronous reset inputs, released through a reset synchronizer in their own domain and, for each FIFO, in the peer domain"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "bit 1 of an AXI response alone separates the errors (2 SLVERR, 3 DECERR) from 0 OKAY and 1 EXOKAY, so bit 0 carries nothing the block uses"

# ------------------------------------------------------------------------------
# Further benches
# ------------------------------------------------------------------------------

# design.json's bench binds nothing into the design, so the checks bound to
# the SRAM macro models (tb/od_macro_checks.sv) and to the regional clock
# control and gates (tb/od_blank_sleep.sv) run in a second build of the same
# bench, on three of its runs, and the LUT write test in a bench of its own.
# Both count for coverage and mutants, and not at a release; make
# macro_checks runs all twelve runs with the checks at both grades.
[[extra_bench]]
top      = "dholak_od_tb"
files    = ["tb/od_model_pkg.sv", "tb/od_stimulus_pkg.sv", "tb/od_axi_memory.sv", "tb/dholak_od_tb.sv",
            "tb/od_macro_checks.sv", "tb/od_blank_sleep.sv"]
inc      = ["tb"]
plusargs = ["+test=workload", "+test=malformed_video", "+test=reset_min +verilator+rand+reset+2"]

[[extra_bench]]
top      = "od_reuse_tb"
files    = ["tb/od_model_pkg.sv", "tb/od_stimulus_pkg.sv", "tb/od_axi_memory.sv", "tb/od_reuse_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=flat_rewrite"]
