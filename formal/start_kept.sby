# ============================================================================
# start_kept.sby  Unbounded proof that a frame without its start is kept out
# ============================================================================

# The FIFO macro is a black box, so its read data is free, and its clock
# gates drive nothing else. Every clock is an input of its own, and the
# core's gated clock is not tied to core_clk.

[options]
mode       prove
multiclock on

[engines]
abc pdr

[script]
plugin -i slang
read_slang --top start_kept --blackboxed-module fakeregfile_128x64 sync_2ff.sv reset_sync.sv fifo_restart.sv fakeregfile_128x64.sv icg_cell.sv clock_gate.sv fifo_ram_128x64.sv vout_fifo.sv start_kept.sv
prep -top start_kept
flatten
delete start_kept/t:fakeregfile_128x64

[files]
../rtl/sync_2ff.sv
../rtl/reset_sync.sv
../rtl/fifo_restart.sv
../models/fakeregfile_128x64.sv
../tb/cells/icg_cell.sv
../rtl/clock_gate.sv
../rtl/fifo_ram_128x64.sv
../rtl/vout_fifo.sv
start_kept.sv
