// ============================================================================
// status_flags_props.sv  Sticky status flag properties around status_flags
// ============================================================================

module status_flags_props (
  input logic       core_clk,
  input logic       rst_n,
  input logic       status_clear,
  input logic [7:0] status_clear_mask,
  input logic       axi_error,
  input logic       vin_overflow,
  input logic       vout_underrun_toggle,
  input logic       vout_overflow,
  input logic       cfg_error,
  input logic       wr_overflow,
  input logic       rd_late,
  input logic       size_error,
  input logic       in_stall
);

  logic       stat_axi_error;
  logic       stat_vin_overflow;
  logic       stat_vout_underrun;
  logic       stat_vout_overflow;
  logic       stat_cfg_error;
  logic       stat_wr_overflow;
  logic       stat_rd_late;
  logic       stat_size_error;
  logic       stat_in_stall;

  status_flags dut (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .status_clear         (status_clear),
    .status_clear_mask    (status_clear_mask),
    .axi_error            (axi_error),
    .vin_overflow         (vin_overflow),
    .vout_underrun_toggle (vout_underrun_toggle),
    .vout_overflow        (vout_overflow),
    .cfg_error            (cfg_error),
    .wr_overflow          (wr_overflow),
    .rd_late              (rd_late),
    .size_error           (size_error),
    .in_stall             (in_stall),
    .stat_axi_error       (stat_axi_error),
    .stat_vin_overflow    (stat_vin_overflow),
    .stat_vout_underrun   (stat_vout_underrun),
    .stat_vout_overflow   (stat_vout_overflow),
    .stat_cfg_error       (stat_cfg_error),
    .stat_wr_overflow     (stat_wr_overflow),
    .stat_rd_late         (stat_rd_late),
    .stat_size_error      (stat_size_error),
    .stat_in_stall        (stat_in_stall)
  );

  // ==========================================================================
  // Checks start
  // ==========================================================================

  // The underrun toggle's previous value is not reset in the design, so the
  // checks start once both copies of it have been sampled from one input.
  logic [1:0] steps = 2'd0;
  logic       checking;
  logic       toggle_last;
  logic       underrun;

  always_ff @(posedge core_clk) begin
    toggle_last <= vout_underrun_toggle;
    if (steps != 2'd2) begin
      steps <= steps + 2'd1;
    end
  end

  assign checking = steps == 2'd2;
  assign underrun = vout_underrun_toggle ^ toggle_last;

  // ==========================================================================
  // Stall strobe
  // ==========================================================================

  logic reset_last;
  logic stall_last;

  always_ff @(posedge core_clk) begin
    reset_last <= !rst_n;
    stall_last <= in_stall;
  end

  always_comb begin
    if (checking) begin
      stall_follows: assert (stat_in_stall == (stall_last && !reset_last));
    end
  end

  // ==========================================================================
  // Sticky flags by their bit in STATUS_CLEAR
  // ==========================================================================

  sticky_flag_props axi_error_flag (
    .core_clk, .rst_n, .checking, .status_clear,
    .mask_bit (status_clear_mask[0]), .flag_event (axi_error), .flag (stat_axi_error)
  );

  sticky_flag_props vin_overflow_flag (
    .core_clk, .rst_n, .checking, .status_clear,
    .mask_bit (status_clear_mask[1]), .flag_event (vin_overflow), .flag (stat_vin_overflow)
  );

  sticky_flag_props vout_underrun_flag (
    .core_clk, .rst_n, .checking, .status_clear,
    .mask_bit (status_clear_mask[2]), .flag_event (underrun), .flag (stat_vout_underrun)
  );

  sticky_flag_props vout_overflow_flag (
    .core_clk, .rst_n, .checking, .status_clear,
    .mask_bit (status_clear_mask[3]), .flag_event (vout_overflow), .flag (stat_vout_overflow)
  );

  sticky_flag_props cfg_error_flag (
    .core_clk, .rst_n, .checking, .status_clear,
    .mask_bit (status_clear_mask[4]), .flag_event (cfg_error), .flag (stat_cfg_error)
  );

  sticky_flag_props wr_overflow_flag (
    .core_clk, .rst_n, .checking, .status_clear,
    .mask_bit (status_clear_mask[5]), .flag_event (wr_overflow), .flag (stat_wr_overflow)
  );

  sticky_flag_props rd_late_flag (
    .core_clk, .rst_n, .checking, .status_clear,
    .mask_bit (status_clear_mask[6]), .flag_event (rd_late), .flag (stat_rd_late)
  );

  sticky_flag_props size_error_flag (
    .core_clk, .rst_n, .checking, .status_clear,
    .mask_bit (status_clear_mask[7]), .flag_event (size_error), .flag (stat_size_error)
  );

endmodule
