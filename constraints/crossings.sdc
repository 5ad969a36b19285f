# ============================================================================
# crossings.sdc  Clock-domain crossings and asynchronous reset inputs
# ============================================================================

# Units: ps. Read by every mode after its clocks.
#
# The four clocks are asynchronous to each other. Every crossing lands on the
# first stage of a two-flop synchronizer (sync_2ff), or is data that a
# synchronized pointer qualifies. Each one is bounded by a maximum delay that
# ignores clock latency, and has no hold check, because the two edges have no
# fixed phase.
#
# The bound is set by the source period. A Gray pointer launched in core_clk
# can step in consecutive cycles, and its bits stay in order only while the
# spread of their arrivals is less than the source period less the launch
# skew. The spread runs from a clock-to-output of about 45 ps up to the
# bound, so 700 - 45 = 655 ps must stay under 800 ps less the 80 ps skew
# limit (720 ps). The 1.125 GHz grade and the slower source clocks have more
# room.

set crossing_delay 700.0

# ----------------------------------------------------------------------------
# Input pixel FIFO (pix_in_clk and core_clk)
# ----------------------------------------------------------------------------

# Gray write pointer into core_clk
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins *u_vin_fifo.u_write_gray_sync.stage1*/D]
set_false_path -hold -to [get_pins *u_vin_fifo.u_write_gray_sync.stage1*/D]

# Gray read pointer into pix_in_clk
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins *u_vin_fifo.u_read_gray_sync.stage1*/D]
set_false_path -hold -to [get_pins *u_vin_fifo.u_read_gray_sync.stage1*/D]

# Restart handshake flags, one each way
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins *u_vin_fifo.u_*_restart.u_peer_sync.stage1*/D]
set_false_path -hold -to [get_pins *u_vin_fifo.u_*_restart.u_peer_sync.stage1*/D]

# ----------------------------------------------------------------------------
# Output pixel FIFO (core_clk and pix_out_clk)
# ----------------------------------------------------------------------------

# Gray write pointer and Gray line-end count into pix_out_clk
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins {*u_vout_fifo.u_write_gray_sync.stage1*/D *u_vout_fifo.u_line_gray_sync.stage1*/D}]
set_false_path -hold -to [get_pins {*u_vout_fifo.u_write_gray_sync.stage1*/D *u_vout_fifo.u_line_gray_sync.stage1*/D}]

# Gray read pointer into core_clk
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins *u_vout_fifo.u_read_gray_sync.stage1*/D]
set_false_path -hold -to [get_pins *u_vout_fifo.u_read_gray_sync.stage1*/D]

# Restart handshake flags, one each way
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins *u_vout_fifo.u_*_restart.u_peer_sync.stage1*/D]
set_false_path -hold -to [get_pins *u_vout_fifo.u_*_restart.u_peer_sync.stage1*/D]

# Underrun event, sent as a toggle into core_clk
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins *u_vout_fifo.u_underrun_sync.stage1*/D]
set_false_path -hold -to [get_pins *u_vout_fifo.u_underrun_sync.stage1*/D]

# ----------------------------------------------------------------------------
# AXI FIFOs (core_clk and mem_clk)
# ----------------------------------------------------------------------------

# Gray pointers of the beat and command FIFOs, both ways
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins *u_stream_region.u_*_fifo.u_*_sync.u_sync.stage1*/D]
set_false_path -hold -to [get_pins *u_stream_region.u_*_fifo.u_*_sync.u_sync.stage1*/D]

# Gray counts of write responses and response errors into core_clk
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins {*u_stream_region.u_b_count_sync.u_sync.stage1*/D *u_stream_region.u_b_error_sync.u_sync.stage1*/D}]
set_false_path -hold -to [get_pins {*u_stream_region.u_b_count_sync.u_sync.stage1*/D *u_stream_region.u_b_error_sync.u_sync.stage1*/D}]

# Restart handshake flags, one each way
set_max_delay $crossing_delay -ignore_clock_latency -to [get_pins {*u_stream_region.u_core_restart.u_peer_sync.stage1*/D *u_stream_region.u_axi.u_restart.u_peer_sync.stage1*/D}]
set_false_path -hold -to [get_pins {*u_stream_region.u_core_restart.u_peer_sync.stage1*/D *u_stream_region.u_axi.u_restart.u_peer_sync.stage1*/D}]

# AW and AR commands are held in core_clk flops and read by mem_clk through a
# multiplexer. An entry is read only after its Gray write pointer has crossed,
# so it is stable by then.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {*u_stream_region.u_aw_fifo.entries* *u_stream_region.u_ar_fifo.entries*}] -to [get_clocks mem_clk]
set_false_path -hold -from [get_cells {*u_stream_region.u_aw_fifo.entries* *u_stream_region.u_ar_fifo.entries*}] -to [get_clocks mem_clk]

# Read response error flags ride beside the read beats in mem_clk flops and
# are read in core_clk once the committed pointer has crossed.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells *u_stream_region.u_read_fifo.flags*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_stream_region.u_read_fifo.flags*] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a synchronizer
# of its own domain. The input has no launching clock, so it is bounded like
# a crossing and has no hold check.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Video input reset, to its synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports pix_in_rst_n]
set_false_path -hold -from [get_ports pix_in_rst_n]

# Panel output reset, to its synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports pix_out_rst_n]
set_false_path -hold -from [get_ports pix_out_rst_n]

# Memory fabric reset, to its synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports mem_rst_n]
set_false_path -hold -from [get_ports mem_rst_n]
