// ============================================================================
// hold_level.sv  Output FIFO hold flag against its release 3.0 form
// ============================================================================

module hold_level (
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

  localparam logic [7:0] HOLD_WORDS = 8'd124;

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

  // Release 3.0 level
  logic [7:0] read_ptr_sync;
  logic [7:0] write_level;
  logic       level_high_reference;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      read_ptr_sync[bit_index] = ^(dut.read_gray_sync >> bit_index);
    end
  end

  assign write_level = dut.write_ptr - read_ptr_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      level_high_reference <= 1'b0;
    end else begin
      level_high_reference <= dut.write_run && dut.draining && (write_level >= HOLD_WORDS);
    end
  end

  // The pointers start from any value, so the checks begin once the write
  // side has been cleared, and the flag's one core_clk edge after that
  logic write_cleared = 1'b0;
  logic flag_cleared  = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !dut.write_run) begin
      write_cleared <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    flag_cleared <= write_cleared;
  end

  always_comb begin
    if (write_cleared) begin
      assert (dut.level_over == (write_level >= HOLD_WORDS));
    end
    if (flag_cleared) begin
      assert (dut.level_high == level_high_reference);
    end
  end

endmodule
