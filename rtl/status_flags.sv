// ============================================================================
// status_flags.sv  Sticky status flags and stall strobe
// ============================================================================

module status_flags (
  input  logic core_clk,
  input  logic rst_n,
  input  logic       status_clear,
  input  logic [7:0] status_clear_mask,

  // Events
  input  logic axi_error,
  input  logic vin_overflow,
  input  logic vout_underrun_toggle,
  input  logic vout_overflow,
  input  logic cfg_error,
  input  logic wr_overflow,
  input  logic rd_late,
  input  logic size_error,
  input  logic in_stall,

  // Status outputs
  output logic stat_axi_error,
  output logic stat_vin_overflow,
  output logic stat_vout_underrun,
  output logic stat_vout_overflow,
  output logic stat_cfg_error,
  output logic stat_wr_overflow,
  output logic stat_rd_late,
  output logic stat_size_error,
  output logic stat_in_stall
);

  logic underrun_last;
  logic underrun;

  // Underrun toggle edge
  always_ff @(posedge core_clk) begin
    underrun_last <= vout_underrun_toggle;
  end

  assign underrun = vout_underrun_toggle ^ underrun_last;

  // Sticky flags, cleared one by one: a clear acts on the flags whose mask
  // bit is set, in the order of the status table. An event in the cycle of a
  // clear still sets its flag, so no error is lost.
  logic [7:0] clear;

  assign clear = {8{status_clear}} & status_clear_mask;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_axi_error     <= 1'b0;
      stat_vin_overflow  <= 1'b0;
      stat_vout_underrun <= 1'b0;
      stat_vout_overflow <= 1'b0;
      stat_cfg_error     <= 1'b0;
      stat_wr_overflow   <= 1'b0;
      stat_rd_late       <= 1'b0;
      stat_size_error    <= 1'b0;
      stat_in_stall      <= 1'b0;
    end else begin
      stat_axi_error     <= (stat_axi_error && !clear[0]) || axi_error;
      stat_vin_overflow  <= (stat_vin_overflow && !clear[1]) || vin_overflow;
      stat_vout_underrun <= (stat_vout_underrun && !clear[2]) || underrun;
      stat_vout_overflow <= (stat_vout_overflow && !clear[3]) || vout_overflow;
      stat_cfg_error     <= (stat_cfg_error && !clear[4]) || cfg_error;
      stat_wr_overflow   <= (stat_wr_overflow && !clear[5]) || wr_overflow;
      stat_rd_late       <= (stat_rd_late && !clear[6]) || rd_late;
      stat_size_error    <= (stat_size_error && !clear[7]) || size_error;
      stat_in_stall      <= in_stall;
    end
  end

endmodule
