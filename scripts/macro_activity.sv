// ============================================================================
// macro_activity.sv  Clock edges and accesses at the SRAM macro pins
// ============================================================================

timeunit 1ns;
timeprecision 1ps;

package macro_activity_pkg;

  int events_file = 0;

  // One file for every bound counter, opened by the first that writes
  function automatic int events();
    string path;

    if (events_file == 0) begin
      if (!$value$plusargs("macro_activity=%s", path)) $fatal(1, "MACRO ACTIVITY FAIL: no +macro_activity= file");
      events_file = $fopen(path, "w");
      if (events_file == 0) $fatal(1, "MACRO ACTIVITY FAIL: %s can not be written", path);
    end
    return events_file;
  endfunction

endpackage

// Rising edges of one clock pin, as runs of edges of one kind (idle, read
// or write) at an even spacing. A run ends where the kind or the spacing
// changes. The enables are sampled at the edge, as the macro model does.
module macro_clock_activity #(
  parameter string MACRO = "",
  parameter string PIN   = "clk"
) (
  input logic clk,
  input logic access,
  input logic write
);

  // The bench rounds its half periods to the picosecond, so spacings within
  // 2 ps are taken as equal and the run keeps its first and last edge.
  localparam real SPACING_TOLERANCE_NS = 0.002;

  localparam int IDLE  = 0;
  localparam int READ  = 1;
  localparam int WRITE = 2;

  string scope     = $sformatf("%m");
  int    kind      = IDLE;
  real   first_ns  = 0.0;
  real   last_ns   = 0.0;
  real   spacing   = 0.0;
  int    count     = 0;

  function automatic void write_run();
    string name;

    name = kind == WRITE ? "write" : kind == READ ? "read" : "idle";
    if (count > 0) begin
      $fdisplay(macro_activity_pkg::events(), "run %s %s %s %s %0.3f %0.3f %0d", MACRO, scope, PIN, name, first_ns, last_ns, count);
    end
  endfunction

  // An unknown enable is no access, as in the model
  always @(posedge clk) begin
    int  edge_kind;
    real now_ns;
    bit  same_run;

    now_ns    = $realtime;
    edge_kind = IDLE;
    if (access === 1'b1 && write === 1'b1) edge_kind = WRITE;
    if (access === 1'b1 && write === 1'b0) edge_kind = READ;

    same_run = count > 0 && edge_kind == kind;
    if (same_run && count > 1) same_run = (now_ns - last_ns - spacing) < SPACING_TOLERANCE_NS &&
                                          (last_ns + spacing - now_ns) < SPACING_TOLERANCE_NS;

    if (same_run) begin
      if (count == 1) spacing = now_ns - last_ns;
      last_ns = now_ns;
      count   = count + 1;
    end else begin
      write_run();
      kind     = edge_kind;
      first_ns = now_ns;
      last_ns  = now_ns;
      count    = 1;
    end
  end

  final begin
    write_run();
    $fdisplay(macro_activity_pkg::events(), "end %s %0.3f", scope, $realtime);
  end

endmodule

// Single-port macros: an access is a chip enable, a write has write enable too
bind fakeram7_256x32 macro_clock_activity #(.MACRO("fakeram7_256x32"), .PIN("clk"))
  u_clk_activity (
  .clk    (clk),
  .access (ce_in),
  .write  (we_in)
);

bind fakeram_256x128 macro_clock_activity #(.MACRO("fakeram_256x128"), .PIN("clk"))
  u_clk_activity (
  .clk    (clk),
  .access (ce_in),
  .write  (we_in)
);

// Two-clock macros: each port has its own clock and enable
bind fakeregfile_64x64 macro_clock_activity #(.MACRO("fakeregfile_64x64"), .PIN("wclk"))
  u_wclk_activity (
  .clk    (wclk),
  .access (wen_in),
  .write  (1'b1)
);

bind fakeregfile_64x64 macro_clock_activity #(.MACRO("fakeregfile_64x64"), .PIN("rclk"))
  u_rclk_activity (
  .clk    (rclk),
  .access (ren_in),
  .write  (1'b0)
);

bind fakeregfile_128x64 macro_clock_activity #(.MACRO("fakeregfile_128x64"), .PIN("wclk"))
  u_wclk_activity (
  .clk    (wclk),
  .access (wen_in),
  .write  (1'b1)
);

bind fakeregfile_128x64 macro_clock_activity #(.MACRO("fakeregfile_128x64"), .PIN("rclk"))
  u_rclk_activity (
  .clk    (rclk),
  .access (ren_in),
  .write  (1'b0)
);
