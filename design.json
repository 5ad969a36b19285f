{
  "top": "dholak_od",
  "files": [
    "rtl/dholak_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/fifo_restart.sv",
    "rtl/pointer_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/fifo_ram_64x64.sv",
    "rtl/fifo_ram_128x64.sv",
    "rtl/vin_fifo.sv",
    "rtl/vout_fifo.sv",
    "rtl/cfg_decoder.sv",
    "rtl/input_ctrl.sv",
    "rtl/input_region.sv",
    "rtl/codec_levels.sv",
    "rtl/codec_encoder.sv",
    "rtl/codec_decoder.sv",
    "rtl/lut_reuse.sv", "rtl/history_align.sv",
    "rtl/codec_region.sv",
    "rtl/beat_fifo.sv",
    "rtl/command_fifo.sv",
    "rtl/stream_writer.sv",
    "rtl/stream_reader.sv",
    "rtl/axi_manager.sv",
    "rtl/stream_region.sv",
    "rtl/lut_address.sv",
    "rtl/lut_banks.sv",
    "rtl/interp_channel.sv",
    "rtl/pixel_delay.sv",
    "rtl/lut_region.sv",
    "rtl/output_ctrl.sv",
    "rtl/clock_ctrl.sv",
    "rtl/status_flags.sv",
    "rtl/dholak_od.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pix_in_clk",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    },
    {
      "port": "pix_out_clk",
      "period_ns": 1.675,
      "target_ns": 1.675
    },
    {
      "port": "mem_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_in_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_out_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dholak_od_tb",
    "files": [
      "tb/od_model_pkg.sv",
      "tb/od_stimulus_pkg.sv",
      "tb/od_axi_memory.sv",
      "tb/dholak_od_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=still +then=blend_full",
      "+test=out_rate",
      "+test=reset_axi",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=axi_stall",
      "+test=config_errors +then=status_clear",
      "+test=axi_errors",
      "+test=fifo_limits",
      "+test=power_up",
      "+test=malformed_video",
      "+test=settings_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/od_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
