rtl/dholak_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/fifo_restart.sv
rtl/pointer_sync.sv
rtl/sram_256x32.sv
rtl/sram_256x128.sv
rtl/fifo_ram_64x64.sv
rtl/fifo_ram_128x64.sv
rtl/vin_fifo.sv
rtl/vout_fifo.sv
rtl/cfg_decoder.sv
rtl/input_ctrl.sv
rtl/input_region.sv
rtl/codec_levels.sv
rtl/codec_encoder.sv
rtl/codec_decoder.sv
rtl/lut_reuse.sv
rtl/history_align.sv
rtl/codec_region.sv
rtl/beat_fifo.sv
rtl/command_fifo.sv
rtl/stream_writer.sv
rtl/stream_reader.sv
rtl/axi_manager.sv
rtl/stream_region.sv
rtl/lut_address.sv
rtl/lut_banks.sv
rtl/interp_channel.sv
rtl/pixel_delay.sv
rtl/lut_region.sv
rtl/output_ctrl.sv
rtl/clock_ctrl.sv
rtl/status_flags.sv
rtl/dholak_od.sv
