// ============================================================================
// sram_256x128.sv  Single-port 256 x 128 SRAM wrapper
// ============================================================================

module sram_256x128 (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]   addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  logic macro_clk;

  // The macro is clocked only in a cycle that reads or writes it, and on
  // every cycle while scan_mode is high
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_mode (scan_mode),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
