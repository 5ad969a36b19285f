// ============================================================================
// od_reuse_tb.sv  Directed test of LUT read reuse across table writes
// ============================================================================

// ============================================================================
// LUT bank reads
// ============================================================================

// Counted by a module bound to the LUT bank macro model, at its own clock,
// so that no path inside the block is named and a flattened netlist serves
// as well as the RTL
package od_reuse_pkg;
  int bank_reads = 0;
endpackage

module od_bank_read_count (
  input logic clock,
  input logic enable,
  input logic write
);

  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b0) od_reuse_pkg::bank_reads++;
  end

endmodule

bind fakeram7_256x32 od_bank_read_count u_read_count (
  .clock  (clk),
  .enable (ce_in),
  .write  (we_in)
);

// ============================================================================
// Testbench
// ============================================================================

module od_reuse_tb;

  import dholak_pkg::*;
  import od_model_pkg::*;
  import od_stimulus_pkg::*;


  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk takes +period_ns from its second edge on, as in the main
  // testbench, so that both benches see the same phases of the four clocks
  localparam real DESIGN_CORE_PERIOD_NS = 0.8888;
  localparam real PIX_IN_PERIOD_NS      = 1.6835;
  localparam real PIX_OUT_PERIOD_NS     = 1.675;

  real  core_period_ns    = DESIGN_CORE_PERIOD_NS;
  real  pix_in_period_ns  = PIX_IN_PERIOD_NS;
  real  pix_out_period_ns = PIX_OUT_PERIOD_NS;
  real  mem_period_ns     = 1.25;

  logic core_clk    = 1'b0;
  logic pix_in_clk  = 1'b0;
  logic pix_out_clk = 1'b0;
  logic mem_clk     = 1'b0;

  initial begin
    real edge_time;
    edge_time = 0.11;
    forever begin
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.53;
    forever begin
      edge_time = edge_time + pix_in_period_ns / 2.0;
      #(edge_time - $realtime);
      pix_in_clk = ~pix_in_clk;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.29;
    forever begin
      edge_time = edge_time + pix_out_period_ns / 2.0;
      #(edge_time - $realtime);
      pix_out_clk = ~pix_out_clk;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.71;
    forever begin
      edge_time = edge_time + mem_period_ns / 2.0;
      #(edge_time - $realtime);
      mem_clk = ~mem_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n    = 1'b0;
  logic         pix_in_rst_n  = 1'b0;
  logic         pix_out_rst_n = 1'b0;
  logic         mem_rst_n     = 1'b0;

  logic         vin_valid     = 1'b0;
  logic [59:0]  vin_data      = '0;
  logic         vin_sof       = 1'b0;
  logic         vin_eol       = 1'b0;
  logic         vin_vblank    = 1'b1;

  logic         vout_valid;
  logic [59:0]  vout_data;
  logic         vout_sof;
  logic         vout_eol;

  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         stat_axi_error;
  logic         stat_vin_overflow;
  logic         stat_vout_underrun;
  logic         stat_vout_overflow;
  logic         stat_cfg_error;
  logic         stat_wr_overflow;
  logic         stat_rd_late;
  logic         stat_size_error;
  logic         stat_in_stall;

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // Inputs reach the block a little after the bench drives them, as from a
  // register outside, so that no input races the edge that samples it
  localparam real INPUT_DELAY_NS = 0.02;

  wire          dut_core_rst_n;
  wire          dut_pix_in_rst_n;
  wire          dut_pix_out_rst_n;
  wire          dut_mem_rst_n;
  wire          dut_vin_valid;
  wire [59:0]   dut_vin_data;
  wire          dut_vin_sof;
  wire          dut_vin_eol;
  wire          dut_vin_vblank;
  wire          dut_m_axi_awready;
  wire          dut_m_axi_wready;
  wire [1:0]    dut_m_axi_bresp;
  wire          dut_m_axi_bvalid;
  wire          dut_m_axi_arready;
  wire [127:0]  dut_m_axi_rdata;
  wire [1:0]    dut_m_axi_rresp;
  wire          dut_m_axi_rlast;
  wire          dut_m_axi_rvalid;
  wire          dut_scan_mode;
  wire          dut_scan_en;
  wire [15:0]   dut_scan_in;

  assign #(INPUT_DELAY_NS) dut_core_rst_n    = core_rst_n;
  assign #(INPUT_DELAY_NS) dut_pix_in_rst_n  = pix_in_rst_n;
  assign #(INPUT_DELAY_NS) dut_pix_out_rst_n = pix_out_rst_n;
  assign #(INPUT_DELAY_NS) dut_mem_rst_n     = mem_rst_n;
  assign #(INPUT_DELAY_NS) dut_vin_valid     = vin_valid;
  assign #(INPUT_DELAY_NS) dut_vin_data      = vin_data;
  assign #(INPUT_DELAY_NS) dut_vin_sof       = vin_sof;
  assign #(INPUT_DELAY_NS) dut_vin_eol       = vin_eol;
  assign #(INPUT_DELAY_NS) dut_vin_vblank    = vin_vblank;
  assign #(INPUT_DELAY_NS) dut_m_axi_awready = m_axi_awready;
  assign #(INPUT_DELAY_NS) dut_m_axi_wready  = m_axi_wready;
  assign #(INPUT_DELAY_NS) dut_m_axi_bresp   = m_axi_bresp;
  assign #(INPUT_DELAY_NS) dut_m_axi_bvalid  = m_axi_bvalid;
  assign #(INPUT_DELAY_NS) dut_m_axi_arready = m_axi_arready;
  assign #(INPUT_DELAY_NS) dut_m_axi_rdata   = m_axi_rdata;
  assign #(INPUT_DELAY_NS) dut_m_axi_rresp   = m_axi_rresp;
  assign #(INPUT_DELAY_NS) dut_m_axi_rlast   = m_axi_rlast;
  assign #(INPUT_DELAY_NS) dut_m_axi_rvalid  = m_axi_rvalid;
  assign #(INPUT_DELAY_NS) dut_scan_mode     = scan_mode;
  assign #(INPUT_DELAY_NS) dut_scan_en       = scan_en;
  assign #(INPUT_DELAY_NS) dut_scan_in       = scan_in;

  dholak_od dut (
    .core_clk           (core_clk),
    .pix_in_clk         (pix_in_clk),
    .pix_out_clk        (pix_out_clk),
    .mem_clk            (mem_clk),
    .core_rst_n         (dut_core_rst_n),
    .pix_in_rst_n       (dut_pix_in_rst_n),
    .pix_out_rst_n      (dut_pix_out_rst_n),
    .mem_rst_n          (dut_mem_rst_n),
    .vin_valid          (dut_vin_valid),
    .vin_data           (dut_vin_data),
    .vin_sof            (dut_vin_sof),
    .vin_eol            (dut_vin_eol),
    .vin_vblank         (dut_vin_vblank),
    .vout_valid         (vout_valid),
    .vout_data          (vout_data),
    .vout_sof           (vout_sof),
    .vout_eol           (vout_eol),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (dut_m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (dut_m_axi_wready),
    .m_axi_bresp        (dut_m_axi_bresp),
    .m_axi_bvalid       (dut_m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (dut_m_axi_arready),
    .m_axi_rdata        (dut_m_axi_rdata),
    .m_axi_rresp        (dut_m_axi_rresp),
    .m_axi_rlast        (dut_m_axi_rlast),
    .m_axi_rvalid       (dut_m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .stat_axi_error     (stat_axi_error),
    .stat_vin_overflow  (stat_vin_overflow),
    .stat_vout_underrun (stat_vout_underrun),
    .stat_vout_overflow (stat_vout_overflow),
    .stat_cfg_error     (stat_cfg_error),
    .stat_wr_overflow   (stat_wr_overflow),
    .stat_rd_late       (stat_rd_late),
    .stat_size_error    (stat_size_error),
    .stat_in_stall      (stat_in_stall),
    .scan_mode          (dut_scan_mode),
    .scan_en            (dut_scan_en),
    .scan_in            (dut_scan_in),
    .scan_out           (scan_out)
  );

  od_axi_memory u_memory (
    .clk     (mem_clk),
    .rst_n   (dut_mem_rst_n),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  OdModel      model;
  OdStimulus   stimulus;
  string       test_name      = "";
  bit          failed         = 1'b0;
  real         last_output_ns = 0.0;

  task automatic fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
      $display("status flags %08b (size, late, wr_overflow, cfg, vout_overflow, underrun, vin_overflow, axi)",
               sticky_flags());
    end
    failed = 1'b1;
    $finish;
  endtask

  // ==========================================================================
  // Status flags
  // ==========================================================================

  localparam logic [7:0] ALL_FLAGS = 8'hFF;

  function automatic logic [7:0] sticky_flags();
    return {stat_size_error, stat_rd_late, stat_wr_overflow, stat_cfg_error, stat_vout_overflow,
            stat_vout_underrun, stat_vin_overflow, stat_axi_error};
  endfunction

  task automatic check_flags(string where, logic [7:0] expected, logic [7:0] care);
    @(negedge core_clk);
    if (((sticky_flags() ^ expected) & care) != 0) begin
      fail($sformatf("%s: status flags %08b, expected %08b where %08b (size, late, wr_overflow, cfg, vout_overflow, underrun, vin_overflow, axi)",
                     where, sticky_flags(), expected, care));
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int  core_run_edges = 0;
  int  out_run_edges  = 0;
  bit  sink_line_open = 1'b0;

  always @(posedge core_clk) begin
    if (!dut_core_rst_n) begin
      core_run_edges = 0;
    end else begin
      core_run_edges++;
      if (core_run_edges > 2 && $isunknown({sticky_flags(), stat_in_stall})) begin
        fail("unknown value on a status output");
      end
    end
  end

  // Panel sink, checking every word against the model in order
  always @(posedge pix_out_clk) begin
    string message;

    if (!dut_pix_out_rst_n) begin
      out_run_edges  = 0;
      sink_line_open = 1'b0;
    end else begin
      out_run_edges++;
      if (out_run_edges > 2 && ($isunknown({vout_valid}) ||
                                (vout_valid && $isunknown({vout_sof, vout_eol})))) begin
        fail("unknown value on a video output control");
      end
      if (vout_valid) begin
        message = model.output_word(vout_data, vout_sof, vout_eol, $realtime);
        if (message != "") fail(message);
        sink_line_open = model.line_open;
        last_output_ns = $realtime;
      end else if (sink_line_open) begin
        fail("vout_valid low inside a released line");
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up(real hold_ns);
    core_rst_n    = 1'b0;
    pix_in_rst_n  = 1'b0;
    pix_out_rst_n = 1'b0;
    mem_rst_n     = 1'b0;
    fork
      begin
        #(hold_ns + 0.05 * ($urandom % 10));
        core_rst_n = 1'b1;
      end
      begin
        #(hold_ns + 0.05 * ($urandom % 10));
        pix_in_rst_n = 1'b1;
      end
      begin
        #(hold_ns + 0.05 * ($urandom % 10));
        pix_out_rst_n = 1'b1;
      end
      begin
        #(hold_ns + 0.05 * ($urandom % 10));
        mem_rst_n = 1'b1;
      end
    join
    put_idle(200, 1'b1);
  endtask

  // ==========================================================================
  // Video source
  // ==========================================================================

  task automatic put_word(bit vblank, bit sof, bit eol, logic [59:0] data);
    @(posedge pix_in_clk);
    vin_valid  <= 1'b1;
    vin_vblank <= vblank;
    vin_sof    <= vblank ? 1'($urandom) : sof;
    vin_eol    <= vblank ? 1'($urandom) : eol;
    vin_data   <= data;
    model.input_word(vblank, sof, eol, data, $realtime + pix_in_period_ns, !pix_in_rst_n);
  endtask

  // Words with vin_valid low carry junk, which the block must ignore
  task automatic put_idle(int cycles, bit vblank);
    repeat (cycles) begin
      @(posedge pix_in_clk);
      vin_valid  <= 1'b0;
      vin_vblank <= vblank;
      vin_sof    <= 1'($urandom);
      vin_eol    <= 1'($urandom);
      vin_data   <= {28'($urandom), $urandom};
    end
  endtask

  task automatic put_config_word(logic [31:0] data);
    put_word(1'b1, 1'b0, 1'b0, {28'($urandom), data});
  endtask

  // Vertical blank of at least duration_ns, carrying the queued configuration words
  task automatic blank(real duration_ns);
    real end_time;

    end_time = $realtime + duration_ns;
    foreach (stimulus.config_words[n]) put_config_word(stimulus.config_words[n]);
    stimulus.config_words.delete();
    put_idle(4, 1'b1);
    while ($realtime < end_time) put_idle(1, 1'b1);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_output(real timeout_ns);
    real   limit;
    string pending;

    limit = $realtime + timeout_ns;
    forever begin
      pending = model.output_pending();
      if (pending == "") break;
      if ($realtime > limit) begin
        fail($sformatf("output missing after %0.0f ns (%s), last output word at %0.3f ns", timeout_ns, pending,
                       last_output_ns));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_memory_idle(real timeout_ns);
    real limit;

    limit = $realtime + timeout_ns;
    while (!u_memory.is_idle()) begin
      @(posedge mem_clk);
      if ($realtime > limit) fail("memory side not idle: a burst was left unfinished");
    end
  endtask

  function automatic OdFrame last_frame();
    return model.frames[model.frames.size() - 1];
  endfunction

  // ==========================================================================
  // Test flat_rewrite
  // ==========================================================================

  // A flat field puts every pixel of a channel in one table cell, so each
  // bank's address repeats from the second pixel on and the banks skip
  // their reads. Between two such frames a LUT packet rewrites points of
  // that cell, first in all four banks of each channel and then in one
  // bank, and the next frame must use the new points from its first pixel.
  // Each level sits inside its cell, away from the cell edges, so that
  // every corner weighs in the interpolation.
  localparam int          FLAT_WIDTH = 256;
  localparam int          FLAT_LINES = 4;
  localparam int          FLAT_RED   = 300;
  localparam int          FLAT_GREEN = 560;
  localparam int          FLAT_BLUE  = 850;
  localparam logic [31:0] BASE_A     = 32'h4000_0000;

  task automatic send_flat_frame(pixel_t level);
    for (int y = 0; y < FLAT_LINES; y++) begin
      for (int w = 0; w < FLAT_WIDTH / 2; w++) begin
        put_word(1'b0, y == 0 && w == 0, w == FLAT_WIDTH / 2 - 1, {level, level});
      end
      put_idle(OdStimulus::line_cycles_for(FLAT_WIDTH) - FLAT_WIDTH / 2, 1'b0);
    end
  endtask

  // Points k and k + 1 of the cell's rows (i + a, j + b) move far from
  // their old values on every channel, in all four banks or only in bank
  // (i, j). The cell follows from the level that the codec reconstructs.
  function automatic word_queue_t cell_packets(pixel_t reconstructed, bit every_bank);
    word_queue_t packets;
    int          cell_index;
    int          rows;
    int          value;

    rows = every_bank ? 2 : 1;
    for (int c = 0; c < 3; c++) begin
      cell_index = channel_of(reconstructed, c) >> 7;
      for (int a = 0; a < rows; a++) begin
        for (int b = 0; b < rows; b++) begin
          for (int p = 0; p < 2; p++) begin
            value = stimulus.table_point[c][cell_index + a][cell_index + b][cell_index + p];
            stimulus.table_point[c][cell_index + a][cell_index + b][cell_index + p] = (value >= 0) ? -400 : 400;
          end
          packets = {packets, stimulus.lut_row(c, cell_index + a, cell_index + b, cell_index, 1)};
        end
      end
    end
    return packets;
  endfunction

  // Rewrite, then one flat frame. The model checks every output pixel
  // against the new table, and the first pixel must differ from the old
  // table's, or the case shows nothing. Each written bank must read once
  // and every other bank not at all, since all their addresses repeat.
  task automatic rewrite_case(pixel_t level, bit every_bank, string what);
    OdLut        old_lut;
    OdLut        own_lut;
    OdFrame      frame;
    word_queue_t packets;
    pixel_t      with_new;
    pixel_t      with_old;
    int          reads_before;
    int          banks_written;

    banks_written = every_bank ? 12 : 3;
    old_lut       = new();
    old_lut.copy_from(model.config_state.lut);
    frame         = last_frame();
    packets       = cell_packets(frame.recon(0), every_bank);
    stimulus.add_words(packets);
    blank(1500.0);

    reads_before = od_reuse_pkg::bank_reads;
    send_flat_frame(level);
    frame = last_frame();
    blank(1500.0);
    wait_output(10000.0);

    own_lut   = frame.lut;
    with_new  = model.expected_pixel(frame, 0, 0);
    frame.lut = old_lut;
    with_old  = model.expected_pixel(frame, 0, 0);
    frame.lut = own_lut;
    $display("%0.3f ns: %s: frame %0d, %0d packets, first pixel %08h with the new table and %08h with the old, %0d bank reads for %0d pixels",
             $realtime, what, frame.id, banks_written, with_new, with_old, od_reuse_pkg::bank_reads - reads_before,
             frame.pixel.size());
    if (with_new == with_old) fail($sformatf("%s: the new points change no output pixel, so the case shows nothing", what));
    if (od_reuse_pkg::bank_reads - reads_before != banks_written) begin
      fail($sformatf("%s: %0d bank reads in the flat frame after %0d banks were written", what,
                     od_reuse_pkg::bank_reads - reads_before, banks_written));
    end
  endtask

  task automatic test_flat_rewrite();
    pixel_t level;

    level = make_pixel(FLAT_RED, FLAT_GREEN, FLAT_BLUE);
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(FLAT_WIDTH, FLAT_LINES, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);

    // Two frames on the first table give the next ones both prior frames
    for (int f = 0; f < 2; f++) begin
      send_flat_frame(level);
      blank(1500.0);
    end

    rewrite_case(level, 1'b1, "four banks of each channel rewritten");
    rewrite_case(level, 1'b0, "one bank of each channel rewritten");

    if (!last_frame().hist1 || !last_frame().hist2) fail("flat_rewrite: the last frame did not use both prior frames");
    check_flags("flat_rewrite end", 8'h00, ALL_FLAGS);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam real WATCHDOG_NS = 100000.0;

  initial begin
    string text;

    model          = new();
    stimulus       = new();
    u_memory.model = model;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    $display("test %s: core_clk %0.4f ns", test_name, core_period_ns);

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: test %s still going at %0.0f ns", test_name, WATCHDOG_NS));
      end
    join_none

    case (test_name)
      "flat_rewrite": test_flat_rewrite();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_output(5000.0);
    wait_memory_idle(5000.0);
    $display("test %s: %0d frames, %0d output words, %0d write and %0d read bursts", test_name,
             model.frames.size(), model.output_words, u_memory.write_bursts, u_memory.read_bursts);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
