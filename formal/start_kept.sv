// ============================================================================
// start_kept.sv  Output FIFO keeps out a frame without its start
// ============================================================================

module start_kept (
  input logic        core_clk,
  input logic        clk,
  input logic        core_rst_n,
  input logic        core_rst_async_n,
  input logic        wr_valid,
  input logic [63:0] wr_data,
  input logic        pix_out_clk,
  input logic        pix_out_rst_n,
  input logic        pix_out_rst_async_n
);

  vout_fifo dut (
    .core_clk            (core_clk),
    .clk                 (clk),
    .scan_mode           (1'b0),
    .core_rst_n          (core_rst_n),
    .core_rst_async_n    (core_rst_async_n),
    .wr_valid            (wr_valid),
    .wr_data             (wr_data),
    .wr_running          (),
    .level_high          (),
    .overflow            (),
    .underrun_toggle     (),
    .busy                (),
    .pix_out_clk         (pix_out_clk),
    .pix_out_rst_n       (pix_out_rst_n),
    .pix_out_rst_async_n (pix_out_rst_async_n),
    .vout_valid          (),
    .vout_data           (),
    .vout_sof            (),
    .vout_eol            ()
  );

  // Words as the RAM takes them
  logic        ram_write;
  logic [63:0] ram_word;
  logic        start_offered;
  logic        start_stored;

  assign ram_write     = dut.u_ram.wen;
  assign ram_word      = dut.u_ram.wdata;
  assign start_offered = wr_valid && wr_data[60];
  assign start_stored  = ram_write && ram_word[60];

  // Whether the last frame start offered since the write side was cleared
  // failed to reach the RAM with its flag
  logic start_missing;
  logic write_cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !dut.write_run) begin
      start_missing <= 1'b0;
      write_cleared <= 1'b1;
    end else if (start_offered) begin
      start_missing <= !start_stored;
    end
  end

  // Behind a missing start, only an abort word or the next start is stored
  always_comb begin
    if (write_cleared && core_rst_n && dut.write_run && start_missing && ram_write) begin
      assert (ram_word[62] || ram_word[60]);
    end
  end

endmodule
