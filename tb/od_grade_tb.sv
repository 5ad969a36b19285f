// ============================================================================
// od_grade_tb.sv  Directed tests of the 1.25 GHz core grade
// ============================================================================

module od_grade_tb;

  import dholak_pkg::*;
  import od_model_pkg::*;
  import od_stimulus_pkg::*;


  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk starts at the design period and takes +period_ns from its
  // second edge on, as in the main testbench, so that both benches see the
  // same phases of the four clocks
  localparam real DESIGN_CORE_PERIOD_NS = 0.8888;
  localparam real PIX_IN_PERIOD_NS      = 1.6835;
  localparam real PIX_OUT_PERIOD_NS     = 1.675;

  real  core_period_ns    = DESIGN_CORE_PERIOD_NS;
  real  pix_in_period_ns  = PIX_IN_PERIOD_NS;
  real  pix_out_period_ns = PIX_OUT_PERIOD_NS;
  real  out_period_ns     = PIX_OUT_PERIOD_NS;
  real  mem_period_ns     = 1.25;
  int   out_mhz           = 597;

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

  // The output FIFO hold and levels are read inside the block only to time
  // stimulus and to measure. Every verdict rests on the ports and the model.
  // The write-side level is the write pointer less the synchronized read
  // pointer, as the FIFO sees it.
  function automatic logic [7:0] gray_value(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  wire          hold_asserted = dut.vout_level_high;
  wire [7:0]    write_level   = dut.u_vout_fifo.write_ptr - gray_value(dut.u_vout_fifo.read_gray_sync);
  wire [7:0]    read_level    = dut.u_vout_fifo.stored;
  wire          read_in_line  = dut.u_vout_fifo.in_line;
  wire          read_line_end = dut.u_vout_fifo.line_ready;

  // ==========================================================================
  // Run state
  // ==========================================================================

  OdModel      model;
  OdStimulus   stimulus;
  string       test_name       = "";
  bit          failed          = 1'b0;
  bit          allow_underrun  = 1'b0;
  bit          overflow_fatal  = 1'b0;
  int          underrun_gaps   = 0;
  real         last_output_ns  = 0.0;

  task automatic fail(string message);
    if (!failed) begin
      $display("GRADE FAIL %0.3f ns: %s", $realtime, message);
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

  function automatic logic [7:0] flag(int index);
    return 8'(1 << index);
  endfunction

  task automatic check_flags(string where, logic [7:0] expected, logic [7:0] care);
    @(negedge core_clk);
    $display("%0.3f ns: %s: status flags %08b", $realtime, where, sticky_flags());
    if (((sticky_flags() ^ expected) & care) != 0) begin
      fail($sformatf("%s: status flags %08b, expected %08b where %08b (size, late, wr_overflow, cfg, vout_overflow, underrun, vin_overflow, axi)",
                     where, sticky_flags(), expected, care));
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int  core_run_edges  = 0;
  int  out_run_edges   = 0;
  int  out_reset_edges = 0;
  bit  sink_line_open  = 1'b0;

  always @(posedge core_clk) begin
    if (!dut_core_rst_n) begin
      core_run_edges = 0;
    end else begin
      core_run_edges++;
      if (core_run_edges > 2 && $isunknown({sticky_flags(), stat_in_stall})) begin
        fail("unknown value on a status output");
      end
      if (overflow_fatal && core_run_edges > 2 && stat_vin_overflow) begin
        fail($sformatf("input FIFO overflow: the core stopped taking words (last output word at %0.3f ns)",
                       last_output_ns));
      end
    end
  end

  // With progress_watch set, a frame whose input has ended but whose
  // output is owed, with no output word for STALL_NS, means that the core
  // has stopped
  localparam real STALL_NS = 3000.0;

  bit  progress_watch = 1'b0;

  function automatic OdFrame frame_owed();
    OdFrame frame;

    foreach (model.output_queue[n]) begin
      frame = model.output_queue[n];
      if (!frame.loose && model.strict_position(frame) != frame.pixel.size()) begin
        if (frame.closed || model.lines_done(frame) || frame != model.current) return frame;
        return null;
      end
    end
    return null;
  endfunction

  initial begin
    OdFrame frame;

    forever begin
      #(100.0);
      frame = progress_watch ? frame_owed() : null;
      if (frame != null && $realtime - last_output_ns > STALL_NS) begin
        fail($sformatf("the core stopped: no output word for %0.0f ns (last at %0.3f ns), frame %0d owes %0d of %0d pixels, stat_vin_overflow %0d",
                       $realtime - last_output_ns, last_output_ns, frame.id,
                       frame.pixel.size() - model.strict_position(frame), frame.pixel.size(), stat_vin_overflow));
      end
    end
  end

  // Panel sink, checking every word against the model in order
  always @(posedge pix_out_clk) begin
    string message;

    if (!dut_pix_out_rst_n) begin
      out_run_edges = 0;
      out_reset_edges++;
      sink_line_open = 1'b0;
      if (out_reset_edges >= 2 && vout_valid) fail("vout_valid high during pix_out_rst_n");
    end else begin
      out_reset_edges = 0;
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
        underrun_gaps++;
        if (!allow_underrun) fail("vout_valid low inside a released line");
      end
    end
  end

  // Output FIFO levels, as each side sees them
  bit  level_watch     = 1'b0;
  int  write_peak      = 0;
  int  read_peak       = 0;
  int  read_line_least = 256;

  always @(posedge core_clk) begin
    if (level_watch && dut_core_rst_n && int'(write_level) > write_peak) write_peak = int'(write_level);
  end

  always @(posedge pix_out_clk) begin
    if (level_watch && dut_pix_out_rst_n) begin
      if (int'(read_level) > read_peak) read_peak = int'(read_level);
      if (read_in_line && !read_line_end && int'(read_level) < read_line_least) read_line_least = int'(read_level);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int CORE    = 0;
  localparam int PIX_IN  = 1;
  localparam int PIX_OUT = 2;
  localparam int MEM     = 3;

  // Minimum reset length, in cycles of the reset's own clock
  localparam int RESET_CYCLES = 8;

  function automatic string reset_name(int kind);
    case (kind)
      CORE:    return "core_rst_n";
      PIX_IN:  return "pix_in_rst_n";
      PIX_OUT: return "pix_out_rst_n";
      default: return "mem_rst_n";
    endcase
  endfunction

  function automatic real period_of(int kind);
    case (kind)
      CORE:    return core_period_ns;
      PIX_IN:  return pix_in_period_ns;
      PIX_OUT: return pix_out_period_ns;
      default: return mem_period_ns;
    endcase
  endfunction

  task automatic wait_edge(int kind);
    case (kind)
      CORE:    @(posedge core_clk);
      PIX_IN:  @(posedge pix_in_clk);
      PIX_OUT: @(posedge pix_out_clk);
      default: @(posedge mem_clk);
    endcase
  endtask

  task automatic drive_reset(int kind, logic level);
    if (!level) model.reset_event(kind, $realtime);
    case (kind)
      CORE:    core_rst_n    = level;
      PIX_IN:  pix_in_rst_n  = level;
      PIX_OUT: pix_out_rst_n = level;
      default: mem_rst_n     = level;
    endcase
  endtask

  // A reset is held for its cycles both in time and in rising edges of its clock
  task automatic hold_reset(int kind, int cycles);
    real start;

    start = $realtime;
    repeat (cycles) wait_edge(kind);
    if ($realtime < start + cycles * period_of(kind)) #(start + cycles * period_of(kind) - $realtime);
  endtask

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

  // One word driven at the current edge, sampled at the next
  task automatic drive_word(bit vblank, bit sof, bit eol, logic [59:0] data, bit dropped);
    vin_valid  <= 1'b1;
    vin_vblank <= vblank;
    vin_sof    <= vblank ? 1'($urandom) : sof;
    vin_eol    <= vblank ? 1'($urandom) : eol;
    vin_data   <= data;
    model.input_word(vblank, sof, eol, data, $realtime + pix_in_period_ns,
                     dropped || !pix_in_rst_n);
  endtask

  task automatic put_word(bit vblank, bit sof, bit eol, logic [59:0] data);
    @(posedge pix_in_clk);
    drive_word(vblank, sof, eol, data, 1'b0);
  endtask

  // Words with vin_valid low carry junk, which the block must ignore
  task automatic drive_idle(bit vblank);
    vin_valid  <= 1'b0;
    vin_vblank <= vblank;
    vin_sof    <= 1'($urandom);
    vin_eol    <= 1'($urandom);
    vin_data   <= {28'($urandom), $urandom};
  endtask

  task automatic put_idle(int cycles, bit vblank);
    repeat (cycles) begin
      @(posedge pix_in_clk);
      drive_idle(vblank);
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

  task automatic send_frame(int seed, int style, int_queue_t lengths, int line_cycles);
    int length;
    int words;

    for (int y = 0; y < lengths.size(); y++) begin
      length = (lengths[y] < 0) ? -lengths[y] : lengths[y];
      words  = length / 2;
      for (int w = 0; w < words; w++) begin
        put_word(1'b0, y == 0 && w == 0, lengths[y] > 0 && w == words - 1,
                 OdStimulus::word_value(style, seed, w, y));
      end
      if (line_cycles > words) put_idle(line_cycles - words, 1'b0);
    end
  endtask

  task automatic send_plain_frame(int seed, int width, int lines);
    send_frame(seed, STYLE_MIXED, OdStimulus::lines_of(lines, width), OdStimulus::line_cycles_for(width));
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

  // Until the hold has been asserted in cycles consecutive core cycles
  task automatic wait_hold(int cycles, real timeout_ns, string where);
    real limit;
    int  run;

    limit = $realtime + timeout_ns;
    run   = 0;
    while (run < cycles) begin
      @(negedge core_clk);
      run = hold_asserted ? run + 1 : 0;
      if ($realtime > limit) fail($sformatf("%s: output FIFO hold not asserted within %0.0f ns", where, timeout_ns));
    end
  endtask

  function automatic OdFrame last_frame();
    return model.frames[model.frames.size() - 1];
  endfunction

  task automatic check_history(OdFrame frame, bit hist1, bit hist2, string where);
    if (frame.hist1 != hist1 || frame.hist2 != hist2) begin
      fail($sformatf("%s: frame %0d history N-1 %0d N-2 %0d, expected %0d %0d", where, frame.id, frame.hist1,
                     frame.hist2, hist1, hist2));
    end
  endtask

  localparam logic [31:0] BASE_A = 32'h4000_0000;

  // ==========================================================================
  // Test grade_lut_behind_hold
  // ==========================================================================

  // Each case is a frame of a full line and a malformed last line of 8m + 2
  // pixels, whose last word follows an input gap, with LUT packets right
  // behind it that rewrite row (2, 2). The last two pixels are 256 on every
  // channel, so that row carries their interpolation. Whether the hold
  // catches the last word depends on the phase of pix_out_clk against the
  // input, which drifts from frame to frame, so every case after the first
  // starts its frame at a set phase, counted in output periods from the
  // first case's. The first case is that of review row R25 at 591 MHz, the
  // second slows the output to 540 MHz for the line's last 140 words, and
  // the others sweep the length, the gap and the phase.
  typedef struct {
    int  last_length;
    int  gap;
    int  slow_khz;
    int  slow_words;
    real phase;
  } hold_case_t;

  localparam int  HOLD_SEED       = 300;
  localparam real PHASE_WINDOW_NS = 0.01;

  int  hold_case_hits = 0;
  real first_phase_ns = 0.0;
  real out_edge_ns    = 0.0;

  always @(posedge pix_out_clk) out_edge_ns = $realtime;

  // Phase of the output clock at the current pix_in_clk edge
  function automatic real output_phase();
    real phase;

    phase = $realtime - out_edge_ns;
    return phase - pix_out_period_ns * $floor(phase / pix_out_period_ns);
  endfunction

  // Idle blank cycles until the output clock's phase is within the window
  // above the first case's phase plus a fraction of its period. The phase
  // moves by 0.0085 ns a pix_in_clk cycle at 591 MHz, so this takes up to
  // about 200 cycles.
  task automatic align_output_phase(real fraction);
    real target;
    real offset;

    target = first_phase_ns + fraction * pix_out_period_ns;
    for (int n = 0; n < 4000; n++) begin
      offset = output_phase() - target;
      offset = offset - pix_out_period_ns * $floor(offset / pix_out_period_ns);
      if (offset < PHASE_WINDOW_NS) return;
      put_idle(1, 1'b1);
    end
    fail($sformatf("lut_behind_hold: output phase %0.3f ns never reached", target));
  endtask

  task automatic lut_behind_hold_case(hold_case_t setting, int index);
    int          width;
    int          words;
    bit          hold_seen;
    real         window_end;
    logic [59:0] last_word;
    pixel_t      last_pixel;
    word_queue_t packets;

    width      = MAX_WIDTH;
    last_pixel = make_pixel(256, 256, 256);
    last_word  = {last_pixel, last_pixel};

    // Row (2, 2) moves far from its old values on every channel
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 9; k++) begin
        stimulus.table_point[c][2][2][k] = (stimulus.table_point[c][2][2][k] >= 0) ? -400 : 400;
      end
    end
    for (int c = 0; c < 3; c++) packets = {packets, stimulus.lut_row(c, 2, 2, 2, 1)};
    for (int c = 0; c < 3; c++) packets = {packets, stimulus.lut_row(c, 2, 2, 0, 8)};

    if (index == 0) first_phase_ns = output_phase();
    else align_output_phase(setting.phase);

    // Full first line
    for (int w = 0; w < width / 2; w++) begin
      put_word(1'b0, w == 0, w == width / 2 - 1, OdStimulus::word_value(STYLE_MIXED, HOLD_SEED, w, 0));
    end
    put_idle(OdStimulus::line_cycles_for(width) - width / 2, 1'b0);

    // Malformed last line, its last word after the gap
    words = setting.last_length / 2;
    for (int w = 0; w < words - 1; w++) begin
      if (setting.slow_khz > 0 && w == words - 1 - setting.slow_words) pix_out_period_ns = 1.0e6 / setting.slow_khz;
      put_word(1'b0, 1'b0, 1'b0, OdStimulus::word_value(STYLE_MIXED, HOLD_SEED, w, 1));
    end
    if (setting.gap > 0) put_idle(setting.gap, 1'b0);
    put_word(1'b0, 1'b0, 1'b1, last_word);

    // The hold seen while the last word crosses into the core and waits
    hold_seen  = 1'b0;
    window_end = $realtime + 16 * core_period_ns;
    fork
      begin
        foreach (packets[n]) put_config_word(packets[n]);
        put_idle(1, 1'b1);
      end
      while ($realtime < window_end) begin
        @(negedge core_clk);
        if (hold_asserted) hold_seen = 1'b1;
      end
    join
    if (hold_seen) hold_case_hits++;
    $display("%0.3f ns: case %0d: last line %0d pixels, gap %0d, phase %0.3f, output %0d kHz for the last %0d words: hold %s after the last word",
             $realtime, index, setting.last_length, setting.gap, (index == 0) ? 0.0 : setting.phase,
             (setting.slow_khz > 0) ? setting.slow_khz : int'(1.0e6 / out_period_ns), setting.slow_words,
             hold_seen ? "asserted" : "not asserted");
    blank(3000.0);
    pix_out_period_ns = out_period_ns;
  endtask

  task automatic test_lut_behind_hold();
    hold_case_t cases[$];
    hold_case_t setting;

    setting = '{3738, 17, 0, 0, 0.0};
    cases.push_back(setting);
    setting = '{3826, 28, 540000, 140, 0.0};
    cases.push_back(setting);
    for (int length = 3730; length <= 3746; length += 8) begin
      for (int gap = 12; gap <= 22; gap++) begin
        if (!(length == 3738 && gap == 17)) begin
          setting = '{length, gap, 0, 0, 0.0};
          cases.push_back(setting);
        end
      end
    end
    for (int step = 0; step < 12; step++) begin
      setting = '{3738, 17, 0, 0, step / 12.0};
      cases.push_back(setting);
    end
    for (int step = 1; step < 6; step++) begin
      setting = '{3826, 28, 540000, 140, step / 6.0};
      cases.push_back(setting);
    end

    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(MAX_WIDTH, 2, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    pix_out_period_ns = out_period_ns;

    foreach (cases[n]) lut_behind_hold_case(cases[n], n);

    // A whole frame on the last table
    send_plain_frame(HOLD_SEED + 1, MAX_WIDTH, 2);
    blank(2000.0);
    wait_output(10000.0);
    $display("lut_behind_hold: %0d cases, the hold asserted after the last word in %0d", cases.size(), hold_case_hits);
    if (hold_case_hits == 0) fail("lut_behind_hold: no case met the output FIFO hold, so the test shows nothing");
    check_flags("lut_behind_hold end", flag(FLAG_SIZE_ERROR), ALL_FLAGS);
  endtask

  // ==========================================================================
  // Test grade_truncated_line
  // ==========================================================================

  localparam int CUT_WIDTH = 512;
  localparam int CUT_LINES = 3;

  localparam int CUT_LUT_BEHIND    = 0;
  localparam int CUT_LUT_AFTER_GAP = 1;
  localparam int CUT_REGISTER      = 2;

  // Idle cycles in blank between the cut line and the packet
  localparam int CUT_GAP = 40;

  // The model closes a frame only at the next vin_sof. A configuration word
  // behind an open line ends the line and the frame as an early vin_sof
  // does, so the frame is closed here, and the next frame, which takes no
  // history, is marked through the model's extra_lines flag.
  task automatic end_line_at_configuration();
    OdFrame frame;

    frame = model.current;
    model.close_frame(frame, $realtime);
    frame.extra_lines = 1'b1;
  endtask

  // Pixels of a frame whose expected output differs between two tables
  function automatic int table_sensitive_pixels(OdFrame frame, OdLut other);
    OdLut   own;
    pixel_t with_own;
    int     count;

    own   = frame.lut;
    count = 0;
    for (int p = 0; p < frame.pixel.size(); p++) begin
      frame.lut = own;
      with_own  = model.expected_pixel(frame, p, 3);
      frame.lut = other;
      if (model.expected_pixel(frame, p, 3) != with_own) count++;
    end
    frame.lut = own;
    return count;
  endfunction

  task automatic truncated_line_case(int kind, int cut);
    OdFrame frame;
    OdFrame after;
    OdLut   old_lut;
    int     seed;
    int     sensitive;
    string  name;

    case (kind)
      CUT_LUT_BEHIND:    name = "LUT packets right behind the cut line";
      CUT_LUT_AFTER_GAP: name = $sformatf("LUT packets after %0d idle cycles", CUT_GAP);
      default:           name = "register packet right behind the cut line";
    endcase
    $display("%0.3f ns: truncated_line: last line cut after %0d pixels, %s", $realtime, cut, name);

    old_lut = new();
    old_lut.copy_from(model.config_state.lut);

    // Full lines, then the last cut after 8m + 2 pixels without vin_eol
    seed = 2000 + model.frame_count;
    send_frame(seed, STYLE_MIXED, OdStimulus::lines_of(CUT_LINES - 1, CUT_WIDTH),
               OdStimulus::line_cycles_for(CUT_WIDTH));
    for (int w = 0; w < cut / 2; w++) begin
      put_word(1'b0, 1'b0, 1'b0, OdStimulus::word_value(STYLE_MIXED, seed, w, CUT_LINES - 1));
    end
    frame = last_frame();

    if (kind == CUT_LUT_AFTER_GAP) put_idle(CUT_GAP, 1'b1);
    if (kind == CUT_REGISTER) begin
      stimulus.add_mode(1'b1, 3'b111, 24'h80C040);
    end else begin
      stimulus.random_table();
      stimulus.add_full_lut();
    end
    end_line_at_configuration();
    blank(1500.0);

    // Three frames: no history, then N-1 alone, then both
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(2100 + model.frame_count, CUT_WIDTH, CUT_LINES);
      if (f == 0) after = last_frame();
      blank(1500.0);
      if (f == 0) check_flags($sformatf("after the cut line (%s)", name), flag(FLAG_SIZE_ERROR), ALL_FLAGS);
    end
    wait_output(5000.0);
    wait_memory_idle(5000.0);

    check_history(after, 1'b0, 1'b0, "first frame after the cut line");
    check_history(model.frames[after.id + 1], 1'b1, 1'b0, "second frame after the cut line");
    check_history(model.frames[after.id + 2], 1'b1, 1'b1, "third frame after the cut line");
    if (model.strict_position(frame) != frame.pixel.size() || frame.loose) begin
      fail($sformatf("truncated_line: frame %0d gave %0d of %0d pixels", frame.id, model.strict_position(frame),
                     frame.pixel.size()));
    end
    $display("truncated_line: frame %0d (cut), %0d pixels in and %0d out", frame.id, frame.pixel.size(),
             model.strict_position(frame));
    if (kind != CUT_REGISTER) begin
      sensitive = table_sensitive_pixels(after, old_lut);
      $display("truncated_line: frame %0d has %0d of %0d pixels that the new table changes", after.id, sensitive,
               after.pixel.size());
      if (sensitive == 0) fail("truncated_line: the frame after the LUT packets does not show the new table");
    end else if (after.blend != 24'h80C040) begin
      fail("truncated_line: BLEND of the register packet not applied");
    end
    if (underrun_gaps != 0) fail($sformatf("truncated_line: %0d output gaps inside lines", underrun_gaps));
    check_flags($sformatf("end of the case (%s)", name), flag(FLAG_SIZE_ERROR), ALL_FLAGS);
    stimulus.add_status_clear();
    blank(500.0);
  endtask

  task automatic test_truncated_line();
    // Gaps are counted and judged at the end of each case. An input
    // overflow or output owed with none coming fails at once, so a core
    // that stops ends the run there.
    allow_underrun = 1'b1;
    overflow_fatal = 1'b1;
    progress_watch = 1'b1;
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(CUT_WIDTH, CUT_LINES, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(2000 + f, CUT_WIDTH, CUT_LINES);
      blank(1500.0);
    end
    truncated_line_case(CUT_LUT_BEHIND, 8 * 32 + 2);
    truncated_line_case(CUT_LUT_AFTER_GAP, 8 * 40 + 2);
    truncated_line_case(CUT_REGISTER, 8 * 60 + 2);
    check_flags("truncated_line end", 8'h00, ALL_FLAGS);
  endtask

  // ==========================================================================
  // Test grade_reset_in_hold
  // ==========================================================================

  localparam int HOLD_RESET_LINES = 2;

  bit  reset_asserted = 1'b0;
  bit  reset_released = 1'b0;

  // A frame of full-width lines, word by word, in which the reset of one
  // domain (+domain=core, pix_in, pix_out or mem) is asserted while the
  // hold is asserted. For the core and pix_in
  // resets a vin_sof word is sent inside the reset and another in the first
  // pix_in_clk cycle after it ends, and both must be dropped, as must the
  // rest of the frame.
  task automatic reset_frame(int kind, int seed);
    int  words;
    int  reset_words;
    bit  sof_inside;
    bit  sof_after;
    bit  input_side;

    reset_asserted = 1'b0;
    reset_released = 1'b0;
    input_side     = (kind == CORE || kind == PIX_IN);
    sof_inside     = 1'b0;
    sof_after      = 1'b0;
    reset_words    = 0;
    words          = MAX_WIDTH / 2;
    fork
      begin
        wait_hold(2, 20000.0, $sformatf("reset %s", reset_name(kind)));
        drive_reset(kind, 1'b0);
        reset_asserted = 1'b1;
        $display("%0.3f ns: %s asserted with the hold asserted, frame %0d line %0d", $realtime, reset_name(kind),
                 last_frame().id, last_frame().y_next);
        hold_reset(kind, RESET_CYCLES);
        if (kind == CORE && sticky_flags() != 8'h00) begin
          fail($sformatf("status flags %08b at the end of a core reset", sticky_flags()));
        end
        drive_reset(kind, 1'b1);
        reset_released = 1'b1;
        $display("%0.3f ns: %s released after %0d cycles", $realtime, reset_name(kind), RESET_CYCLES);
      end
      begin
        for (int y = 0; y < HOLD_RESET_LINES; y++) begin
          for (int w = 0; w < OdStimulus::line_cycles_for(MAX_WIDTH); w++) begin
            @(posedge pix_in_clk);
            if (input_side && reset_asserted && !reset_released) reset_words++;
            if (input_side && reset_asserted && !reset_released && !sof_inside && reset_words >= 3) begin
              drive_word(1'b0, 1'b1, 1'b0, OdStimulus::word_value(STYLE_MIXED, seed, w, y), 1'b1);
              sof_inside = 1'b1;
            end else if (input_side && reset_released && !sof_after) begin
              drive_word(1'b0, 1'b1, 1'b0, OdStimulus::word_value(STYLE_MIXED, seed, w, y), 1'b1);
              sof_after = 1'b1;
            end else if (w < words) begin
              drive_word(1'b0, y == 0 && w == 0, w == words - 1, OdStimulus::word_value(STYLE_MIXED, seed, w, y),
                         1'b0);
            end else begin
              drive_idle(1'b0);
            end
          end
        end
        // A reset that came late in the frame still gets its first access
        while (input_side && !sof_after) begin
          @(posedge pix_in_clk);
          if (reset_released) begin
            drive_word(1'b0, 1'b1, 1'b0, OdStimulus::word_value(STYLE_MIXED, seed, 0, 0), 1'b1);
            sof_after = 1'b1;
          end else begin
            drive_idle(1'b0);
          end
        end
      end
    join
    if (input_side && !sof_inside) fail($sformatf("%s: no vin_sof word was sent inside the reset", reset_name(kind)));
  endtask

  task automatic test_reset_in_hold();
    OdFrame first;
    string  domain;
    int     kind;

    domain = "core";
    void'($value$plusargs("domain=%s", domain));
    case (domain)
      "core":    kind = CORE;
      "pix_in":  kind = PIX_IN;
      "pix_out": kind = PIX_OUT;
      "mem":     kind = MEM;
      default:   fail($sformatf("unknown reset domain '%s'", domain));
    endcase

    u_memory.aw_stall_percent = 0;
    u_memory.w_stall_percent  = 0;
    u_memory.ar_stall_percent = 0;
    u_memory.r_stall_percent  = 0;
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(MAX_WIDTH, HOLD_RESET_LINES, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    pix_out_period_ns = out_period_ns;
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(3000 + f, MAX_WIDTH, HOLD_RESET_LINES);
      blank(1500.0);
    end

    reset_frame(kind, 3100);
    if (kind == CORE || kind == MEM) wait_memory_idle(5000.0);
    if (kind == CORE) begin
      stimulus.add_full_lut();
      stimulus.add_registers(MAX_WIDTH, HOLD_RESET_LINES, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    end
    blank(1500.0);

    // The next frame starts clean, and history returns over two frames
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(3200 + model.frame_count, MAX_WIDTH, HOLD_RESET_LINES);
      if (f == 0) first = last_frame();
      blank(1500.0);
    end
    wait_output(10000.0);
    wait_memory_idle(5000.0);
    check_history(first, 1'b0, 1'b0, $sformatf("first frame after %s", reset_name(kind)));
    check_history(model.frames[first.id + 1], 1'b1, 1'b0, $sformatf("second frame after %s", reset_name(kind)));
    check_history(model.frames[first.id + 2], 1'b1, 1'b1, $sformatf("third frame after %s", reset_name(kind)));
    // The rest of the frame arrives with no frame open, and its dropped
    // words are a size error
    check_flags($sformatf("frames after %s", reset_name(kind)), flag(FLAG_SIZE_ERROR), ALL_FLAGS);
    stimulus.add_status_clear();
    blank(500.0);
    check_flags("reset_in_hold end", 8'h00, ALL_FLAGS);
  endtask

  // ==========================================================================
  // Test grade_reset_in_blank
  // ==========================================================================

  localparam int  BLANK_RESET_LINES   = 2;
  localparam int  BLANK_RESET_POINTS  = 8;
  localparam real BLANK_RESET_STEP_NS = 200.0;

  // Blank from the end of the reset to the next frame. It outlasts the
  // model's 1 us of memory traffic after a reset, so that any read command
  // between the two is an error.
  localparam real BLANK_AFTER_RESET_NS = 1500.0;

  // A read command accepted within this time before the reset counts as a
  // prefetch still running
  localparam real PREFETCH_RUNNING_NS = 100.0;

  localparam int  BLANK_SEED = 5000;

  // Read commands accepted at the port
  int  read_commands      = 0;
  int  reads_at_frame_end = 0;
  real read_command_ns    = 0.0;

  always @(posedge mem_clk) begin
    if (dut_mem_rst_n && m_axi_arvalid && m_axi_arready) begin
      read_commands++;
      read_command_ns = $realtime;
    end
  end

  // Full-width frame without the idle cycles after its last line. end_ns
  // is the edge that samples its last word.
  task automatic send_frame_to_end(int seed, output real end_ns);
    send_frame(seed, STYLE_MIXED, OdStimulus::lines_of(BLANK_RESET_LINES - 1, MAX_WIDTH),
               OdStimulus::line_cycles_for(MAX_WIDTH));
    for (int w = 0; w < MAX_WIDTH / 2; w++) begin
      put_word(1'b0, 1'b0, w == MAX_WIDTH / 2 - 1,
               OdStimulus::word_value(STYLE_MIXED, seed, w, BLANK_RESET_LINES - 1));
    end
    end_ns             = $realtime + pix_in_period_ns;
    reads_at_frame_end = read_commands;
  endtask

  // Pixels whose expected output changes if the frame took the given
  // frames as N-1 and N-2 (null for none) in place of its own history
  function automatic int history_changed_pixels(OdFrame frame, OdFrame prior1, OdFrame prior2);
    OdFrame own1;
    OdFrame own2;
    bit     own_hist1;
    bit     own_hist2;
    pixel_t with_own;
    int     count;

    own1      = frame.prior1;
    own2      = frame.prior2;
    own_hist1 = frame.hist1;
    own_hist2 = frame.hist2;
    count     = 0;
    for (int p = 0; p < frame.pixel.size(); p++) begin
      frame.prior1 = own1;
      frame.prior2 = own2;
      frame.hist1  = own_hist1;
      frame.hist2  = own_hist2;
      with_own     = model.expected_pixel(frame, p, 0);
      frame.prior1 = prior1;
      frame.prior2 = prior2;
      frame.hist1  = prior1 != null;
      frame.hist2  = prior2 != null;
      if (model.expected_pixel(frame, p, 0) != with_own) count++;
    end
    frame.prior1 = own1;
    frame.prior2 = own2;
    frame.hist1  = own_hist1;
    frame.hist2  = own_hist2;
    return count;
  endfunction

  // The output check sees a wrong history only where it changes a pixel,
  // so every case of history used or not must change some
  task automatic require_history_effect(OdFrame frame, OdFrame prior1, OdFrame prior2, string what);
    if (history_changed_pixels(frame, prior1, prior2) == 0) begin
      fail($sformatf("frame %0d: %s would change no pixel, so the test shows nothing there", frame.id, what));
    end
  endtask

  // Row (4, 4) of every channel moves far from its old values. A frame
  // without history looks up that row wherever a channel lies in cell 3 or 4.
  function automatic word_queue_t moved_row_packets();
    word_queue_t packets;

    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 9; k++) begin
        stimulus.table_point[c][4][4][k] = (stimulus.table_point[c][4][4][k] >= 0) ? -400 : 400;
      end
      packets = {packets, stimulus.lut_row(c, 4, 4, 0, 8)};
    end
    return packets;
  endfunction

  // Idle blank until every word of the frame has been output
  task automatic wait_frame_output(OdFrame frame, output real end_ns);
    real limit;

    limit = $realtime + 10000.0;
    while (model.strict_position(frame) != frame.pixel.size()) begin
      if ($realtime > limit) fail($sformatf("frame %0d: %0d of %0d pixels output after 10 us", frame.id,
                                            model.strict_position(frame), frame.pixel.size()));
      put_idle(1, 1'b1);
    end
    end_ns = last_output_ns;
  endtask

  // One reset offset_ns after the last output word of the previous frame,
  // then three frames, of which the last is the previous frame of the next
  // point. A vin_sof word inside a pix_in reset and one in the first cycle
  // after it must both be dropped. A pix_out reset leaves the video input
  // running, so there LUT packets start in the first cycle after the reset
  // and must be taken.
  task automatic blank_reset_point(int kind, real offset_ns, inout OdFrame previous, inout real input_end_ns,
                                   inout real output_end_ns, inout int running_points);
    OdFrame      earlier;
    OdFrame      after [3];
    OdLut        old_lut;
    word_queue_t packets;
    real         reset_ns;
    real         read_gap_ns;
    real         last_read_ns;
    int          reads_before;
    int          reads_after;
    string       where;

    // Reset at its point, asynchronous to every clock
    while ($realtime + pix_in_period_ns < output_end_ns + offset_ns) put_idle(1, 1'b1);
    if ($realtime < output_end_ns + offset_ns) #(output_end_ns + offset_ns - $realtime);
    reset_ns     = $realtime;
    reads_before = read_commands - reads_at_frame_end;
    read_gap_ns  = reset_ns - read_command_ns;
    drive_reset(kind, 1'b0);
    reads_after = read_commands;
    fork
      hold_reset(kind, RESET_CYCLES);
      if (kind == PIX_IN) begin
        repeat (3) @(posedge pix_in_clk);
        drive_word(1'b0, 1'b1, 1'b0, OdStimulus::word_value(STYLE_MIXED, BLANK_SEED - 1, 0, 0), 1'b1);
        @(posedge pix_in_clk);
        drive_idle(1'b1);
      end
    join
    drive_reset(kind, 1'b1);

    // Access in the first cycle after the reset
    old_lut = new();
    old_lut.copy_from(model.config_state.lut);
    if (kind == PIX_IN) begin
      drive_word(1'b0, 1'b1, 1'b0, OdStimulus::word_value(STYLE_MIXED, BLANK_SEED - 2, 0, 0), 1'b1);
    end else begin
      packets = moved_row_packets();
      drive_word(1'b1, 1'b0, 1'b0, {28'($urandom), packets[0]}, 1'b0);
      for (int n = 1; n < packets.size(); n++) put_config_word(packets[n]);
    end
    put_idle(1, 1'b1);
    blank(BLANK_AFTER_RESET_NS);
    reads_after  = read_commands - reads_after;
    last_read_ns = read_command_ns;

    where = $sformatf("%s %0.0f ns after the last output word", reset_name(kind), offset_ns);
    $display("%0.3f ns: %s of frame %0d, %0.1f ns after its last input word", reset_ns, where, previous.id,
             reset_ns - input_end_ns);
    $display("  read commands since that word %0d, the last %0.1f ns before the reset; from the reset to the next frame %0d%s",
             reads_before, read_gap_ns, reads_after,
             (reads_after > 0) ? $sformatf(", the last %0.1f ns after the reset", last_read_ns - reset_ns) : "");
    if (reads_before > 0 && read_gap_ns < PREFETCH_RUNNING_NS) running_points++;

    // Three frames: no history, then N-1 alone, then both
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(BLANK_SEED + model.frame_count, MAX_WIDTH, BLANK_RESET_LINES);
      after[f] = last_frame();
      blank(1500.0);
    end
    send_frame_to_end(BLANK_SEED + model.frame_count, input_end_ns);
    after[2] = last_frame();
    wait_frame_output(after[2], output_end_ns);

    check_history(after[0], 1'b0, 1'b0, $sformatf("first frame after %s", where));
    check_history(after[1], 1'b1, 1'b0, $sformatf("second frame after %s", where));
    check_history(after[2], 1'b1, 1'b1, $sformatf("third frame after %s", where));

    // Stale slots, then history coming back
    earlier = model.frames[previous.id - 1];
    require_history_effect(after[0], previous, earlier, "the frames before the reset as N-1 and N-2");
    require_history_effect(after[1], after[0], previous, "the frame before the reset as N-2");
    require_history_effect(after[1], null, null, "its N-1");
    require_history_effect(after[2], after[2].prior1, null, "its N-2");
    require_history_effect(after[2], null, after[2].prior2, "its N-1");
    if (kind == PIX_OUT && table_sensitive_pixels(after[0], old_lut) == 0) begin
      fail($sformatf("%s: frame %0d does not show the LUT packets sent after the reset", where, after[0].id));
    end
    check_flags($sformatf("frames after %s", where), 8'h00, ALL_FLAGS);
    previous = after[2];
  endtask

  task automatic test_reset_in_blank();
    OdFrame previous;
    string  domain;
    int     kind;
    int     running_points;
    real    input_end_ns;
    real    output_end_ns;

    domain = "pix_in";
    void'($value$plusargs("domain=%s", domain));
    case (domain)
      "pix_in":  kind = PIX_IN;
      "pix_out": kind = PIX_OUT;
      default:   fail($sformatf("reset_in_blank: domain '%s' is neither pix_in nor pix_out", domain));
    endcase

    u_memory.aw_stall_percent = 0;
    u_memory.w_stall_percent  = 0;
    u_memory.ar_stall_percent = 0;
    u_memory.r_stall_percent  = 0;
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(MAX_WIDTH, BLANK_RESET_LINES, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    pix_out_period_ns = out_period_ns;
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(BLANK_SEED + model.frame_count, MAX_WIDTH, BLANK_RESET_LINES);
      blank(1500.0);
    end
    send_frame_to_end(BLANK_SEED + model.frame_count, input_end_ns);
    previous = last_frame();
    wait_frame_output(previous, output_end_ns);
    if (!previous.hist1 || !previous.hist2) fail("reset_in_blank: the frame before the first reset has no history");

    running_points = 0;
    for (int point = 0; point < BLANK_RESET_POINTS; point++) begin
      blank_reset_point(kind, point * BLANK_RESET_STEP_NS, previous, input_end_ns, output_end_ns, running_points);
    end
    $display("reset_in_blank: %0d of %0d resets came within %0.0f ns of a read command of the prefetch",
             running_points, BLANK_RESET_POINTS, PREFETCH_RUNNING_NS);
    if (running_points == 0) fail("reset_in_blank: no reset met a running prefetch, so the test shows nothing");
    blank(1500.0);
    check_flags("reset_in_blank end", 8'h00, ALL_FLAGS);
  endtask

  // ==========================================================================
  // Test grade_hold_margin
  // ==========================================================================

  localparam int MARGIN_FRAMES = 4;
  localparam int MARGIN_LINES  = 6;

  task automatic test_hold_margin();
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(MAX_WIDTH, MARGIN_LINES, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    pix_out_period_ns = out_period_ns;

    level_watch = 1'b1;
    for (int f = 0; f < MARGIN_FRAMES; f++) begin
      send_plain_frame(4000 + f, MAX_WIDTH, MARGIN_LINES);
      blank(2500.0);
    end
    wait_output(10000.0);
    level_watch = 1'b0;

    $display("hold_margin: output at %0d MHz, core_clk at %0.4f ns, %0d frames of %0d lines", out_mhz,
             core_period_ns, MARGIN_FRAMES, MARGIN_LINES);
    $display("hold_margin: highest level at the write side %0d words (%0d pixels), margin to overflow %0d words",
             write_peak, 2 * write_peak, 128 - write_peak);
    $display("hold_margin: highest level at the read side  %0d words (%0d pixels)", read_peak, 2 * read_peak);
    $display("hold_margin: least level inside a line before its end is written %0d words (%0d pixels)",
             read_line_least, 2 * read_line_least);
    $display("FIGURE vout_peak_words_%0d %0d", out_mhz, write_peak);
    if (!last_frame().hist1 || !last_frame().hist2) fail("hold_margin: the last frame did not use both prior frames");
    if (write_peak >= 128 || read_peak >= 128) fail("hold_margin: the output FIFO reached its 128 words");
    if (underrun_gaps != 0) fail("hold_margin: output gaps inside lines");
    check_flags("hold_margin end", 8'h00, ALL_FLAGS);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic real watchdog_of(string name);
    case (name)
      "lut_behind_hold": return 1000000.0;
      "truncated_line":  return 200000.0;
      "reset_in_hold":   return 400000.0;
      "reset_in_blank":  return 400000.0;
      "hold_margin":     return 300000.0;
      default:           return 1000.0;
    endcase
  endfunction

  initial begin
    string text;

    model          = new();
    stimulus       = new();
    u_memory.model = model;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    if ($value$plusargs("out_mhz=%d", out_mhz)) out_period_ns = 1000.0 / out_mhz;
    $display("test %s: core_clk %0.4f ns, pix_out_clk %0.3f ns (%0d MHz)", test_name, core_period_ns,
             out_period_ns, out_mhz);

    fork
      begin
        #(watchdog_of(test_name));
        fail($sformatf("watchdog: test %s still going at %0.0f ns", test_name, watchdog_of(test_name)));
      end
    join_none

    case (test_name)
      "lut_behind_hold": test_lut_behind_hold();
      "truncated_line":  test_truncated_line();
      "reset_in_hold":   test_reset_in_hold();
      "reset_in_blank":  test_reset_in_blank();
      "hold_margin":     test_hold_margin();
      default:           fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_output(5000.0);
    wait_memory_idle(5000.0);
    $display("test %s: %0d frames, %0d output words, %0d write and %0d read bursts", test_name,
             model.frames.size(), model.output_words, u_memory.write_bursts, u_memory.read_bursts);
    if (!failed) $display("GRADE PASS %s", test_name);
    $finish;
  end

endmodule
