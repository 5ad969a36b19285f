// ============================================================================
// status_meet.sv  Which input-side events can meet a status clear
// ============================================================================

module status_meet (
  input logic        core_clk,
  input logic        rst_n,
  input logic        rd_valid,
  input logic [63:0] rd_data,
  input logic        lut_idle
);

  logic       rd_pop;
  logic       cfg_error;
  logic       size_error;
  logic       vin_overflow;
  logic       status_clear;
  logic [7:0] status_clear_mask;
  logic       in_stall;

  // The region's gated clock is taken as core_clk. Gating only removes
  // edges, and every event here and the clear leave the region as toggles
  // that the same core_clk followers turn into pulses, so two of them meet
  // exactly when they start at one edge of the region's clock.
  input_region dut (
    .clk               (core_clk),
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_pop            (rd_pop),
    .vin_running       (1'b1),
    .vout_running      (1'b1),
    .axi_running       (1'b1),
    .px_valid          (),
    .px_data           (),
    .px_sof            (),
    .px_eol            (),
    .px_eof            (),
    .px_block_end      (),
    .px_block_start    (),
    .px_pass           (),
    .px_hist           (),
    .px_frame_ok       (),
    .px_abort          (),
    .cfg_width         (),
    .cfg_height        (),
    .cfg_overdrive     (),
    .cfg_enable        (),
    .cfg_blend         (),
    .cfg_base          (),
    .cfg_changed       (),
    .lut_idle          (lut_idle),
    .lw_valid          (),
    .lw_channel        (),
    .lw_bank           (),
    .lw_addr           (),
    .lw_data           (),
    .cfg_error         (cfg_error),
    .size_error        (size_error),
    .vin_overflow      (vin_overflow),
    .status_clear      (status_clear),
    .status_clear_mask (status_clear_mask),
    .in_stall          (in_stall),
    .busy              ()
  );

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // ==========================================================================
  // Meetings with a clear
  // ==========================================================================

  always_comb begin
    if (started) begin
`ifdef MEET_COVER
      size_error_meets_clear: cover (status_clear && size_error);
      vin_overflow_meets_clear: cover (status_clear && vin_overflow);
      cfg_error_alone: cover (cfg_error);
`else
      cfg_error_never_meets_clear: assert (!(status_clear && cfg_error));
`endif
    end
  end

endmodule
