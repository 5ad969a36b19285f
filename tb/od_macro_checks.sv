// ============================================================================
// od_macro_checks.sv  Clock and read checks bound to the SRAM macros
// ============================================================================

// ============================================================================
// Bench resets
// ============================================================================

// A gate-level run starts from random and all-ones states, so nothing is
// judged until each of the four resets has been low at an edge of its own
// clock and has been released. core_settling covers the core_clk edges
// after a core reset's release while the block's synchronizer still holds
// it.
module od_bench_resets (
  output logic armed,
  output logic core_settling
);

  localparam int CORE_SETTLE_EDGES = 4;

  bit core_low    = 1'b0;
  bit pix_in_low  = 1'b0;
  bit pix_out_low = 1'b0;
  bit mem_low     = 1'b0;
  bit armed_state = 1'b0;
  int core_edges  = 0;

  always @(posedge dholak_od_tb.core_clk) begin
    if (dholak_od_tb.dut_core_rst_n !== 1'b1) begin
      core_low   = 1'b1;
      core_edges = 0;
    end else if (core_edges < CORE_SETTLE_EDGES) begin
      core_edges++;
    end
    if (core_low && pix_in_low && pix_out_low && mem_low &&
        {dholak_od_tb.dut_core_rst_n, dholak_od_tb.dut_pix_in_rst_n,
         dholak_od_tb.dut_pix_out_rst_n, dholak_od_tb.dut_mem_rst_n} === 4'b1111) begin
      armed_state = 1'b1;
    end
  end

  always @(posedge dholak_od_tb.pix_in_clk) begin
    if (dholak_od_tb.dut_pix_in_rst_n !== 1'b1) pix_in_low = 1'b1;
  end

  always @(posedge dholak_od_tb.pix_out_clk) begin
    if (dholak_od_tb.dut_pix_out_rst_n !== 1'b1) pix_out_low = 1'b1;
  end

  always @(posedge dholak_od_tb.mem_clk) begin
    if (dholak_od_tb.dut_mem_rst_n !== 1'b1) mem_low = 1'b1;
  end

  assign armed         = armed_state;
  assign core_settling = core_edges < CORE_SETTLE_EDGES;

endmodule

// ============================================================================
// Clock edges
// ============================================================================

// In func every macro clock edge must come with that pin's own access, and
// must fall at a rising edge of the pin's clock, so that clock is high at
// every edge. The bench clocks that were high at every edge so far are kept,
// and none may be left. Both checks stand aside while scan_mode is high,
// since every gate is then open. A failure ends the run, as the testbench's
// own checks do, so that the log stays short.
module od_clock_edge_check #(
  parameter string PIN    = "clk",
  parameter string ACCESS = "ce_in"
) (
  input logic clock,
  input logic access
);

  logic       armed;
  logic [3:0] high_at_edges = 4'b1111;

  od_bench_resets u_resets (
    .armed         (armed),
    .core_settling ()
  );

  always @(posedge clock) begin
    if (armed && dholak_od_tb.dut_scan_mode === 1'b0) begin
      if (access !== 1'b1) begin
        $error("MACRO CLOCK FAIL %m: %s edge at %0.3f ns without an access (%s %b)", PIN, $realtime, ACCESS,
               access);
        $finish;
      end

      high_at_edges &= {dholak_od_tb.core_clk, dholak_od_tb.pix_in_clk, dholak_od_tb.pix_out_clk,
                        dholak_od_tb.mem_clk};
      if (high_at_edges == 4'b0000) begin
        $error("MACRO CLOCK FAIL %m: %s edge at %0.3f ns off the rising edge of its clock, since no bench clock was high at it and at every earlier edge",
               PIN, $realtime);
        $finish;
      end
    end
  end

endmodule

// ============================================================================
// LUT bank reads
// ============================================================================

// A LUT bank must not read the address of its own last read again unless
// it was written or the core was reset in between, since its read port
// still holds that word. The reset is read at its own edges and as a level
// at each macro edge, not through a flag of another block, because both
// can fall on one timestep and the order of the two is then free.
module od_lut_bank_check (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  logic       armed;
  logic       core_settling;
  logic       core_reset;
  bit         last_valid   = 1'b0;
  logic [7:0] last_address = '0;

  od_bench_resets u_resets (
    .armed         (armed),
    .core_settling (core_settling)
  );

  od_clock_edge_check #(
    .PIN    ("clk"),
    .ACCESS ("ce_in")
  ) u_clock_check (
    .clock  (clock),
    .access (enable)
  );

  always @(negedge dholak_od_tb.dut_core_rst_n) last_valid = 1'b0;

  always @(posedge clock) begin
    core_reset = dholak_od_tb.dut_core_rst_n !== 1'b1 || core_settling;
    if (dholak_od_tb.dut_scan_mode !== 1'b0) begin
      last_valid = 1'b0;
    end else if (enable === 1'b1 && write === 1'b0) begin
      if (armed && !core_reset && last_valid && address == last_address) begin
        $error("LUT READ FAIL %m: read of address %0d at %0.3f ns repeats the bank's own last read with no write to the bank or core reset between",
               address, $realtime);
        $finish;
      end
      last_valid   = !core_reset;
      last_address = address;
    end else if (enable === 1'b1 || core_reset) begin
      last_valid = 1'b0;
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind fakeram7_256x32 od_lut_bank_check u_lut_bank_check (
  .clock   (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in)
);

bind fakeram_256x128 od_clock_edge_check #(
  .PIN    ("clk"),
  .ACCESS ("ce_in")
) u_clock_check (
  .clock  (clk),
  .access (ce_in)
);

bind fakeregfile_64x64 od_clock_edge_check #(
  .PIN    ("wclk"),
  .ACCESS ("wen_in")
) u_write_clock_check (
  .clock  (wclk),
  .access (wen_in)
);

bind fakeregfile_64x64 od_clock_edge_check #(
  .PIN    ("rclk"),
  .ACCESS ("ren_in")
) u_read_clock_check (
  .clock  (rclk),
  .access (ren_in)
);

bind fakeregfile_128x64 od_clock_edge_check #(
  .PIN    ("wclk"),
  .ACCESS ("wen_in")
) u_write_clock_check (
  .clock  (wclk),
  .access (wen_in)
);

bind fakeregfile_128x64 od_clock_edge_check #(
  .PIN    ("rclk"),
  .ACCESS ("ren_in")
) u_read_clock_check (
  .clock  (rclk),
  .access (ren_in)
);
