// ============================================================================
// lut_reuse.sv  LUT bank reads that repeat the bank's own last read address
// ============================================================================
//
// Bound to the LUT bank macro model. A read repeats when the bank's address
// equals that of its own last read and the bank was not written since. The
// counts go out in 100 ns buckets, so that the active and blank windows that
// the workload prints can be summed afterwards (scripts/lut_reuse.py). A core
// reset clears the last read, as a write does.

timeunit 1ns;
timeprecision 1ps;

package lut_reuse_pkg;

  int events_file = 0;

  function automatic int events();
    string path;

    if (events_file == 0) begin
      if (!$value$plusargs("lut_reuse=%s", path)) $fatal(1, "LUT REUSE FAIL: no +lut_reuse= file");
      events_file = $fopen(path, "w");
      if (events_file == 0) $fatal(1, "LUT REUSE FAIL: %s can not be written", path);
    end
    return events_file;
  endfunction

endpackage

module lut_read_repeat (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  localparam real BUCKET_NS = 100.0;

  string       scope  = $sformatf("%m");
  bit          valid  = 1'b0;
  logic [7:0]  last   = '0;
  int          bucket = -1;
  int          reads  = 0;
  int          repeats = 0;

  function automatic void flush();
    if (bucket >= 0 && reads > 0) begin
      $fdisplay(lut_reuse_pkg::events(), "bucket %s %0d %0d %0d", scope, bucket, reads, repeats);
    end
    reads   = 0;
    repeats = 0;
  endfunction

  always @(posedge clk) begin
    int now_bucket;

    now_bucket = int'($realtime / BUCKET_NS - 0.5);
    if (now_bucket != bucket) begin
      flush();
      bucket = now_bucket;
    end
    if (dholak_od_tb.core_rst_n !== 1'b1) begin
      valid = 1'b0;
    end else if (ce === 1'b1 && we === 1'b1) begin
      valid = 1'b0;
    end else if (ce === 1'b1 && we === 1'b0) begin
      reads = reads + 1;
      if (valid && addr === last) repeats = repeats + 1;
      last  = addr;
      valid = 1'b1;
    end
  end

  final begin
    flush();
  end

endmodule

bind fakeram7_256x32 lut_read_repeat u_read_repeat (
  .clk  (clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);
