// ============================================================================
// status_meet.sv  Input region events against a clear, LUT write order
// ============================================================================

module status_meet (
  input logic        core_clk,
  input logic        rst_n,
  input logic        rd_valid,
  input logic [63:0] rd_data,
  input logic        vin_running,
  input logic        vout_running,
  input logic        axi_running,
  input logic        vout_level_high,
  input logic        close_toggle,
  input logic        lut_idle
);

  logic       rd_pop;
  logic       px_valid;
  logic       cfg_error;
  logic       size_error;
  logic       vin_overflow;
  logic       status_clear;
  logic [7:0] status_clear_mask;
  logic       in_stall;

  // The region's gated clock is taken as core_clk. Gating only removes
  // edges, and every event here and the clear leave the region as toggles
  // that the same core_clk followers turn into pulses, so two of them meet
  // exactly when they start at one edge of the region's clock. The restart
  // flags, the output FIFO level, the stream region's close toggle and the
  // LUT side are left free.
  input_region dut (
    .clk               (core_clk),
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_pop            (rd_pop),
    .vin_running       (vin_running),
    .vout_running      (vout_running),
    .axi_running       (axi_running),
    .vout_level_high   (vout_level_high),
    .start_toggle      (),
    .close_toggle      (close_toggle),
    .px_valid          (px_valid),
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

  // A configuration word leaves the FIFO only with the word register empty
  // and no line open, so no pixel can be taken in the cycle where its
  // checksum is accepted.
  always_comb begin
    if (started) begin
`ifdef MEET_COVER
      vin_overflow_meets_clear: cover (status_clear && vin_overflow);
      cfg_error_alone: cover (cfg_error);
      size_error_alone: cover (size_error);
      line_ended_by_config: cover (dut.u_input_ctrl.config_abort && !dut.u_input_ctrl.drop_pending);
      lut_write: cover (dut.cfg_write_busy && lut_idle);
`elsif WRITE_ORDER
      lut_write_behind_pixels: assert (!(dut.cfg_write_busy && (dut.u_input_ctrl.word_valid || px_valid)));
`else
      cfg_error_never_meets_clear: assert (!(status_clear && cfg_error));
      size_error_never_meets_clear: assert (!(status_clear && size_error));
`endif
    end
  end

endmodule
