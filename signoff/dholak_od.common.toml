# ==============================================================================
# dholak_od.common.toml  Modes, ports, macros, scan, crossings and feed points
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in scan shift
# ------------------------------------------------------------------------------

# The functional ports keep their functional budgets while the chains shift,
# and the scan ports get half a period of their chain's clock in functional
# mode, so that no port is left untimed in either mode.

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

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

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
reason = "FIFO restart handshake ready flags, held for many cycles of either clock"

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
# Power
# ------------------------------------------------------------------------------

# Feed points where the chip's upper mesh lands on the block's M7 straps. The
# mesh is taken as horizontal straps on a 21.6 um pitch, twice the M7 pitch,
# from 10.8 um up.
[power]
sources.VDD = [
  ["M7", 4.832, 10.8], ["M7", 15.632, 10.8], ["M7", 26.432, 10.8], ["M7", 37.232, 10.8], ["M7", 48.032, 10.8], ["M7", 58.832, 10.8], ["M7", 69.632, 10.8], ["M7", 80.432, 10.8], ["M7", 91.232, 10.8], ["M7", 102.032, 10.8], ["M7", 112.832, 10.8], ["M7", 123.632, 10.8], ["M7", 134.432, 10.8], ["M7", 145.232, 10.8], ["M7", 156.032, 10.8], ["M7", 166.832, 10.8], ["M7", 177.632, 10.8], ["M7", 188.432, 10.8],
  ["M7", 4.832, 32.4], ["M7", 15.632, 32.4], ["M7", 26.432, 32.4], ["M7", 37.232, 32.4], ["M7", 48.032, 32.4], ["M7", 58.832, 32.4], ["M7", 69.632, 32.4], ["M7", 80.432, 32.4], ["M7", 91.232, 32.4], ["M7", 102.032, 32.4], ["M7", 112.832, 32.4], ["M7", 123.632, 32.4], ["M7", 134.432, 32.4], ["M7", 145.232, 32.4], ["M7", 156.032, 32.4], ["M7", 166.832, 32.4], ["M7", 177.632, 32.4], ["M7", 188.432, 32.4],
  ["M7", 4.832, 54.0], ["M7", 15.632, 54.0], ["M7", 26.432, 54.0], ["M7", 37.232, 54.0], ["M7", 48.032, 54.0], ["M7", 58.832, 54.0], ["M7", 69.632, 54.0], ["M7", 80.432, 54.0], ["M7", 91.232, 54.0], ["M7", 102.032, 54.0], ["M7", 112.832, 54.0], ["M7", 123.632, 54.0], ["M7", 134.432, 54.0], ["M7", 145.232, 54.0], ["M7", 156.032, 54.0], ["M7", 166.832, 54.0], ["M7", 177.632, 54.0], ["M7", 188.432, 54.0],
  ["M7", 4.832, 75.6], ["M7", 15.632, 75.6], ["M7", 26.432, 75.6], ["M7", 37.232, 75.6], ["M7", 48.032, 75.6], ["M7", 58.832, 75.6], ["M7", 69.632, 75.6], ["M7", 80.432, 75.6], ["M7", 91.232, 75.6], ["M7", 102.032, 75.6], ["M7", 112.832, 75.6], ["M7", 123.632, 75.6], ["M7", 134.432, 75.6], ["M7", 145.232, 75.6], ["M7", 156.032, 75.6], ["M7", 166.832, 75.6], ["M7", 177.632, 75.6], ["M7", 188.432, 75.6],
  ["M7", 4.832, 97.2], ["M7", 15.632, 97.2], ["M7", 26.432, 97.2], ["M7", 37.232, 97.2], ["M7", 48.032, 97.2], ["M7", 58.832, 97.2], ["M7", 69.632, 97.2], ["M7", 80.432, 97.2], ["M7", 91.232, 97.2], ["M7", 102.032, 97.2], ["M7", 112.832, 97.2], ["M7", 123.632, 97.2], ["M7", 134.432, 97.2], ["M7", 145.232, 97.2], ["M7", 156.032, 97.2], ["M7", 166.832, 97.2], ["M7", 177.632, 97.2], ["M7", 188.432, 97.2],
  ["M7", 4.832, 118.8], ["M7", 15.632, 118.8], ["M7", 26.432, 118.8], ["M7", 37.232, 118.8], ["M7", 48.032, 118.8], ["M7", 58.832, 118.8], ["M7", 69.632, 118.8], ["M7", 80.432, 118.8], ["M7", 91.232, 118.8], ["M7", 102.032, 118.8], ["M7", 112.832, 118.8], ["M7", 123.632, 118.8], ["M7", 134.432, 118.8], ["M7", 145.232, 118.8], ["M7", 156.032, 118.8], ["M7", 166.832, 118.8], ["M7", 177.632, 118.8], ["M7", 188.432, 118.8],
  ["M7", 4.832, 140.4], ["M7", 15.632, 140.4], ["M7", 26.432, 140.4], ["M7", 37.232, 140.4], ["M7", 48.032, 140.4], ["M7", 58.832, 140.4], ["M7", 69.632, 140.4], ["M7", 80.432, 140.4], ["M7", 91.232, 140.4], ["M7", 102.032, 140.4], ["M7", 112.832, 140.4], ["M7", 123.632, 140.4], ["M7", 134.432, 140.4], ["M7", 145.232, 140.4], ["M7", 156.032, 140.4], ["M7", 166.832, 140.4], ["M7", 177.632, 140.4], ["M7", 188.432, 140.4],
  ["M7", 4.832, 162.0], ["M7", 15.632, 162.0], ["M7", 26.432, 162.0], ["M7", 37.232, 162.0], ["M7", 48.032, 162.0], ["M7", 58.832, 162.0], ["M7", 69.632, 162.0], ["M7", 80.432, 162.0], ["M7", 91.232, 162.0], ["M7", 102.032, 162.0], ["M7", 112.832, 162.0], ["M7", 123.632, 162.0], ["M7", 134.432, 162.0], ["M7", 145.232, 162.0], ["M7", 156.032, 162.0], ["M7", 166.832, 162.0], ["M7", 177.632, 162.0], ["M7", 188.432, 162.0],
]
sources.VSS = [
  ["M7", 4.16, 10.8], ["M7", 14.96, 10.8], ["M7", 25.76, 10.8], ["M7", 36.56, 10.8], ["M7", 47.36, 10.8], ["M7", 58.16, 10.8], ["M7", 68.96, 10.8], ["M7", 79.76, 10.8], ["M7", 90.56, 10.8], ["M7", 101.36, 10.8], ["M7", 112.16, 10.8], ["M7", 122.96, 10.8], ["M7", 133.76, 10.8], ["M7", 144.56, 10.8], ["M7", 155.36, 10.8], ["M7", 166.16, 10.8], ["M7", 176.96, 10.8], ["M7", 187.76, 10.8],
  ["M7", 4.16, 32.4], ["M7", 14.96, 32.4], ["M7", 25.76, 32.4], ["M7", 36.56, 32.4], ["M7", 47.36, 32.4], ["M7", 58.16, 32.4], ["M7", 68.96, 32.4], ["M7", 79.76, 32.4], ["M7", 90.56, 32.4], ["M7", 101.36, 32.4], ["M7", 112.16, 32.4], ["M7", 122.96, 32.4], ["M7", 133.76, 32.4], ["M7", 144.56, 32.4], ["M7", 155.36, 32.4], ["M7", 166.16, 32.4], ["M7", 176.96, 32.4], ["M7", 187.76, 32.4],
  ["M7", 4.16, 54.0], ["M7", 14.96, 54.0], ["M7", 25.76, 54.0], ["M7", 36.56, 54.0], ["M7", 47.36, 54.0], ["M7", 58.16, 54.0], ["M7", 68.96, 54.0], ["M7", 79.76, 54.0], ["M7", 90.56, 54.0], ["M7", 101.36, 54.0], ["M7", 112.16, 54.0], ["M7", 122.96, 54.0], ["M7", 133.76, 54.0], ["M7", 144.56, 54.0], ["M7", 155.36, 54.0], ["M7", 166.16, 54.0], ["M7", 176.96, 54.0], ["M7", 187.76, 54.0],
  ["M7", 4.16, 75.6], ["M7", 14.96, 75.6], ["M7", 25.76, 75.6], ["M7", 36.56, 75.6], ["M7", 47.36, 75.6], ["M7", 58.16, 75.6], ["M7", 68.96, 75.6], ["M7", 79.76, 75.6], ["M7", 90.56, 75.6], ["M7", 101.36, 75.6], ["M7", 112.16, 75.6], ["M7", 122.96, 75.6], ["M7", 133.76, 75.6], ["M7", 144.56, 75.6], ["M7", 155.36, 75.6], ["M7", 166.16, 75.6], ["M7", 176.96, 75.6], ["M7", 187.76, 75.6],
  ["M7", 4.16, 97.2], ["M7", 14.96, 97.2], ["M7", 25.76, 97.2], ["M7", 36.56, 97.2], ["M7", 47.36, 97.2], ["M7", 58.16, 97.2], ["M7", 68.96, 97.2], ["M7", 79.76, 97.2], ["M7", 90.56, 97.2], ["M7", 101.36, 97.2], ["M7", 112.16, 97.2], ["M7", 122.96, 97.2], ["M7", 133.76, 97.2], ["M7", 144.56, 97.2], ["M7", 155.36, 97.2], ["M7", 166.16, 97.2], ["M7", 176.96, 97.2], ["M7", 187.76, 97.2],
  ["M7", 4.16, 118.8], ["M7", 14.96, 118.8], ["M7", 25.76, 118.8], ["M7", 36.56, 118.8], ["M7", 47.36, 118.8], ["M7", 58.16, 118.8], ["M7", 68.96, 118.8], ["M7", 79.76, 118.8], ["M7", 90.56, 118.8], ["M7", 101.36, 118.8], ["M7", 112.16, 118.8], ["M7", 122.96, 118.8], ["M7", 133.76, 118.8], ["M7", 144.56, 118.8], ["M7", 155.36, 118.8], ["M7", 166.16, 118.8], ["M7", 176.96, 118.8], ["M7", 187.76, 118.8],
  ["M7", 4.16, 140.4], ["M7", 14.96, 140.4], ["M7", 25.76, 140.4], ["M7", 36.56, 140.4], ["M7", 47.36, 140.4], ["M7", 58.16, 140.4], ["M7", 68.96, 140.4], ["M7", 79.76, 140.4], ["M7", 90.56, 140.4], ["M7", 101.36, 140.4], ["M7", 112.16, 140.4], ["M7", 122.96, 140.4], ["M7", 133.76, 140.4], ["M7", 144.56, 140.4], ["M7", 155.36, 140.4], ["M7", 166.16, 140.4], ["M7", 176.96, 140.4], ["M7", 187.76, 140.4],
  ["M7", 4.16, 162.0], ["M7", 14.96, 162.0], ["M7", 25.76, 162.0], ["M7", 36.56, 162.0], ["M7", 47.36, 162.0], ["M7", 58.16, 162.0], ["M7", 68.96, 162.0], ["M7", 79.76, 162.0], ["M7", 90.56, 162.0], ["M7", 101.36, 162.0], ["M7", 112.16, 162.0], ["M7", 122.96, 162.0], ["M7", 133.76, 162.0], ["M7", 144.56, 162.0], ["M7", 155.36, 162.0], ["M7", 166.16, 162.0], ["M7", 176.96, 162.0], ["M7", 187.76, 162.0],
]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "bit 1 of an AXI response alone separates the errors (2 SLVERR, 3 DECERR) from 0 OKAY and 1 EXOKAY, so bit 0 carries nothing the block uses"
