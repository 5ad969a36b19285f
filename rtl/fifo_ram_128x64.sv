// ============================================================================
// fifo_ram_128x64.sv  Two-clock 128 x 64 register file wrapper
// ============================================================================

module fifo_ram_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_mode
);

  logic macro_wclk;
  logic macro_rclk;

  // Each port is clocked only in a cycle that uses it, and on every cycle
  // while scan_mode is high
  clock_gate u_wclk_gate (
    .clk       (wclk),
    .enable    (wen),
    .scan_mode (scan_mode),
    .gated_clk (macro_wclk)
  );

  clock_gate u_rclk_gate (
    .clk       (rclk),
    .enable    (ren),
    .scan_mode (scan_mode),
    .gated_clk (macro_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
