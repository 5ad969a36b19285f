// ============================================================================
// od_blank_sleep.sv  Codec and output clocks still in drained blank
// ============================================================================

// ============================================================================
// Region flags
// ============================================================================

module od_blank_sleep_check #(
  parameter int CODEC_LATENCY  = 2,
  parameter int OUTPUT_LATENCY = 4,
  parameter int LONG_BLANK     = 2000
) (
  input logic core_clk,
  input logic rst_n,
  input logic scan_mode,
  input logic vin_has_data,
  input logic input_busy,
  input logic codec_busy,
  input logic lut_busy,
  input logic codec_clk,
  input logic output_clk
);

  logic       vin_vblank;
  logic [3:0] port_rst_n;
  logic       output_ctrl_busy;
  logic       vout_busy;
  logic       vout_empty;

  assign vin_vblank       = dholak_od_tb.dut_vin_vblank;
  assign port_rst_n       = {dholak_od_tb.dut_core_rst_n, dholak_od_tb.dut_pix_in_rst_n,
                             dholak_od_tb.dut_pix_out_rst_n, dholak_od_tb.dut_mem_rst_n};
  assign output_ctrl_busy = dholak_od_tb.dut.output_ctrl_busy;
  assign vout_busy        = dholak_od_tb.dut.vout_busy;
  assign vout_empty       = dholak_od_tb.dut.u_vout_fifo.write_gray == dholak_od_tb.dut.u_vout_fifo.read_gray_sync;

  string instance_name;
  logic  quiet;
  int    quiet_edges = 0;

  initial instance_name = $sformatf("%m");

  // A core_clk cycle is quiet when vin_vblank is high, every reset is
  // released, the input FIFO holds no word, none of the input, codec, lut
  // and output regions is busy (a configuration word or LUT write keeps the
  // input region busy) and the output FIFO's write side sees it empty. A
  // region's gated clock must not rise at an edge that follows its latency
  // of quiet cycles.
  always_comb begin
    quiet = {rst_n, port_rst_n} === 5'b11111 && scan_mode === 1'b0 &&
            vin_vblank === 1'b1 && vout_empty === 1'b1 &&
            {vin_has_data, input_busy, codec_busy, lut_busy, output_ctrl_busy, vout_busy} === 6'b000000;
  end

  // Quiet cycles and checked spans
  int codec_spans   = 0;
  int codec_cycles  = 0;
  int output_spans  = 0;
  int output_cycles = 0;

  always @(posedge core_clk) begin
    if (quiet_edges == CODEC_LATENCY) codec_spans++;
    if (quiet_edges >= CODEC_LATENCY) codec_cycles++;
    if (quiet_edges == OUTPUT_LATENCY) output_spans++;
    if (quiet_edges >= OUTPUT_LATENCY) output_cycles++;
    quiet_edges <= quiet ? quiet_edges + 1 : 0;
  end

  // Gated clocks. The count takes a nonblocking update at the core_clk
  // edge, so a gated edge of the same instant reads the cycles before it.
  always @(posedge codec_clk) begin
    if (quiet_edges >= CODEC_LATENCY) begin
      $display("BLANK SLEEP FAIL %s: codec region clock edge at %0.3f ns after %0d quiet cycles of vertical blank (latency %0d)",
               instance_name, $realtime, quiet_edges, CODEC_LATENCY);
      $error("blank sleep check failed");
      $finish;
    end
  end

  always @(posedge output_clk) begin
    if (quiet_edges >= OUTPUT_LATENCY) begin
      $display("BLANK SLEEP FAIL %s: output region clock edge at %0.3f ns after %0d quiet cycles of vertical blank (latency %0d)",
               instance_name, $realtime, quiet_edges, OUTPUT_LATENCY);
      $error("blank sleep check failed");
      $finish;
    end
  end

  // Totals at the end of each vertical blank. Nothing is printed after the
  // bench's last line, which must stay BENCH PASS, so the blank in which a
  // run ends is checked but is not in the printed totals.
  bit vblank_last = 1'b0;

  always @(posedge core_clk) begin
    if (vblank_last && vin_vblank === 1'b0) begin
      $display("BLANK SLEEP %s: codec %0d spans %0d cycles, output %0d spans %0d cycles checked by %0.3f ns",
               instance_name, codec_spans, codec_cycles, output_spans, output_cycles, $realtime);
    end
    vblank_last = vin_vblank === 1'b1;
  end

  // A run with a long vertical blank after output lines must have checked
  // a span. This is judged from the ports alone, so a check that never sees
  // its spans fails.
  bit line_out    = 1'b0;
  int blank_edges = 0;
  int long_blanks = 0;

  always @(posedge dholak_od_tb.pix_out_clk) begin
    if (dholak_od_tb.vout_valid === 1'b1 && dholak_od_tb.vout_eol === 1'b1) line_out = 1'b1;
  end

  always @(posedge core_clk) begin
    if (vin_vblank !== 1'b1 || port_rst_n !== 4'b1111) begin
      blank_edges = 0;
    end else begin
      blank_edges++;
    end
    if (blank_edges == LONG_BLANK && line_out) begin
      long_blanks++;
      line_out = 1'b0;
    end
  end

  final begin
    if (long_blanks > 0 && output_spans == 0) begin
      $display("BLANK SLEEP FAIL %s: no span checked in %0d vertical blanks of %0d cycles or more after output lines (codec %0d spans, output %0d)",
               instance_name, long_blanks, LONG_BLANK, codec_spans, output_spans);
      $error("blank sleep check failed");
    end
  end

endmodule

// The target is a module of the RTL alone, so this check stands aside where
// the design is simulated flat, and the gate check below holds the rule
// there. The output region's flags are read where they are made, not at
// clock_ctrl's output_busy input.
bind clock_ctrl od_blank_sleep_check u_blank_sleep_check (
  .core_clk     (core_clk),
  .rst_n        (rst_n),
  .scan_mode    (scan_mode),
  .vin_has_data (vin_has_data),
  .input_busy   (input_busy),
  .codec_busy   (codec_busy),
  .lut_busy     (lut_busy),
  .codec_clk    (codec_clk),
  .output_clk   (output_clk)
);

// ============================================================================
// Gate cells
// ============================================================================

// The same rule read at the clock gate cells, which keep their names where
// the design is simulated flat (a netlist, or the sign-off command's mutant
// runs) and clock_ctrl and the busy flags are gone. Each gate's enable is
// copied here as it changes, so a check at a core_clk edge reads the value
// from before that edge.
package od_blank_sleep_pkg;

  bit input_enable = 1'b1;
  bit lut_enable   = 1'b1;
  bit vout_write   = 1'b1;
  int gates_found  = 0;
  bit reported     = 1'b0;

endpackage

module od_gate_sleep_check #(
  parameter int CODEC_LATENCY  = 2,
  parameter int OUTPUT_LATENCY = 4,
  parameter int RESET_SETTLE   = 64,
  parameter int LONG_BLANK     = 2000
) (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  typedef enum int {OTHER, INPUT_GATE, LUT_GATE, VOUT_WRITE_GATE, CODEC_GATE, OUTPUT_GATE} role_t;

  role_t role = OTHER;
  string instance_name;
  string region;
  int    latency = 0;

  function automatic bit has_text(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Role by instance name
  initial begin
    instance_name = $sformatf("%m");
    if (has_text(instance_name, "u_input_gate")) begin
      role = INPUT_GATE;
    end else if (has_text(instance_name, "u_lut_gate")) begin
      role = LUT_GATE;
    end else if (has_text(instance_name, "u_vout_fifo") && has_text(instance_name, "u_wclk_gate")) begin
      role = VOUT_WRITE_GATE;
    end else if (has_text(instance_name, "u_codec_gate")) begin
      role    = CODEC_GATE;
      region  = "codec";
      latency = CODEC_LATENCY;
    end else if (has_text(instance_name, "u_output_gate")) begin
      role    = OUTPUT_GATE;
      region  = "output";
      latency = OUTPUT_LATENCY;
    end
    if (role != OTHER) od_blank_sleep_pkg::gates_found++;
  end

  always @(ENA) begin
    case (role)
      INPUT_GATE:      od_blank_sleep_pkg::input_enable = ENA === 1'b1;
      LUT_GATE:        od_blank_sleep_pkg::lut_enable   = ENA === 1'b1;
      VOUT_WRITE_GATE: od_blank_sleep_pkg::vout_write   = ENA === 1'b1;
      default:         ;
    endcase
  end

  // Quiet here means vin_vblank high, every reset released for
  // RESET_SETTLE cycles, and the input and lut enables and the output
  // FIFO's write enable low. The lut enable is set by input, codec and lut
  // work, so it stands for the regions before the output pairing.
  logic [3:0] port_rst_n;
  logic       quiet;
  int         settle_edges = 0;
  int         quiet_edges  = 0;

  assign port_rst_n = {dholak_od_tb.dut_core_rst_n, dholak_od_tb.dut_pix_in_rst_n,
                       dholak_od_tb.dut_pix_out_rst_n, dholak_od_tb.dut_mem_rst_n};

  always_comb begin
    quiet = settle_edges >= RESET_SETTLE && dholak_od_tb.dut_scan_mode === 1'b0 &&
            dholak_od_tb.dut_vin_vblank === 1'b1 && !od_blank_sleep_pkg::input_enable &&
            !od_blank_sleep_pkg::lut_enable && !od_blank_sleep_pkg::vout_write;
  end

  // Quiet cycles and checked spans
  int spans  = 0;
  int cycles = 0;

  always @(posedge dholak_od_tb.core_clk) begin
    if (role == CODEC_GATE || role == OUTPUT_GATE) begin
      if (quiet && quiet_edges == latency - 1) spans++;
      if (quiet && quiet_edges >= latency - 1) cycles++;
      quiet_edges <= quiet ? quiet_edges + 1 : 0;
      settle_edges <= (port_rst_n !== 4'b1111) ? 0 : settle_edges + 1;
    end
  end

  // The gate's own clock, with this edge's quiet cycle counted
  always @(posedge GCLK) begin
    if ((role == CODEC_GATE || role == OUTPUT_GATE) && quiet && quiet_edges >= latency - 1) begin
      $display("BLANK SLEEP FAIL %s: %s region clock edge at %0.3f ns after %0d quiet cycles of vertical blank at the gates (latency %0d)",
               instance_name, region, $realtime, quiet_edges + 1, latency);
      $error("blank sleep check failed");
      $finish;
    end
  end

  // Totals at the end of each vertical blank
  bit vblank_last = 1'b0;

  always @(posedge dholak_od_tb.core_clk) begin
    if ((role == CODEC_GATE || role == OUTPUT_GATE) && vblank_last && dholak_od_tb.dut_vin_vblank === 1'b0) begin
      $display("BLANK SLEEP %s: %s %0d spans %0d cycles checked by %0.3f ns", instance_name, region, spans,
               cycles, $realtime);
    end
    vblank_last = dholak_od_tb.dut_vin_vblank === 1'b1;
  end

  // Long blanks after output lines
  bit line_out    = 1'b0;
  int blank_edges = 0;
  int long_blanks = 0;

  always @(posedge dholak_od_tb.pix_out_clk) begin
    if (dholak_od_tb.vout_valid === 1'b1 && dholak_od_tb.vout_eol === 1'b1) line_out = 1'b1;
  end

  always @(posedge dholak_od_tb.core_clk) begin
    if (role == CODEC_GATE || role == OUTPUT_GATE) begin
      if (dholak_od_tb.dut_vin_vblank !== 1'b1 || port_rst_n !== 4'b1111) begin
        blank_edges = 0;
      end else begin
        blank_edges++;
      end
      if (blank_edges == LONG_BLANK && line_out) begin
        long_blanks++;
        line_out = 1'b0;
      end
    end
  end

  final begin
    if ((role == CODEC_GATE || role == OUTPUT_GATE) && long_blanks > 0 && spans == 0) begin
      $display("BLANK SLEEP FAIL %s: no %s span checked at the gates in %0d vertical blanks of %0d cycles or more after output lines",
               instance_name, region, long_blanks, LONG_BLANK);
      $error("blank sleep check failed");
    end
    if (od_blank_sleep_pkg::gates_found != 5 && !od_blank_sleep_pkg::reported) begin
      od_blank_sleep_pkg::reported = 1'b1;
      $display("BLANK SLEEP FAIL %s: %0d of the 5 clock gates that the check reads were found by name",
               instance_name, od_blank_sleep_pkg::gates_found);
      $error("blank sleep check failed");
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L od_gate_sleep_check u_gate_sleep_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .GCLK (GCLK)
);
