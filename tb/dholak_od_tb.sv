// ============================================================================
// dholak_od_tb.sv  Self-checking top-level testbench of Dholak-OD
// ============================================================================

module dholak_od_tb;

  import dholak_pkg::*;
  import od_model_pkg::*;
  import od_stimulus_pkg::*;


  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Periods of design.json. core_clk takes +period_ns where it is given.
  localparam real DESIGN_CORE_PERIOD_NS = 0.8888;
  localparam real PIX_IN_PERIOD_NS      = 1.6835;
  localparam real PIX_OUT_PERIOD_NS     = 1.675;

  real  core_period_ns    = DESIGN_CORE_PERIOD_NS;
  real  pix_in_period_ns  = PIX_IN_PERIOD_NS;
  real  pix_out_period_ns = PIX_OUT_PERIOD_NS;
  real  mem_period_ns     = 1.25;
  bit   core_running      = 1;
  bit   pix_in_running    = 1;
  bit   pix_out_running   = 1;
  bit   mem_running       = 1;

  logic core_clk    = 1'b0;
  logic pix_in_clk  = 1'b0;
  logic pix_out_clk = 1'b0;
  logic mem_clk     = 1'b0;

  // Every clock can be stopped (held low) by a test, and pix_out_clk slowed
  initial begin
    real edge_time;
    edge_time = 0.11;
    forever begin
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - $realtime);
      if (!core_running && !core_clk) begin
        wait (core_running);
        edge_time = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.53;
    forever begin
      edge_time = edge_time + pix_in_period_ns / 2.0;
      #(edge_time - $realtime);
      if (!pix_in_running && !pix_in_clk) begin
        wait (pix_in_running);
        edge_time = $realtime;
      end
      pix_in_clk = ~pix_in_clk;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.29;
    forever begin
      edge_time = edge_time + pix_out_period_ns / 2.0;
      #(edge_time - $realtime);
      if (!pix_out_running && !pix_out_clk) begin
        wait (pix_out_running);
        edge_time = $realtime;
      end
      pix_out_clk = ~pix_out_clk;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.71;
    forever begin
      edge_time = edge_time + mem_period_ns / 2.0;
      #(edge_time - $realtime);
      if (!mem_running && !mem_clk) begin
        wait (mem_running);
        edge_time = $realtime;
      end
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

  // Every input reaches the block INPUT_DELAY_NS after the bench drives it, as
  // from a register outside with its clock-to-output delay. Without it an input
  // driven at a clock edge races the block's own sampling of that edge in a
  // zero-delay netlist simulation, where the order depends on how the netlist's
  // clock nets are built. Monitors judge the block by the resets that it sees.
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

  assign #(INPUT_DELAY_NS) dut_core_rst_n = core_rst_n;
  assign #(INPUT_DELAY_NS) dut_pix_in_rst_n = pix_in_rst_n;
  assign #(INPUT_DELAY_NS) dut_pix_out_rst_n = pix_out_rst_n;
  assign #(INPUT_DELAY_NS) dut_mem_rst_n = mem_rst_n;
  assign #(INPUT_DELAY_NS) dut_vin_valid = vin_valid;
  assign #(INPUT_DELAY_NS) dut_vin_data = vin_data;
  assign #(INPUT_DELAY_NS) dut_vin_sof = vin_sof;
  assign #(INPUT_DELAY_NS) dut_vin_eol = vin_eol;
  assign #(INPUT_DELAY_NS) dut_vin_vblank = vin_vblank;
  assign #(INPUT_DELAY_NS) dut_m_axi_awready = m_axi_awready;
  assign #(INPUT_DELAY_NS) dut_m_axi_wready = m_axi_wready;
  assign #(INPUT_DELAY_NS) dut_m_axi_bresp = m_axi_bresp;
  assign #(INPUT_DELAY_NS) dut_m_axi_bvalid = m_axi_bvalid;
  assign #(INPUT_DELAY_NS) dut_m_axi_arready = m_axi_arready;
  assign #(INPUT_DELAY_NS) dut_m_axi_rdata = m_axi_rdata;
  assign #(INPUT_DELAY_NS) dut_m_axi_rresp = m_axi_rresp;
  assign #(INPUT_DELAY_NS) dut_m_axi_rlast = m_axi_rlast;
  assign #(INPUT_DELAY_NS) dut_m_axi_rvalid = m_axi_rvalid;
  assign #(INPUT_DELAY_NS) dut_scan_mode = scan_mode;
  assign #(INPUT_DELAY_NS) dut_scan_en = scan_en;
  assign #(INPUT_DELAY_NS) dut_scan_in = scan_in;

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
  string       test_name       = "workload";
  bit          failed          = 1'b0;
  bit          drop_words      = 1'b0;
  bit          allow_underrun  = 1'b0;
  bit          measuring       = 1'b0;
  int          stall_cycles    = 0;
  int          underrun_gaps   = 0;
  int          bubble_word     = -1;
  int          gap_line        = -1;
  int          gap_word        = 0;
  int          gap_cycles      = 0;
  int          config_gap      = 0;
  bit          suppress_sof    = 1'b0;
  bit          capture_output  = 1'b0;
  pixel_t      output_pixels[$];
  OdStimulus   stimulus;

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

  function automatic logic [7:0] flag(int index);
    return 8'(1 << index);
  endfunction

  task automatic check_flags(string where, logic [7:0] expected, logic [7:0] care);
    @(negedge core_clk);
    if (((sticky_flags() ^ expected) & care) != 0) begin
      fail($sformatf("%s: status flags %08b, expected %08b where %08b (size, late, wr_overflow, cfg, vout_overflow, underrun, vin_overflow, axi)",
                     where, sticky_flags(), expected, care));
    end
  endtask

  // Configuration errors are predicted by the model
  task automatic check_cfg_error(string where);
    @(negedge core_clk);
    if (stat_cfg_error != model.config_state.error_flag()) begin
      fail($sformatf("%s: stat_cfg_error %0d, expected %0d", where, stat_cfg_error,
                     model.config_state.error_flag()));
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int  core_run_edges = 0;
  int  out_run_edges  = 0;
  int  out_reset_edges = 0;
  int  core_reset_out_edges = 0;
  bit  sink_line_open = 1'b0;

  // Frame of the last vout_sof, and its next line to end
  OdFrame sof_frame  = null;
  int     owner_line = 0;

  always @(posedge core_clk) begin
    if (!dut_core_rst_n) begin
      core_run_edges = 0;
    end else begin
      core_run_edges++;
      if (core_run_edges > 2 && $isunknown({sticky_flags(), stat_in_stall})) begin
        fail("unknown value on a status output");
      end
      if (measuring && stat_in_stall) stall_cycles++;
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
        message = line_owner(vout_data, vout_sof, vout_eol, message);
        if (message != "") fail(message);
        sink_line_open = model.line_open;
        if (capture_output) begin
          output_pixels.push_back(vout_data[29:0]);
          output_pixels.push_back(vout_data[59:30]);
        end
      end else if (sink_line_open) begin
        underrun_gaps++;
        if (!allow_underrun) fail("vout_valid low inside a released line");
      end
    end

    // Output FIFO restart
    // The read side sees a core reset through its synchronizer, so words
    // may still leave in the first two cycles and are matched as usual.
    if (!dut_core_rst_n) begin
      core_reset_out_edges++;
    end else begin
      core_reset_out_edges = 0;
    end
    if (out_reset_edges >= 2 || core_reset_out_edges >= 3) begin
      model.output_restart();
      sof_frame = null;
    end
  end

  // Line ownership at the output
  // The scoreboard takes a frame that lost words as any subsequence of its
  // pixels and ignores its vout_eol, so every word with vout_eol is also held
  // to the last word of a line of the frame of the last vout_sof, in line
  // order. A word that either check rejects is looked up in the frames still
  // owed, to name a line of a later frame that has no frame start.

  // Whether data is the word at a pixel index, in any history state
  function automatic bit word_at(OdFrame frame, int index, logic [59:0] data);
    return index >= 0 && index + 1 < frame.pixel.size() &&
           model.loose_value_match(frame, index, data[29:0]) &&
           model.loose_value_match(frame, index + 1, data[59:30]);
  endfunction

  // First line from first on that ends in data, or -1
  function automatic int line_ending_in(OdFrame frame, int first, logic [59:0] data);
    int last;

    for (int y = first; y < frame.line_start.size(); y++) begin
      last = (y + 1 < frame.line_start.size()) ? frame.line_start[y + 1] - 1 : frame.pixel.size() - 1;
      if ((frame.pixel_eol[last] || last == frame.pixel.size() - 1) && word_at(frame, last - 1, data)) return y;
    end
    return -1;
  endfunction

  // A frame owed output, other than the frame of the last vout_sof, that holds data
  function automatic bit foreign_word(logic [59:0] data, bit line_end, output OdFrame frame,
                                      output int line, output int x);
    foreach (model.output_queue[n]) begin
      frame = model.output_queue[n];
      if (frame == sof_frame || frame.unchecked) continue;
      if (line_end) begin
        line = line_ending_in(frame, 0, data);
        if (line >= 0) begin
          x = frame.pixel_x[((line + 1 < frame.line_start.size()) ? frame.line_start[line + 1] :
                                                                     frame.pixel.size()) - 2];
          return 1;
        end
        continue;
      end
      for (int index = 0; index + 1 < frame.pixel.size(); index += 2) begin
        if (word_at(frame, index, data)) begin
          line = frame.pixel_y[index];
          x    = frame.pixel_x[index];
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic string line_owner(logic [59:0] data, bit sof, bit eol, string scoreboard);
    OdFrame other;
    int     line;
    int     x;

    if (sof) begin
      if (scoreboard == "") begin
        sof_frame  = model.output_queue[0];
        owner_line = 0;
      end
      return scoreboard;
    end
    if (sof_frame == null || sof_frame.unchecked) return scoreboard;
    if (scoreboard == "" && !eol) return "";

    if (scoreboard == "") begin
      line = line_ending_in(sof_frame, owner_line, data);
      if (line >= 0) begin
        owner_line = line + 1;
        return "";
      end
    end
    if (foreign_word(data, scoreboard == "", other, line, x)) begin
      return $sformatf("output line without a frame start of its own: word %015h at vout_* is frame %0d line %0d x %0d, sent inside frame %0d",
                       data, other.id, line, x, sof_frame.id);
    end
    if (scoreboard != "") return scoreboard;
    return $sformatf("output line ending in word %015h is no line of frame %0d, whose vout_sof came last, from its line %0d on",
                     data, sof_frame.id, owner_line);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int CORE    = 0;
  localparam int PIX_IN  = 1;
  localparam int PIX_OUT = 2;
  localparam int MEM     = 3;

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
    if (u_memory.verbose) $display("%0.3f ns: reset %0d %s", $realtime, kind, level ? "released" : "asserted");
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

  // With a peer clock, the release falls at phase (0 to 1) of that clock's cycle
  task automatic pulse_reset(int kind, int cycles, int peer, real phase);
    drive_reset(kind, 1'b0);
    hold_reset(kind, cycles);
    if (peer >= 0) begin
      wait_edge(peer);
      #(phase * period_of(peer));
    end
    drive_reset(kind, 1'b1);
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

  task automatic put_word(bit vblank, bit sof, bit eol, logic [59:0] data);
    @(posedge pix_in_clk);
    vin_valid  <= 1'b1;
    vin_vblank <= vblank;
    vin_sof    <= vblank ? 1'($urandom) : sof;
    vin_eol    <= vblank ? 1'($urandom) : eol;
    vin_data   <= data;
    model.input_word(vblank, sof, eol, data, $realtime + pix_in_period_ns,
                     drop_words || !pix_in_rst_n);
    if (u_memory.verbose && !vblank && sof) begin
      $display("%0.3f ns: vin_sof of frame %0d", $realtime, model.frame_count - 1);
    end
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
    foreach (stimulus.config_words[n]) begin
      while (config_gap > 0 && ($urandom % 100) < config_gap) put_idle(1 + $urandom % 3, 1'b1);
      put_config_word(stimulus.config_words[n]);
    end
    stimulus.config_words.delete();
    put_idle(4, 1'b1);
    while ($realtime < end_time) put_idle(1, 1'b1);
  endtask

  // One frame, where a negative line length sends that many pixels without vin_eol
  task automatic send_frame(int seed, int style, int_queue_t lengths, int line_cycles);
    int length;
    int words;
    int used;

    for (int y = 0; y < lengths.size(); y++) begin
      length = (lengths[y] < 0) ? -lengths[y] : lengths[y];
      words  = length / 2;
      used   = 0;
      for (int w = 0; w < words; w++) begin
        // A gap lengthens its line, and a bubble takes a cycle of the horizontal blank
        if (y == gap_line && w == gap_word) put_idle(gap_cycles, 1'b0);
        if (w == bubble_word) begin
          put_idle(1, 1'b0);
          used++;
        end
        put_word(1'b0, y == 0 && w == 0 && !suppress_sof, lengths[y] > 0 && w == words - 1,
                 OdStimulus::word_value(style, seed, w, y));
        used++;
      end
      if (line_cycles > used) put_idle(line_cycles - used, 1'b0);
    end
  endtask

  task automatic send_plain_frame(int seed, int width, int lines);
    send_frame(seed, STYLE_MIXED, OdStimulus::lines_of(lines, width),
               OdStimulus::line_cycles_for(width));
  endtask

  // Input overflow and word backlogs need lines that outrun the core. At the
  // design period two pixels a pix_in_clk cycle do (1188 against 1125
  // Mpix/s), and the output drains faster than the core fills it (1194
  // Mpix/s). Against a faster core both pixel clocks are sped up for such a
  // frame, so that the three rates keep their order. The output clock goes
  // back 1 us after the last input word, once the frame has drained.
  real ahead_out_period_ns  = 0.0;
  real ahead_out_restore_ns = 0.0;

  task automatic send_frame_ahead(int seed, int style, int_queue_t lengths, int line_cycles);
    real speed;

    speed = (core_period_ns < DESIGN_CORE_PERIOD_NS) ? core_period_ns / DESIGN_CORE_PERIOD_NS : 1.0;
    if (speed < 1.0) begin
      if (pix_out_period_ns != ahead_out_period_ns) ahead_out_restore_ns = pix_out_period_ns;
      ahead_out_period_ns = ahead_out_restore_ns * speed;
      pix_in_period_ns    = PIX_IN_PERIOD_NS * speed;
      pix_out_period_ns   = ahead_out_period_ns;
    end
    send_frame(seed, style, lengths, line_cycles);
    pix_in_period_ns = PIX_IN_PERIOD_NS;
    if (speed < 1.0) begin
      fork
        begin
          #(1000.0);
          if (pix_out_period_ns == ahead_out_period_ns) pix_out_period_ns = ahead_out_restore_ns;
        end
      join_none
    end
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
      if ($realtime > limit) fail($sformatf("output missing: %s", pending));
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
  // Runs
  // ==========================================================================

  localparam logic [31:0] BASE_A = 32'h4000_0000;
  localparam logic [31:0] BASE_B = 32'hFC00_2000;
  localparam logic [31:0] BASE_C = 32'h4800_0000;

  task automatic test_workload();
    int     lines;
    real    blank_start;
    real    active_from;
    real    active_to;
    real    figure;
    OdFrame frame;

    lines = 3;
    u_memory.aw_stall_percent = 20;
    u_memory.w_stall_percent  = 20;
    u_memory.ar_stall_percent = 20;
    u_memory.r_stall_percent  = 20;
    power_up(20.0);

    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(MAX_WIDTH, lines, BASE_A, 1'b1, 3'b111, 24'h40C0FF);
    blank(1000.0);

    model.measure_frames = 1;
    measuring            = 1;
    for (int f = 0; f < 6; f++) begin
      if (f == 4) begin
        // Blend and part of the table change between frames, and history survives both
        for (int j = 0; j < stimulus.point_count; j++) begin
          stimulus.table_point[1][3][j][2] = -stimulus.table_point[1][3][j][2];
          stimulus.table_point[1][3][j][3] = -stimulus.table_point[1][3][j][3] / 2;
          stimulus.add_words(stimulus.lut_row(1, 3, j, 1, 3));
        end
        stimulus.add_mode(1'b1, 3'b111, 24'hFF8020);
      end
      // Active power window over lines 1 and 2 of frame 5
      if (f == 5) begin
        active_from = $realtime + 2200 * pix_in_period_ns;
        active_to   = $realtime + 3 * 2200 * pix_in_period_ns - 300 * pix_in_period_ns;
      end
      send_plain_frame(100 + f, MAX_WIDTH, lines);
      if (f == 3) begin
        blank_start = $realtime;
        stimulus.add_mode(1'b1, 3'b110, 24'h80FF40);
        blank(16000.0);
      end else begin
        blank(3000.0);
      end
    end
    wait_output(20000.0);
    measuring = 0;
    wait_memory_idle(5000.0);
    check_flags("workload end", 8'h00, ALL_FLAGS);

    frame = model.frames[model.frames.size() - 1];
    if (!frame.hist1 || !frame.hist2) fail("workload: the last frame did not use both prior frames");
    if (model.measured_pixels != 6 * lines * MAX_WIDTH) begin
      fail($sformatf("workload: %0d pixels counted at the output, expected %0d", model.measured_pixels,
                     6 * lines * MAX_WIDTH));
    end
    figure = 1000.0 / core_period_ns * model.measured_pixels / (model.measured_pixels + stall_cycles);
    $display("stall cycles %0d over %0d pixels", stall_cycles, model.measured_pixels);
    $display("FIGURE mpix_per_s %0.2f", figure);
    $display("FIGURE active_from_ns %0.1f", active_from);
    $display("FIGURE active_to_ns %0.1f", active_to);
    $display("FIGURE blank_from_ns %0.1f", blank_start + 6000.0);
    $display("FIGURE blank_to_ns %0.1f", blank_start + 15000.0);
  endtask

  // A still picture with sharp edges leaves unchanged
  task automatic test_still();
    OdFrame frame;

    power_up(20.0);
    stimulus.still_table();
    stimulus.add_full_lut();
    stimulus.add_registers(256, 4, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    for (int f = 0; f < 5; f++) begin
      send_frame(7, STYLE_STILL, OdStimulus::lines_of(4, 256), OdStimulus::line_cycles_for(256));
      blank(2500.0);
    end
    wait_output(5000.0);

    foreach (model.frames[n]) begin
      frame = model.frames[n];
      for (int p = 0; p < frame.pixel.size(); p++) begin
        if (model.expected_pixel(frame, p, 0) != frame.pixel[p]) begin
          fail($sformatf("still picture changed: %s", model.describe_pixel(frame, p, frame.pixel[p])));
        end
      end
    end
    if (!frame.hist1 || !frame.hist2) fail("still: the last frame did not use both prior frames");
    check_flags("still end", 8'h00, ALL_FLAGS);
  endtask

  // Output at 597 and 591 MHz with one core bubble a line
  task automatic test_out_rate();
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(MAX_WIDTH, 2, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    bubble_word = 3;
    for (int f = 0; f < 6; f++) begin
      if (f == 3) pix_out_period_ns = 1000.0 / 591.0;
      send_plain_frame(200 + f, MAX_WIDTH, 2);
      blank(2500.0);
    end
    wait_output(10000.0);
    if (underrun_gaps != 0) fail("out_rate: output gaps inside lines");
    check_flags("out_rate end", 8'h00, ALL_FLAGS);
  endtask

  // Core reset at every beat of a write burst and of a read burst
  task automatic reset_at_beat(bit write, int beat, real timeout_ns);
    real limit;
    int  seen;

    limit = $realtime + timeout_ns;
    seen  = write ? u_memory.write_beats : u_memory.read_beats;
    forever begin
      @(negedge mem_clk);
      if ($realtime > limit) fail($sformatf("no %s burst reached beat %0d", write ? "write" : "read", beat));
      if (write && u_memory.write_beats != seen && u_memory.write_beat_in_burst == beat &&
          u_memory.write_burst_length == 16) break;
      if (!write && u_memory.read_beats != seen && u_memory.read_beat_in_burst == beat &&
          u_memory.read_burst_length == 16) break;
      seen = write ? u_memory.write_beats : u_memory.read_beats;
    end
    pulse_reset(CORE, 8 + $urandom % 8, -1, 0.0);
  endtask

  task automatic test_reset_axi();
    int width;

    width = 512;
    u_memory.w_stall_percent = 40;
    u_memory.r_stall_percent = 40;
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    for (int beat = 1; beat <= 16; beat++) begin
      // Clean frame after reconfiguration, with the read reset in its blank
      stimulus.add_registers(width, 2, BASE_A, 1'b1, 3'b111, 24'h80FF80);
      blank(600.0);
      send_plain_frame(300 + beat, width, 2);
      fork
        blank(3000.0);
        reset_at_beat(1'b0, beat, 2500.0);
      join
      wait_memory_idle(3000.0);
      wait_output(3000.0);

      // Write reset inside the next frame
      stimulus.add_registers(width, 2, BASE_A, 1'b1, 3'b111, 24'h80FF80);
      blank(600.0);
      fork
        send_plain_frame(400 + beat, width, 2);
        reset_at_beat(1'b1, beat, 2500.0);
      join
      wait_memory_idle(3000.0);
      blank(600.0);
      check_flags($sformatf("reset at beat %0d", beat), 8'h00, flag(FLAG_AXI_ERROR) | flag(FLAG_CFG_ERROR));
    end
    stimulus.add_registers(width, 2, BASE_A, 1'b1, 3'b111, 24'h80FF80);
    blank(600.0);
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(500 + f, width, 2);
      blank(1500.0);
    end
    wait_output(5000.0);
    if (!last_frame().hist2) fail("reset_axi: history did not return after the last reset");
  endtask

  // Frames after a reset, where history restarts and then returns
  localparam int RESET_WIDTH = 256;
  localparam int RESET_LINES = 3;

  task automatic frames_after_reset(int count, bit reconfigure);
    if (reconfigure) stimulus.add_registers(RESET_WIDTH, RESET_LINES, BASE_A, 1'b1, 3'b111, 24'hC0C0C0);
    blank(1500.0);
    for (int f = 0; f < count; f++) begin
      send_plain_frame(600 + model.frame_count, RESET_WIDTH, RESET_LINES);
      if (f == 0 && (last_frame().hist1 || last_frame().hist2)) begin
        fail("model: history expected to restart after a reset");
      end
      blank(1500.0);
    end
    wait_output(5000.0);
    if (count >= 3 && !last_frame().hist2) fail("history did not return after a reset");
  endtask

  // Reset in the middle of a frame
  task automatic reset_mid_frame(int kind, int peer, real phase, bit first_access);
    int cut;

    if (first_access && (kind == CORE || kind == PIX_IN)) begin
      // The source stops inside a line for the reset and starts a frame in the first cycle
      // after it ends. The FIFO is still restarting, so that vin_sof is lost, and every later
      // word of the frame is dropped for want of an open frame.
      cut = 2 + 2 * ($urandom % (RESET_WIDTH / 2 - 1));
      send_frame(700 + model.frame_count, STYLE_MIXED, OdStimulus::two_lines(RESET_WIDTH, -cut), 0);
      put_idle(1, 1'b0);
      pulse_reset(kind, 8, peer, phase);
      drop_words = 1;
      put_word(1'b0, 1'b1, 1'b0, OdStimulus::word_value(STYLE_MIXED, 1, 0, 0));
      drop_words   = 0;
      suppress_sof = 1;
      send_frame(1, STYLE_MIXED, OdStimulus::two_lines(RESET_WIDTH - 2, RESET_WIDTH),
                 OdStimulus::line_cycles_for(RESET_WIDTH));
      suppress_sof = 0;
    end else begin
      fork
        send_plain_frame(700 + model.frame_count, RESET_WIDTH, RESET_LINES);
        begin
          #((100 + $urandom % 400) * 1.0);
          pulse_reset(kind, 8, peer, phase);
        end
      join
    end
    if (kind == MEM || kind == CORE) wait_memory_idle(3000.0);
  endtask

  task automatic test_reset_min();
    u_memory.latency_min_ns = 100.0;
    u_memory.latency_max_ns = 200.0;

    // Minimum-length resets at power-up
    core_rst_n    = 1'b0;
    pix_in_rst_n  = 1'b0;
    pix_out_rst_n = 1'b0;
    mem_rst_n     = 1'b0;
    fork
      begin
        hold_reset(CORE, 8);
        core_rst_n = 1'b1;
      end
      begin
        hold_reset(PIX_IN, 8);
        pix_in_rst_n = 1'b1;
      end
      begin
        hold_reset(PIX_OUT, 8);
        pix_out_rst_n = 1'b1;
      end
      begin
        hold_reset(MEM, 8);
        mem_rst_n = 1'b1;
      end
    join
    put_idle(100, 1'b1);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(RESET_WIDTH, RESET_LINES, BASE_A, 1'b1, 3'b111, 24'hC0C0C0);
    blank(500.0);
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(800 + f, RESET_WIDTH, RESET_LINES);
      blank(1500.0);
    end
    wait_output(5000.0);

    // Each reset alone in mid-traffic, then an access in its first cycle
    for (int kind = 0; kind < 4; kind++) begin
      reset_mid_frame(kind, -1, 0.0, 1'b1);
      frames_after_reset(3, kind == CORE);
    end

    // Each reset in vertical blank
    for (int kind = 0; kind < 4; kind++) begin
      put_idle(200, 1'b1);
      pulse_reset(kind, 8, -1, 0.0);
      put_idle(400, 1'b1);
      frames_after_reset(2, kind == CORE);
    end

    // All resets together, then asserted up to 12 ns apart so that they end in varied orders
    for (int round = 0; round < 3; round++) begin
      fork
        send_plain_frame(900 + round, RESET_WIDTH, RESET_LINES);
        begin
          #(300.0);
          fork
            begin
              if (round > 0) #(0.1 * ($urandom % 120));
              pulse_reset(CORE, 8, -1, 0.0);
            end
            begin
              if (round > 0) #(0.1 * ($urandom % 120));
              pulse_reset(PIX_IN, 8, -1, 0.0);
            end
            begin
              if (round > 0) #(0.1 * ($urandom % 120));
              pulse_reset(PIX_OUT, 8, -1, 0.0);
            end
            begin
              if (round > 0) #(0.1 * ($urandom % 120));
              pulse_reset(MEM, 8, -1, 0.0);
            end
          join
        end
      join
      wait_memory_idle(3000.0);
      frames_after_reset((round == 0) ? 3 : 1, 1'b1);
    end

    // Release in each phase of the peer clock that its FIFO crosses to
    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < 4; phase++) begin
        reset_mid_frame(kind, (kind == CORE) ? PIX_IN : CORE, 0.25 * phase + 0.06, 1'b0);
        frames_after_reset(1, kind == CORE);
      end
    end
    check_flags("reset_min end", 8'h00, flag(FLAG_AXI_ERROR) | flag(FLAG_CFG_ERROR) |
                                        flag(FLAG_VIN_OVERFLOW));
    restarts_with_clock_stopped();
  endtask

  // FIFO restarts with the other side's clock stopped
  localparam int STOP_WIDTH = 64;
  localparam int STOP_LINES = 2;

  bit    stop_quiet = 1'b0;
  string stop_case  = "";

  // With no frame sent, nothing leaves the block and no flag rises
  always @(posedge mem_clk) begin
    if (stop_quiet && {m_axi_awvalid, m_axi_wvalid, m_axi_arvalid} !== 3'b000) begin
      fail($sformatf("%s: AXI request with no frame (AW %0d at %08h, W %0d, AR %0d at %08h)", stop_case,
                     m_axi_awvalid, m_axi_awaddr, m_axi_wvalid, m_axi_arvalid, m_axi_araddr));
    end
  end

  always @(posedge pix_out_clk) begin
    if (stop_quiet && vout_valid !== 1'b0) fail($sformatf("%s: output word with no frame", stop_case));
  end

  always @(posedge core_clk) begin
    if (stop_quiet && sticky_flags() !== 8'h00) begin
      fail($sformatf("%s: status flags %08b with no input", stop_case, sticky_flags()));
    end
  end

  task automatic set_clock(int kind, bit running);
    case (kind)
      CORE:    core_running    = running;
      PIX_IN:  pix_in_running  = running;
      PIX_OUT: pix_out_running = running;
      default: mem_running     = running;
    endcase
  endtask

  // A reset of 9 cycles of its own clock in vertical blank, with the clock
  // of the FIFO's other side stopped through the release and restart_ns after it
  task automatic reset_clock_stopped(int kind, int stopped, real restart_ns);
    stop_case = $sformatf("reset %0d with clock %0d stopped until %0.0f ns after the release", kind, stopped,
                          restart_ns);
    wait_memory_idle(3000.0);
    stop_quiet = 1;
    set_clock(stopped, 1'b0);
    #(20.0);
    pulse_reset(kind, 9, -1, 0.0);
    #(restart_ns);
    set_clock(stopped, 1'b1);
    put_idle(200, 1'b1);
    check_flags(stop_case, 8'h00, ALL_FLAGS);

    // A core reset leaves the block in bypass until it is configured again
    if (kind == CORE) stimulus.add_registers(STOP_WIDTH, STOP_LINES, BASE_A, 1'b1, 3'b111, 24'hC0C0C0);
    blank(600.0);
    stop_quiet = 0;
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(1700 + model.frame_count, STOP_WIDTH, STOP_LINES);
      if (f == 0 && (last_frame().hist1 || last_frame().hist2)) fail("model: history expected to restart after a reset");
      blank(600.0);
    end
    wait_output(3000.0);
    if (!last_frame().overdrive || !last_frame().hist2) fail($sformatf("%s: history did not return", stop_case));
    check_flags(stop_case, 8'h00, ALL_FLAGS);
  endtask

  function automatic real restart_delay();
    return 100.0 + 0.1 * ($urandom % 19001);
  endfunction

  task automatic restarts_with_clock_stopped();
    stimulus.add_status_clear();
    stimulus.add_frame_size(STOP_WIDTH, STOP_LINES);
    blank(600.0);
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(1690 + f, STOP_WIDTH, STOP_LINES);
      blank(600.0);
    end
    check_flags("before the restarts with a clock stopped", 8'h00, ALL_FLAGS);

    // Input FIFO, AXI FIFOs and output FIFO, each side alone
    reset_clock_stopped(CORE, PIX_IN, restart_delay());
    reset_clock_stopped(CORE, MEM, 0.0);
    reset_clock_stopped(CORE, MEM, restart_delay());
    reset_clock_stopped(MEM, CORE, restart_delay());
    reset_clock_stopped(CORE, PIX_OUT, restart_delay());
    reset_clock_stopped(PIX_OUT, CORE, restart_delay());
    reset_clock_stopped(PIX_IN, CORE, restart_delay());
  endtask

  // Write-stall tolerance: the coding time of the beats that fit behind a
  // waiting burst, less the crossings between the clocks, rounded down to
  // 10 ns. At the design period this gives 100 ns at width 8 and 430 ns at
  // full width. Beats come at the core's rate, or at the input's where a
  // faster core waits for it.
  function automatic real stall_tolerance(real beats, real pixels_per_beat, real pixel_ns, real crossing_ns);
    return 10.0 * $floor((beats * pixels_per_beat * pixel_ns - crossing_ns) / 10.0);
  endfunction

  // AW held off for the full-width tolerance, and for clearly longer
  localparam real FULL_OVERFLOW = 800.0;

  // Full-width lines come at the 4K 120 Hz rate
  function automatic real full_tolerance();
    real pixel_ns;

    pixel_ns = (core_period_ns > PIX_IN_PERIOD_NS / 2.0) ? core_period_ns : PIX_IN_PERIOD_NS / 2.0;
    return stall_tolerance(50.0, 32.0 / 3.0, pixel_ns, 44.0);
  endfunction

  // The AW of burst FULL_STALL_BURST of a line waits hold_ns at the port, with
  // its whole burst in the FIFO. Burst 10 lies inside a full-width line, so
  // the beats behind it come without a line's gap.
  localparam int FULL_STALL_BURST = 10;

  task automatic hold_aw(real hold_ns, real after_ns);
    #(after_ns);
    do @(u_memory.aw_presented); while (m_axi_awaddr[12:8] != 5'(FULL_STALL_BURST - 1));
    u_memory.aw_hold_until = $realtime + 10000.0;
    @(u_memory.aw_presented);
    u_memory.aw_hold_until = $realtime + hold_ns;
  endtask

  task automatic test_axi_stall();
    int     lines;
    OdFrame frame;

    lines = 3;
    u_memory.aw_stall_percent = 0;
    u_memory.w_stall_percent  = 0;
    $display("axi_stall: AW tolerance %0.0f ns at full width", full_tolerance());
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(MAX_WIDTH, lines, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);

    for (int f = 0; f < 7; f++) begin
      if (f == 3) model.next_marks = MARK_WR_OVERFLOW;
      if (f == 1 || f == 3) begin
        fork
          send_plain_frame(1000 + f, MAX_WIDTH, lines);
          hold_aw((f == 1) ? full_tolerance() : FULL_OVERFLOW, 1200.0);
        join
      end else begin
        send_plain_frame(1000 + f, MAX_WIDTH, lines);
      end
      blank(3000.0);
      if (f == 1) begin
        check_flags("after the hold of the full-width tolerance", 8'h00, ALL_FLAGS);
        if (u_memory.aw_wait_longest < full_tolerance()) begin
          fail($sformatf("axi_stall: full-width AW stall of %0.1f ns, short of %0.1f ns", u_memory.aw_wait_longest,
                         full_tolerance()));
        end
      end
      if (f == 3) begin
        check_flags("after the long full-width hold", flag(FLAG_WR_OVERFLOW), ALL_FLAGS);
        frame = last_frame();
        if (frame.bursts_written >= lines * bursts_per_line(MAX_WIDTH)) begin
          fail("long full-width hold: every burst of the frame was still written");
        end
      end
    end
    wait_output(10000.0);
    wait_memory_idle(5000.0);

    // Frame 2 used frame 1 in full, and frames 4 and 5 lost frame 3
    if (!model.frames[2].hist1 || !model.frames[2].hist2) fail("axi_stall: frame 2 history");
    if (model.frames[4].hist1 || !model.frames[4].hist2) fail("axi_stall: frame 4 history");
    if (!model.frames[5].hist1 || model.frames[5].hist2) fail("axi_stall: frame 5 history");
    check_flags("axi_stall full width", flag(FLAG_WR_OVERFLOW), ALL_FLAGS);
    stimulus.add_status_clear();
    narrow_stalls();
  endtask

  // Narrowest width, one group of three beats a line, with lines back to back
  // so that the core codes a pixel every cycle
  localparam int NARROW_WIDTH = 8;
  localparam int NARROW_LINES = 160;

  // Narrow frames are sent ahead of the core, so the core sets the rate
  function automatic real narrow_tolerance();
    return stall_tolerance(48.0, 8.0 / 3.0, core_period_ns, 12.0);
  endfunction

  task automatic send_narrow_frame(int seed);
    send_frame_ahead(seed, STYLE_MIXED, OdStimulus::lines_of(NARROW_LINES, NARROW_WIDTH), NARROW_WIDTH / 2);
    put_idle(1, 1'b0);
  endtask

  // The second AW presented from now on waits wait_ns at the port, with its
  // whole burst in the FIFO
  task automatic stall_next_aw(real after_ns, real wait_ns);
    #(after_ns);
    @(u_memory.aw_presented);
    u_memory.aw_hold_until = $realtime + 10000.0;
    @(u_memory.aw_presented);
    u_memory.aw_hold_until = $realtime + wait_ns;
  endtask

  task automatic narrow_stalls();
    int first;

    $display("axi_stall: AW tolerance %0.0f ns at width %0d", narrow_tolerance(), NARROW_WIDTH);

    // A frame of 480 beats fits the prefetch buffer, which the blank must fill for
    // both prior frames, since the reads cannot keep up with 3 beats every 8 pixels
    u_memory.latency_max_ns = 150.0;
    stimulus.add_frame_size(NARROW_WIDTH, NARROW_LINES);
    blank(6000.0);
    first = model.frames.size();
    send_narrow_frame(1500);
    blank(6000.0);

    // One AW refused for the stated tolerance
    u_memory.aw_wait_longest = 0.0;
    fork
      send_narrow_frame(1501);
      stall_next_aw(300.0, narrow_tolerance());
    join
    if (u_memory.aw_wait_longest < narrow_tolerance()) begin
      fail($sformatf("axi_stall: narrow AW stall of %0.1f ns, short of %0.1f ns", u_memory.aw_wait_longest,
                     narrow_tolerance()));
    end
    check_flags("after the narrow AW stall of the tolerance", 8'h00, ALL_FLAGS);

    // AR held as the prefetch starts, so the reads queue up behind it
    fork
      blank(6000.0);
      begin
        @(u_memory.ar_presented);
        u_memory.ar_hold_until = $realtime + 300.0;
      end
    join
    // W refused for the stated tolerance
    u_memory.w_wait_longest = 0.0;
    fork
      send_narrow_frame(1502);
      begin
        #(300.0);
        u_memory.w_hold_until = $realtime + narrow_tolerance();
      end
    join
    blank(6000.0);
    if (u_memory.w_wait_longest < narrow_tolerance() - 2.0 * mem_period_ns) begin
      fail($sformatf("axi_stall: narrow W stall of %0.1f ns, short of %0.1f ns", u_memory.w_wait_longest,
                     narrow_tolerance()));
    end
    check_flags("after the narrow stalls of the tolerance", 8'h00, ALL_FLAGS);

    // An AW stall of two and a half times the tolerance drops the frame
    model.next_marks = MARK_WR_OVERFLOW;
    fork
      send_narrow_frame(1503);
      stall_next_aw(300.0, 2.5 * narrow_tolerance());
    join
    blank(6000.0);
    check_flags("after the long narrow stall", flag(FLAG_WR_OVERFLOW), ALL_FLAGS);
    if (model.frames[first + 3].bursts_written >= NARROW_LINES) begin
      fail("axi_stall: every narrow burst was still written after the long stall");
    end
    for (int f = 4; f < 6; f++) begin
      send_narrow_frame(1500 + f);
      blank(6000.0);
    end
    wait_output(10000.0);
    wait_memory_idle(5000.0);

    // Frames 1 and 2 kept full history, and the two after the long stall lost frame 3
    if (model.frames[first].hist1 || model.frames[first].hist2) fail("axi_stall: narrow frame 0 history");
    if (!model.frames[first + 2].hist1 || !model.frames[first + 2].hist2) fail("axi_stall: narrow frame 2 history");
    if (model.frames[first + 4].hist1 || !model.frames[first + 4].hist2) fail("axi_stall: narrow frame 4 history");
    if (!model.frames[first + 5].hist1 || model.frames[first + 5].hist2) fail("axi_stall: narrow frame 5 history");
    check_flags("axi_stall end", flag(FLAG_WR_OVERFLOW), ALL_FLAGS);
  endtask

  // Read requests to the three slots at a base, counted from a reset of the count
  logic [31:0] watched_base  = 32'h0;
  int          watched_reads = 0;

  always @(u_memory.ar_presented) begin
    if (m_axi_araddr - watched_base < 3 * SLOT_BYTES) watched_reads++;
  end

  // Frames of 1024 pixels and 8 lines are 768 beats, more than the prefetch
  // buffer holds, so the prior frames are still being read when the next starts
  localparam int CHANGE_WIDTH = 1024;
  localparam int CHANGE_LINES = 8;

  task automatic frames_after_change(int width, int lines, int count);
    for (int f = 0; f < count; f++) begin
      send_plain_frame(1600 + model.frame_count, width, lines);
      blank(2500.0);
      if (f == 0 && (last_frame().hist1 || last_frame().hist2)) fail("settings_change: history kept across the change");
      if (f == 1 && (!last_frame().hist1 || last_frame().hist2)) fail("settings_change: first frame after the change not used as N-1");
      if (f == 2 && (!last_frame().hist1 || !last_frame().hist2)) fail("settings_change: history did not return");
    end
  endtask

  // BASE, then FRAME_SIZE, changed between frames while the prefetch reads the old
  // frames. The model fails any read of a frame that the change dropped from history.
  task automatic test_settings_change();
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(CHANGE_WIDTH, CHANGE_LINES, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    frames_after_change(CHANGE_WIDTH, CHANGE_LINES, 3);

    // New BASE after a short blank, so that the prefetch from the old one is
    // still running when the frame starts
    watched_base  = BASE_A;
    watched_reads = 0;
    stimulus.add_register(REG_BASE, BASE_C);
    blank(800.0);
    if (watched_reads == 0) fail("settings_change: no prefetch from the old BASE ahead of the change");
    frames_after_change(CHANGE_WIDTH, CHANGE_LINES, 3);
    if (last_frame().base != BASE_C) fail("settings_change: BASE not applied");

    // New FRAME_SIZE at the same BASE
    watched_base  = BASE_C;
    watched_reads = 0;
    stimulus.add_frame_size(CHANGE_WIDTH - 256, CHANGE_LINES + 2);
    blank(800.0);
    if (watched_reads == 0) fail("settings_change: no prefetch ahead of the FRAME_SIZE change");
    frames_after_change(CHANGE_WIDTH - 256, CHANGE_LINES + 2, 3);
    wait_output(5000.0);
    wait_memory_idle(5000.0);
    check_flags("settings_change end", 8'h00, ALL_FLAGS);

    backlog_pair(1650, REG_BASE, BACKLOG_BASE, "BASE");
    backlog_pair(1660, REG_BLEND, 32'h00E0_E0E0, "BLEND");
  endtask

  // ==========================================================================
  // Frame settings behind an input backlog
  // ==========================================================================

  localparam logic [31:0] BACKLOG_BASE = 32'h1000_2000;

  task automatic put_config_words();
    foreach (stimulus.config_words[n]) put_config_word(stimulus.config_words[n]);
    stimulus.config_words.delete();
  endtask

  // A full-width line at one word a cycle leaves about 100 words in the input
  // FIFO. Frames A and B of 8 x 1 follow it, their vin_sof 32 pix_in_clk
  // cycles apart with a packet of one register between them, so the core
  // starts them about 11 cycles apart. Each frame must be blended and written
  // with its own settings. B may use A as N-1 only once A's slot is valid.
  task automatic backlog_pair(int seed, int address, logic [31:0] value, string name);
    OdFrame frames[3];

    stimulus.add_frame_size(MAX_WIDTH, 1);
    stimulus.add_register(REG_BLEND, 32'h0020_2020);
    put_config_words();
    put_idle(40, 1'b1);
    send_frame_ahead(seed, STYLE_MIXED, OdStimulus::lines_of(1, MAX_WIDTH), 0);
    frames[0] = last_frame();

    stimulus.add_frame_size(8, 1);
    stimulus.add_register(REG_BLEND, 32'h0080_8080);
    put_config_words();
    send_frame(seed + 1, STYLE_MIXED, OdStimulus::lines_of(1, 8), 0);
    frames[1] = last_frame();
    put_idle(25, 1'b1);
    stimulus.add_register(address, value);
    put_config_words();
    if (address == REG_BLEND) model.next_marks = MARK_HIST1_OPTIONAL;
    send_frame(seed + 2, STYLE_MIXED, OdStimulus::lines_of(1, 8), 0);
    frames[2] = last_frame();
    blank(1500.0);
    wait_output(5000.0);
    wait_memory_idle(5000.0);

    foreach (frames[n]) begin
      if (frames[n].bursts_written != bursts_per_line(frames[n].width) * frames[n].height) begin
        fail($sformatf("backlog with %s between the frames: frame %0d wrote %0d bursts, expected %0d", name,
                       frames[n].id, frames[n].bursts_written,
                       bursts_per_line(frames[n].width) * frames[n].height));
      end
    end
    check_flags($sformatf("backlog with %s between the frames", name), 8'h00, ALL_FLAGS);
  endtask

  task automatic test_config_errors();
    int          width;
    word_queue_t words;
    word_queue_t values;

    width = 128;
    config_gap = 30;
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(width, 2, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    send_frame(1, STYLE_SMOOTH, OdStimulus::lines_of(2, width), OdStimulus::line_cycles_for(width));
    blank(1500.0);
    check_cfg_error("clean start");

    // Malformed headers, each followed by a good packet that must still land
    stimulus.config_words.push_back(32'h3300_0001);
    stimulus.add_mode(1'b1, 3'b111, 24'h102030);
    stimulus.config_words.push_back({PACKET_REGISTER, 8'h01, 8'h03, 4'h0, 4'h1});
    stimulus.add_mode(1'b1, 3'b111, 24'h405060);
    stimulus.config_words.push_back({PACKET_REGISTER, 8'h00, 8'h03, 4'h0, 4'h4});
    stimulus.add_mode(1'b1, 3'b111, 24'h708090);
    stimulus.config_words.push_back({PACKET_REGISTER, 8'h00, 8'h00, 4'h0, 4'h0});
    stimulus.config_words.push_back({PACKET_REGISTER, 8'h00, 8'h06, 4'h0, 4'h1});
    stimulus.config_words.push_back({PACKET_LUT, 2'b00, 2'd3, 4'd0, 4'd0, 4'd0, 4'h0, 4'h1});
    stimulus.config_words.push_back({PACKET_LUT, 2'b00, 2'd0, 4'd9, 4'd0, 4'd0, 4'h0, 4'h1});
    stimulus.config_words.push_back({PACKET_LUT, 2'b00, 2'd0, 4'd0, 4'd9, 4'd0, 4'h0, 4'h1});
    stimulus.config_words.push_back({PACKET_LUT, 2'b00, 2'd0, 4'd0, 4'd0, 4'd8, 4'h0, 4'h1});
    stimulus.config_words.push_back({PACKET_LUT, 2'b00, 2'd0, 4'd0, 4'd0, 4'd4, 4'h0, 4'h5});
    stimulus.config_words.push_back({PACKET_LUT, 2'b10, 2'd0, 4'd0, 4'd0, 4'd0, 4'h0, 4'h1});
    stimulus.config_words.push_back({PACKET_LUT, 2'b00, 2'd0, 4'd0, 4'd0, 4'd0, 4'h1, 4'h1});
    stimulus.add_mode(1'b1, 3'b101, 24'hA0B0C0);
    blank(1000.0);
    check_cfg_error("after malformed headers");
    send_frame(2, STYLE_SMOOTH, OdStimulus::lines_of(2, width), OdStimulus::line_cycles_for(width));
    blank(1500.0);

    // STATUS_CLEAR clears every sticky flag
    stimulus.add_status_clear();
    blank(1000.0);
    check_flags("after STATUS_CLEAR", 8'h00, ALL_FLAGS);
    check_cfg_error("after STATUS_CLEAR");

    // Packets with a bad checksum leave the table and registers unchanged
    stimulus.add_corrupt_lut();
    values.push_back(32'h0000_0000);
    words = register_packet(REG_BLEND, values);
    words[2] = words[2] + 1;
    stimulus.add_words(words);
    blank(1000.0);
    check_cfg_error("after bad checksums");
    send_frame(3, STYLE_SMOOTH, OdStimulus::lines_of(2, width), OdStimulus::line_cycles_for(width));
    blank(1500.0);

    // Packets open at vin_sof are dropped with the words received
    stimulus.add_status_clear();
    stimulus.add_mode(1'b1, 3'b111, 24'h202020);
    words = stimulus.lut_row(0, 2, 2, 0, 8);
    for (int n = 0; n < 4; n++) stimulus.config_words.push_back(words[n] ^ ((n > 0) ? 32'h3FF : 0));
    blank(800.0);
    send_frame(4, STYLE_SMOOTH, OdStimulus::lines_of(2, width), OdStimulus::line_cycles_for(width));
    blank(1000.0);
    check_cfg_error("after a LUT packet open at vin_sof");
    stimulus.add_status_clear();
    values.delete();
    values.push_back(32'h00FF_FFFF);
    words = register_packet(REG_BLEND, values);
    void'(words.pop_back());
    stimulus.add_words(words);
    blank(800.0);
    send_frame(5, STYLE_SMOOTH, OdStimulus::lines_of(2, width), OdStimulus::line_cycles_for(width));
    blank(1000.0);
    check_cfg_error("after a register packet open at vin_sof");

    // Invalid register values drop the whole packet
    stimulus.add_status_clear();
    stimulus.add_frame_size(12, 2);
    stimulus.add_frame_size(width, 0);
    stimulus.add_frame_size(3848, 2);
    stimulus.add_frame_size(width, 2161);
    stimulus.add_register(REG_BASE, BASE_B | 32'h0000_0100);
    values.delete();
    values.push_back(frame_size_value(width, 2));
    values.push_back(32'h0000_0001);
    values.push_back(32'h0000_0007);
    values.push_back(32'h0000_0000);
    values.push_back(BASE_B | 32'h0000_1000);
    stimulus.add_words(register_packet(REG_FRAME_SIZE, values));
    blank(1000.0);
    check_cfg_error("after invalid register values");
    send_frame(6, STYLE_SMOOTH, OdStimulus::lines_of(2, width), OdStimulus::line_cycles_for(width));
    blank(1500.0);
    if (!last_frame().hist1 || !last_frame().hist2) fail("config_errors: dropped packets changed the settings");

    // Frame size, base and mode changes between frames restart history
    stimulus.add_frame_size(width + 64, 2);
    stimulus.add_register(REG_BLEND, 32'h00FF_FFFF);
    stimulus.add_register(REG_BLEND, 32'h0080_FF40);
    blank(1000.0);
    for (int f = 0; f < 2; f++) begin
      send_frame(10 + f, STYLE_MIXED, OdStimulus::lines_of(2, width + 64), OdStimulus::line_cycles_for(width + 64));
      blank(1500.0);
    end
    stimulus.add_register(REG_BASE, BASE_B);
    blank(1000.0);
    for (int f = 0; f < 3; f++) begin
      send_frame(20 + f, STYLE_MIXED, OdStimulus::lines_of(2, width + 64), OdStimulus::line_cycles_for(width + 64));
      blank(1500.0);
    end
    stimulus.add_mode(1'b0, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    send_frame(30, STYLE_MIXED, OdStimulus::lines_of(2, width + 64), OdStimulus::line_cycles_for(width + 64));
    blank(2500.0);
    send_frame(31, STYLE_MIXED, OdStimulus::lines_of(2, width + 64), OdStimulus::line_cycles_for(width + 64));
    blank(1000.0);
    stimulus.add_mode(1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    for (int f = 0; f < 2; f++) begin
      send_frame(40 + f, STYLE_MIXED, OdStimulus::lines_of(2, width + 64), OdStimulus::line_cycles_for(width + 64));
      blank(1500.0);
    end
    wait_output(5000.0);
    check_cfg_error("after setting changes");

    // MODE of 1 before FRAME_SIZE and BASE after a core reset is dropped
    pulse_reset(CORE, 12, -1, 0.0);
    wait_memory_idle(3000.0);
    put_idle(300, 1'b1);
    stimulus.add_mode(1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    check_cfg_error("after MODE with no FRAME_SIZE or BASE");
    stimulus.add_status_clear();
    stimulus.add_frame_size(width, 2);
    stimulus.add_mode(1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    check_cfg_error("after MODE with no BASE");
    send_frame(50, STYLE_MIXED, OdStimulus::lines_of(2, width), OdStimulus::line_cycles_for(width));
    blank(1500.0);
    stimulus.add_register(REG_BASE, BASE_A);
    stimulus.add_mode(1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    for (int f = 0; f < 3; f++) begin
      send_frame(60 + f, STYLE_MIXED, OdStimulus::lines_of(2, width), OdStimulus::line_cycles_for(width));
      blank(1500.0);
    end
    wait_output(5000.0);
    check_cfg_error("end");
    if (!last_frame().overdrive || !last_frame().hist2) fail("config_errors: overdrive did not resume");
    check_flags("config_errors end", 8'h00, ALL_FLAGS & ~flag(FLAG_CFG_ERROR));
  endtask

  task automatic test_axi_errors();
    int lines;
    int width;

    // A line of 357 beats ends in a 5-beat burst, so the bursts fall at every
    // offset of the read FIFO
    lines = 4;
    width = MAX_WIDTH - 32;
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(width, lines, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);

    for (int f = 0; f < 13; f++) begin
      if (f == 1) begin
        // Write error on the first burst of the frame
        fork
          send_plain_frame(1100 + f, width, lines);
          begin
            @(u_memory.aw_presented);
            u_memory.write_error_armed = 1;
          end
        join
        blank(3000.0);
        check_flags("after the write error", flag(FLAG_AXI_ERROR), ALL_FLAGS);
        stimulus.add_status_clear();
      end else if (f == 4) begin
        // Read error on a burst of the previous frame, well inside the frame
        fork
          send_plain_frame(1100 + f, width, lines);
          begin
            #(4000.0);
            u_memory.read_error_slot  = model.frames[model.frames.size() - 2].slot;
            u_memory.read_error_armed = 1;
          end
        join
        if (u_memory.read_error_armed) fail("axi_errors: no read of the previous frame to fail");
        blank(3000.0);
        check_flags("after the read error", flag(FLAG_AXI_ERROR), ALL_FLAGS);
        stimulus.add_status_clear();
      end else if (f == 7) begin
        // Long R stall inside the frame, so prior blocks arrive late
        model.next_marks = MARK_LATE;
        fork
          send_plain_frame(1100 + f, width, lines);
          begin
            #(1700.0);
            u_memory.r_hold_until = $realtime + 9000.0;
          end
        join
        blank(4000.0);
        check_flags("after the late reads", flag(FLAG_RD_LATE), ALL_FLAGS);
        stimulus.add_status_clear();
      end else if (f == 10 || f == 11) begin
        // Every read of frame 9 fails, from the prefetch ahead of frame 11 to its end,
        // while frame 10 is read without error beside it and stays valid. Short R stalls
        // bunch the bursts of both frames, so their beats share the read FIFO.
        fork
          send_plain_frame(1100 + f, width, lines);
          begin
            if (f == 11) begin
              repeat (8) begin
                #(1200.0);
                u_memory.r_hold_until = $realtime + 500.0;
              end
            end
          end
        join
        u_memory.read_error_slot = model.frames[9].slot;
        u_memory.read_error_all  = (f == 10);
        blank(3000.0);
        if (f == 11) begin
          check_flags("after the read errors on N-2", flag(FLAG_AXI_ERROR), ALL_FLAGS);
          stimulus.add_status_clear();
        end
      end else begin
        send_plain_frame(1100 + f, width, lines);
        blank(3000.0);
      end
    end
    wait_output(10000.0);
    wait_memory_idle(5000.0);

    // Slot validity after each error
    if (model.frames[2].hist1 || !model.frames[2].hist2) fail("axi_errors: frame 2 history after a write error");
    if (!model.frames[3].hist1 || model.frames[3].hist2) fail("axi_errors: frame 3 history after a write error");
    if (!model.frames[5].hist1 || model.frames[5].hist2) fail("axi_errors: frame 5 history after a read error");
    if (!model.frames[7].hist1 || !model.frames[7].hist2) fail("axi_errors: frame 7 history before late reads");
    if (!model.frames[8].hist1 || !model.frames[8].hist2) fail("axi_errors: frame 8 history after late reads");
    if (!model.frames[11].hist1 || !model.frames[11].hist2) fail("axi_errors: frame 11 history");
    if (!model.frames[12].hist1 || !model.frames[12].hist2) fail("axi_errors: frame 12 history after read errors on N-2");
    check_flags("axi_errors end", 8'h00, ALL_FLAGS);
    for (int trial = 0; trial < 2; trial++) late_write_error(trial);
  endtask

  // Frame 3's last write burst is answered with an error after frame 4 has
  // started. Frame 4 must not use frame 3, and frame 5 uses frame 4 as N-1
  // with the reconstructed pixel as N-2.
  task automatic late_write_error(int trial);
    int width;
    int lines;
    int gap;
    int first;

    width = 64 + 8 * ($urandom % 13);
    lines = 2 + $urandom % 3;
    gap   = $urandom % 11;
    u_memory.latency_min_ns = 2.0 * mem_period_ns;
    u_memory.latency_max_ns = 2.0 * mem_period_ns;
    stimulus.add_frame_size(width, lines);
    blank(1000.0);
    first = model.frames.size();
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(1150 + 10 * trial + f, width, lines);
      blank(1000.0);
    end

    // A line of these widths is one burst
    u_memory.write_error_address    = line_address(BASE_A, (model.frames[first + 1].slot + 1) % 3, lines - 1);
    u_memory.write_error_latency_ns = 60.0 * mem_period_ns;
    u_memory.write_error_at_address = 1;
    send_frame(1152 + 10 * trial, STYLE_MIXED, OdStimulus::lines_of(lines, width), 0);
    put_idle(gap, 1'b1);

    // The error is booked ahead of its response, so the model never offers
    // frame 3 as N-1. Frame 2 may be late, since its reads wait for that response.
    model.frames[first + 2].write_error = 1;
    model.next_marks = MARK_LATE;
    send_plain_frame(1153 + 10 * trial, width, lines);
    blank(2000.0);
    if (u_memory.write_error_at_address) fail("late write error: no burst at the last line of frame 3");
    if (u_memory.write_error_answered_ns <= model.frames[first + 3].sof_time) begin
      fail($sformatf("late write error: answered at %0.3f ns, before frame 4 started at %0.3f ns",
                     u_memory.write_error_answered_ns, model.frames[first + 3].sof_time));
    end
    send_plain_frame(1154 + 10 * trial, width, lines);
    blank(1000.0);
    wait_output(3000.0);
    if (model.frames[first + 3].hist1) fail("model: frame 3 offered to frame 4 as N-1");
    if (!model.frames[first + 4].hist1 || model.frames[first + 4].hist2) fail("late write error: frame 5 history");
    check_flags($sformatf("after the late write error at %0d x %0d, %0d cycles apart", width, lines, gap),
                flag(FLAG_AXI_ERROR), ALL_FLAGS & ~flag(FLAG_RD_LATE));
    stimulus.add_status_clear();
    blank(500.0);
  endtask

  task automatic test_fifo_limits();
    int width;

    width = MAX_WIDTH;
    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(width, 2, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(1200 + f, width, 2);
      blank(2500.0);
    end
    check_flags("before the input overflow", 8'h00, ALL_FLAGS);

    // Lines with no horizontal blank overflow the input FIFO
    model.next_marks = MARK_UNCHECKED | MARK_VIN_OVERFLOW;
    send_frame_ahead(1202, STYLE_MIXED, OdStimulus::lines_of(2, width), width / 2);
    blank(3000.0);
    check_flags("after the input overflow", flag(FLAG_VIN_OVERFLOW),
                flag(FLAG_VIN_OVERFLOW) | flag(FLAG_AXI_ERROR) | flag(FLAG_VOUT_OVERFLOW));
    stimulus.add_status_clear();
    blank(500.0);
    for (int f = 0; f < 3; f++) begin
      if (f == 0) model.next_marks = MARK_HIST2_OPTIONAL;
      send_plain_frame(1203 + f, width, 2);
      blank(2500.0);
    end
    wait_output(5000.0);
    check_flags("after recovery", 8'h00, ALL_FLAGS);

    // An input gap inside a released line empties the output FIFO
    allow_underrun = 1;
    gap_line       = 0;
    gap_word       = 1000;
    gap_cycles     = 400;
    send_plain_frame(1206, width, 2);
    gap_line = -1;
    blank(2500.0);
    wait_output(5000.0);
    allow_underrun = 0;
    if (underrun_gaps == 0) fail("fifo_limits: no output gap seen with the input stopped inside a line");
    check_flags("after the underrun", flag(FLAG_VOUT_UNDERRUN), ALL_FLAGS);
    stimulus.add_status_clear();
    blank(500.0);

    // Gaps that empty the input FIFO lose nothing
    bubble_word = 5;
    gap_line    = 1;
    gap_word    = 100;
    gap_cycles  = 30;
    send_plain_frame(1207, width, 2);
    bubble_word = -1;
    gap_line    = -1;
    blank(2500.0);
    check_flags("after input gaps", 8'h00, ALL_FLAGS);

    // Output FIFO overflow with pix_out_clk stopped
    model.next_marks = MARK_LOOSE;
    fork
      send_plain_frame(1208, width, 2);
      begin
        #(1500.0);
        pix_out_running = 0;
        #(2500.0);
        pix_out_running = 1;
      end
    join
    blank(4000.0);
    check_flags("after the output overflow", flag(FLAG_VOUT_OVERFLOW),
                flag(FLAG_VOUT_OVERFLOW) | flag(FLAG_AXI_ERROR) | flag(FLAG_VIN_OVERFLOW));
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(1209 + f, width, 2);
      blank(2500.0);
    end
    wait_output(5000.0);
    if (!last_frame().hist2) fail("fifo_limits: an output overflow cost history");
    stimulus.add_status_clear();
    blank(1000.0);
    check_flags("fifo_limits end", 8'h00, ALL_FLAGS);
    panel_stops();
  endtask

  // Panel clock stops while the output FIFO overflows
  localparam int  PANEL_WIDTH    = 168;
  localparam int  PANEL_LINES    = 5;
  localparam real PANEL_BOUND_NS = 1000.0;

  bit  panel_watch      = 1'b0;
  real panel_quiet_from = 0.0;
  bit  panel_line_open  = 1'b0;

  // Past the bound the next word must start a frame, on a line of its own
  always @(posedge pix_out_clk) begin
    if (panel_watch && $realtime >= panel_quiet_from && vout_valid === 1'b1) begin
      if (vout_sof !== 1'b1) begin
        fail($sformatf("output word %015h without vout_sof %0.1f ns after pix_out_clk started again",
                       vout_data, $realtime - panel_quiet_from + PANEL_BOUND_NS));
      end
      if (panel_line_open) fail("vout_sof right behind a word without vout_eol");
      panel_watch = 0;
    end
    panel_line_open = dut_pix_out_rst_n && vout_valid === 1'b1 && vout_eol !== 1'b1;
  end

  // pix_out_clk stops stop_cycles pix_in_clk cycles into a frame, for 3 us
  task automatic panel_stop(int seed, int stop_cycles, real idle_ns);
    real restart;

    model.next_marks = MARK_LOOSE;
    fork
      send_plain_frame(seed, PANEL_WIDTH, PANEL_LINES);
      begin
        repeat (stop_cycles) @(posedge pix_in_clk);
        pix_out_running = 0;
        #(3000.0);
        pix_out_running = 1;
        restart = $realtime;
      end
    join
    panel_quiet_from = restart + PANEL_BOUND_NS;
    panel_watch      = 1;
    blank(restart + idle_ns - $realtime);
    send_plain_frame(seed + 1, PANEL_WIDTH, PANEL_LINES);
    blank(1000.0);
    wait_output(3000.0);
    check_flags($sformatf("after the panel stop at cycle %0d", stop_cycles), flag(FLAG_VOUT_OVERFLOW),
                ALL_FLAGS & ~flag(FLAG_VOUT_UNDERRUN));
    stimulus.add_status_clear();
    blank(500.0);
  endtask

  task automatic panel_stops();
    stimulus.add_frame_size(PANEL_WIDTH, PANEL_LINES);
    blank(1000.0);
    send_plain_frame(1250, PANEL_WIDTH, PANEL_LINES);
    blank(1000.0);
    wait_output(3000.0);

    // At the frame start, then inside its first three lines
    panel_stop(1251, 1, 20000.0);
    for (int n = 0; n < 2; n++) panel_stop(1253 + 2 * n, 2 + $urandom % 300, 2000.0);
    if (!last_frame().hist2) fail("panel stops: an output overflow cost history");
    check_flags("panel stops end", 8'h00, ALL_FLAGS);

    // Frame starts lost at the full FIFO
    lost_frame_start(1260, 1'b0);
    lost_frame_start(1263, 1'b1);
  endtask

  // Frame B follows frame A 40 to 200 idle cycles behind. pix_out_clk stops
  // in the cycle of A's vin_sof, or in A's last two lines early enough that A
  // alone fills the FIFO, so B's vin_sof word finds no room. The clock starts
  // again while B's lines 1 to 4 arrive, so that B's later words are stored.
  task automatic lost_frame_start(int seed, bit late_stop);
    int    line_cycles;
    int    stop_cycle;
    int    gap;
    int    earliest;
    int    latest;
    int    restart_cycle;
    real   restart;
    string where;

    line_cycles = OdStimulus::line_cycles_for(PANEL_WIDTH);
    stop_cycle  = late_stop ? 3 * line_cycles + $urandom % (line_cycles + 21) : 1;
    gap         = 40 + $urandom % 161;

    // Restart cycle, counted from A's vin_sof as cycle 1
    earliest = PANEL_LINES * line_cycles + gap + line_cycles + 1;
    latest   = 2 * PANEL_LINES * line_cycles + gap - line_cycles + PANEL_WIDTH / 2 - 10;
    if (!late_stop) begin
      if (earliest < int'(1500.0 / pix_in_period_ns) + 1) earliest = int'(1500.0 / pix_in_period_ns) + 1;
      if (latest > int'(2000.0 / pix_in_period_ns)) latest = int'(2000.0 / pix_in_period_ns);
    end
    restart_cycle = earliest + $urandom % (latest - earliest + 1);
    where = $sformatf("after the frame start lost with pix_out_clk stopped from cycle %0d to %0d, B %0d cycles behind A",
                      stop_cycle, restart_cycle, gap);
    if (u_memory.verbose) $display("%0.3f ns: %s", $realtime, where);

    fork
      begin
        model.next_marks = MARK_LOOSE;
        send_plain_frame(seed, PANEL_WIDTH, PANEL_LINES);
        put_idle(gap, 1'b1);
        model.next_marks = MARK_LOOSE;
        send_plain_frame(seed + 1, PANEL_WIDTH, PANEL_LINES);
      end
      begin
        repeat (stop_cycle) @(posedge pix_in_clk);
        pix_out_running = 0;
        repeat (restart_cycle - stop_cycle) @(posedge pix_in_clk);
        pix_out_running = 1;
        restart = $realtime;
      end
    join
    panel_quiet_from = restart + PANEL_BOUND_NS;
    panel_watch      = 1;
    blank(restart + 2000.0 - $realtime);
    send_plain_frame(seed + 2, PANEL_WIDTH, PANEL_LINES);
    blank(1000.0);
    wait_output(3000.0);
    if (!last_frame().hist2) fail("lost frame start: an output overflow cost history");
    check_flags(where, flag(FLAG_VOUT_OVERFLOW), ALL_FLAGS & ~flag(FLAG_VOUT_UNDERRUN) & ~flag(FLAG_RD_LATE));
    stimulus.add_status_clear();
    blank(500.0);
  endtask

  task automatic test_power_up();
    power_up(20.0);

    // Bypass and no memory traffic without a configuration
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(1300 + f, MAX_WIDTH, 2);
      put_idle(1500, 1'b1);
    end
    wait_output(5000.0);
    if (u_memory.requests_seen != 0 || u_memory.write_bursts != 0 || u_memory.read_bursts != 0) begin
      fail("power_up: AXI traffic in bypass mode");
    end
    check_flags("bypass", 8'h00, ALL_FLAGS & ~flag(FLAG_SIZE_ERROR));

    // A configuration enables overdrive
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(256, 3, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(1310 + f, 256, 3);
      if (f == 0) stimulus.add_status_clear();
      blank(1500.0);
    end
    wait_output(5000.0);
    if (u_memory.write_bursts == 0) fail("power_up: overdrive issued no writes");
    if (!last_frame().hist2) fail("power_up: overdrive did not use history");
    check_flags("power_up end", 8'h00, ALL_FLAGS);
  endtask

  task automatic test_malformed_video();
    int width;

    width = 64;
    power_up(20.0);
    stray_line(8'h00, "after power-up");
    stimulus.add_status_clear();
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(width, 3, BASE_A, 1'b1, 3'b111, 24'hFFFFFF);
    blank(1000.0);

    // Active words with no frame open are dropped
    suppress_sof = 1;
    send_frame(1, STYLE_MIXED, OdStimulus::two_lines(-width, width), OdStimulus::line_cycles_for(width));
    suppress_sof = 0;
    for (int n = 1; n < width / 2; n++) put_word(1'b0, 1'b0, 1'b0, {$urandom, 28'($urandom)});
    blank(1000.0);
    check_flags("after words with no frame open", flag(FLAG_SIZE_ERROR), ALL_FLAGS);
    stimulus.add_status_clear();

    for (int f = 0; f < 2; f++) begin
      send_plain_frame(1400 + f, width, 3);
      blank(1500.0);
    end
    check_flags("clean frames", 8'h00, ALL_FLAGS);

    // Long line, then a frame that may use only the older prior frame
    send_frame(1402, STYLE_MIXED, OdStimulus::three_lines(width, width + 24, width), OdStimulus::line_cycles_for(width) + 16);
    blank(1500.0);
    check_flags("after a long line", flag(FLAG_SIZE_ERROR), ALL_FLAGS);
    send_plain_frame(1403, width, 3);
    blank(1500.0);

    // Short lines, one of them ending inside a block
    stimulus.add_status_clear();
    blank(500.0);
    send_frame(1404, STYLE_MIXED, OdStimulus::three_lines(width, width - 16, width), OdStimulus::line_cycles_for(width));
    blank(1500.0);
    check_flags("after a short line", flag(FLAG_SIZE_ERROR), ALL_FLAGS);
    send_frame(1405, STYLE_MIXED, OdStimulus::three_lines(width - 12, width, width), OdStimulus::line_cycles_for(width));
    blank(1500.0);
    send_plain_frame(1406, width, 3);
    blank(1500.0);

    // More lines than the height, after which the next frame has no history
    send_plain_frame(1407, width, 5);
    blank(1500.0);
    send_plain_frame(1408, width, 3);
    blank(1500.0);
    if (last_frame().hist1 || last_frame().hist2) fail("model: history kept after a frame with extra lines");

    // Resets inside the extra lines, after which the next frame starts clean
    for (int kind = PIX_IN; kind <= MEM; kind++) begin
      fork
        send_plain_frame(1420 + kind, width, 5);
        begin
          #(OdStimulus::line_cycles_for(width) * 3.5 * pix_in_period_ns);
          pulse_reset(kind, 8, -1, 0.0);
        end
      join
      wait_memory_idle(3000.0);
      blank(1500.0);
      send_plain_frame(1430 + kind, width, 3);
      blank(1500.0);
    end

    // vin_sof before the last line has ended, at a line end, inside a line and past the width
    send_plain_frame(1409, width, 2);
    put_idle(40, 1'b0);
    send_frame(1410, STYLE_MIXED, OdStimulus::two_lines(width, -24), OdStimulus::line_cycles_for(width));
    put_idle(40, 1'b0);
    send_frame(1418, STYLE_MIXED, OdStimulus::two_lines(width, -(width + 12)), OdStimulus::line_cycles_for(width));
    put_idle(40, 1'b0);
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(1411 + f, width, 3);
      blank(1500.0);
    end

    // Extra lines again, now followed by clean frames up to full history
    send_plain_frame(1414, width, 4);
    blank(1500.0);
    for (int f = 0; f < 3; f++) begin
      send_plain_frame(1415 + f, width, 3);
      blank(1500.0);
      if (f == 1 && (!last_frame().hist1 || last_frame().hist2)) begin
        fail("model: a frame with extra lines kept as N-2");
      end
    end
    wait_output(5000.0);
    if (!last_frame().hist1 || !last_frame().hist2) fail("malformed_video: history did not return");
    check_flags("malformed_video end", flag(FLAG_SIZE_ERROR), ALL_FLAGS);

    // Short fabric latencies let the blanks below be short
    u_memory.latency_min_ns = 50.0;
    u_memory.latency_max_ns = 150.0;
    stray_lines_after_frames();
    quick_frame_history(64, '{0, 5, 10});
    quick_frame_history(480, '{3});
  endtask

  // ==========================================================================
  // Active words after a vertical blank
  // ==========================================================================

  localparam int STRAY_WIDTH = 16;

  // A STATUS_CLEAR packet, 20 idle cycles and one line of active words with
  // no vin_sof. The words must be dropped with a size error, and nothing may
  // reach the output.
  task automatic stray_line(logic [7:0] clear_mask, string where);
    int words_before;

    wait_output(5000.0);
    words_before = model.output_words;
    stimulus.add_status_clear_mask(clear_mask);
    put_config_words();
    put_idle(20, 1'b1);
    check_flags($sformatf("%s, before the line with no frame open", where), 8'h00, ALL_FLAGS);
    suppress_sof = 1;
    send_frame(1450 + model.frame_count, STYLE_MIXED, OdStimulus::lines_of(1, STRAY_WIDTH), 0);
    suppress_sof = 0;
    put_idle(300, 1'b1);
    if (model.output_words != words_before) begin
      fail($sformatf("%s: %0d words at vout_* from a line with no frame open", where,
                     model.output_words - words_before));
    end
    check_flags($sformatf("%s, after the line with no frame open", where), flag(FLAG_SIZE_ERROR), ALL_FLAGS);
  endtask

  // After a complete frame, and after one that the clear's first word ends a
  // line short. The clear of every flag there drops the short frame's own
  // size error, so the line's error is seen alone.
  task automatic stray_lines_after_frames();
    stimulus.add_frame_size(STRAY_WIDTH, 2);
    stimulus.add_status_clear();
    blank(300.0);
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(1440 + f, STRAY_WIDTH, 2);
      if (f == 0) blank(600.0);
    end
    stray_line(8'h00, "after a complete frame");

    stimulus.add_status_clear();
    blank(300.0);
    send_plain_frame(1442, STRAY_WIDTH, 2);
    blank(600.0);
    send_plain_frame(1443, STRAY_WIDTH, 1);
    stray_line(ALL_FLAGS, "after a frame that a configuration word ended");

    stimulus.add_status_clear();
    blank(300.0);
    send_plain_frame(1444, STRAY_WIDTH, 2);
    blank(300.0);
    check_flags("after the lines with no frame open", 8'h00, ALL_FLAGS);
  endtask

  // ==========================================================================
  // Frame start right behind the previous frame
  // ==========================================================================

  // Frame 3 has a line beyond the height, so frame 4 runs without history
  // although the blank ahead of it prefetched frames 3 and 2. Frame 5 starts
  // gaps[n] pix_in_clk cycles after frame 4's last word. It may use frame 4
  // as N-1 once that frame's slot is valid, and never frame 3, which had a
  // size error, as N-2.
  task automatic quick_frame_history(int width, int_queue_t gaps);
    int seed;

    stimulus.add_frame_size(width, 2);
    blank(300.0);
    for (int f = 0; f < 2; f++) begin
      send_plain_frame(1460 + model.frame_count, width, 2);
      blank(600.0);
    end
    foreach (gaps[n]) begin
      send_plain_frame(1460 + model.frame_count, width, 3);
      blank(600.0);

      // No horizontal blank after the last line
      seed = 1460 + model.frame_count;
      for (int y = 0; y < 2; y++) begin
        for (int w = 0; w < width / 2; w++) begin
          put_word(1'b0, y == 0 && w == 0, w == width / 2 - 1, OdStimulus::word_value(STYLE_MIXED, seed, w, y));
        end
        if (y == 0) put_idle(OdStimulus::line_cycles_for(width) - width / 2, 1'b0);
      end
      put_idle(gaps[n], 1'b1);
      model.next_marks = MARK_HIST1_OPTIONAL;
      send_plain_frame(1460 + model.frame_count, width, 2);
      blank(600.0);
    end
  endtask

  // Weights 255 and 254 on 0-to-1023 flickers, full steps and both clamps.
  // Besides the model, each output from the third frame on is checked against
  // the blend worked out here from the picture and the table's rule.
  localparam int BLEND_WIDTH  = 128;
  localparam int BLEND_LINES  = 2;
  localparam int BLEND_FRAMES = 6;

  task automatic test_blend_full();
    logic [23:0] blend [BLEND_FRAMES];
    int          frame_pixels;
    int          x;
    int          y;
    int          raw;
    int          prior1;
    int          prior2;
    int          total;
    int          value;
    int          weight;
    int          expected;
    int          seen;
    int          kind;
    int          hits [3][2][3];
    pixel_t      pixel;

    blend = '{24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFEFEFE, 24'hFEFFFE, 24'hFFFEFF};
    frame_pixels = BLEND_WIDTH * BLEND_LINES;
    foreach (hits[c, w, k]) hits[c][w][k] = 0;

    power_up(20.0);
    stimulus.swing_table();
    stimulus.add_full_lut();
    stimulus.add_registers(BLEND_WIDTH, BLEND_LINES, BASE_A, 1'b1, 3'b111, blend[0]);
    blank(1000.0);
    capture_output = 1;
    for (int f = 0; f < BLEND_FRAMES; f++) begin
      send_frame(f, STYLE_SWING, OdStimulus::lines_of(BLEND_LINES, BLEND_WIDTH),
                 OdStimulus::line_cycles_for(BLEND_WIDTH));
      if (f + 1 < BLEND_FRAMES) stimulus.add_mode(1'b1, 3'b111, blend[f + 1]);
      blank(1500.0);
    end
    wait_output(5000.0);
    capture_output = 0;
    if (output_pixels.size() != BLEND_FRAMES * frame_pixels) begin
      fail($sformatf("blend_full: %0d pixels captured, expected %0d", output_pixels.size(),
                     BLEND_FRAMES * frame_pixels));
    end

    for (int f = 2; f < BLEND_FRAMES; f++) begin
      if (!model.frames[f].hist1 || !model.frames[f].hist2) begin
        fail($sformatf("blend_full: frame %0d did not use both prior frames", f));
      end
      for (int p = 0; p < frame_pixels; p++) begin
        x     = p % BLEND_WIDTH;
        y     = p / BLEND_WIDTH;
        pixel = output_pixels[f * frame_pixels + p];
        for (int c = 0; c < 3; c++) begin
          raw    = OdStimulus::channel_value(STYLE_SWING, f, x, y, c);
          prior1 = OdStimulus::channel_value(STYLE_SWING, f - 1, x, y, c);
          prior2 = OdStimulus::channel_value(STYLE_SWING, f - 2, x, y, c);
          total  = raw + OdStimulus::swing_offset(OdStimulus::class_of_index(prior2 >> 7),
                                                  OdStimulus::class_of_index(prior1 >> 7),
                                                  OdStimulus::class_of_index(raw >> 7));
          value  = OdStimulus::clamp10(total);
          kind   = -1;
          if (value - raw >= 511 || value - raw <= -512) kind = 0;
          if (total < 0 && raw > 0) kind = 1;
          if (total > 1023 && raw < 1023) kind = 2;
          weight = int'(blend[f][8 * c +: 8]);
          if (weight == 255) begin
            expected = value;
          end else begin
            expected = raw + (((value - raw) * weight + 128) >>> 8);
          end
          seen = channel_of(pixel, c);
          if (seen != expected) begin
            fail($sformatf("blend_full: frame %0d x %0d y %0d channel %0d, weight %0d: seen %0d, expected %0d (raw %0d, N-1 %0d, N-2 %0d, table value %0d)",
                           f, x, y, c, weight, seen, expected, raw, prior1, prior2, value));
            return;
          end
          if (kind >= 0) hits[c][weight & 1][kind]++;
        end
      end
    end

    // Every channel met each case at both weights
    foreach (hits[c, w, k]) begin
      if (hits[c][w][k] == 0) begin
        fail($sformatf("blend_full: channel %0d at weight %0d never met case %0d (0 full swing, 1 clamp at 0, 2 clamp at 1023)",
                       c, 254 + w, k));
      end
    end
    check_flags("blend_full end", 8'h00, ALL_FLAGS);
  endtask

  // ==========================================================================
  // STATUS_CLEAR
  // ==========================================================================

  localparam int CLEAR_WIDTH = 256;
  localparam int CLEAR_LINES = 4;

  // Flag changes in order while traced, and clear trials. A trial sets
  // stat_cfg_error with a bad header and then clears it together with the
  // flag under trial. The flag under trial is high in the cycle after the
  // clear exactly when its event came in the clear's own cycle.
  bit          flag_trace_on = 1'b0;
  logic [7:0]  flag_trace[$];
  logic [7:0]  flags_last    = '0;
  int          trial_flag    = -1;
  int          trials_seen   = 0;
  int          trials_held   = 0;

  always @(negedge core_clk) begin
    logic [7:0] flags_now;

    flags_now = sticky_flags();
    if (dut_core_rst_n && !$isunknown(flags_now)) begin
      if (flag_trace_on && flags_now != flags_last) flag_trace.push_back(flags_now);
      if (trial_flag >= 0 && flags_last[FLAG_CFG_ERROR] && !flags_now[FLAG_CFG_ERROR]) begin
        trials_seen++;
        if (flags_now[trial_flag]) trials_held++;
      end
    end
    flags_last = flags_now;
  end

  function automatic string flag_list(logic [7:0] flags[$]);
    string text;

    text = "";
    foreach (flags[n]) text = {text, $sformatf(" %08b", flags[n])};
    return (text == "") ? " none" : text;
  endfunction

  task automatic send_clear_frame();
    send_plain_frame(1700 + model.frame_count, CLEAR_WIDTH, CLEAR_LINES);
  endtask

  // A frame with no horizontal blank leaves a backlog of words in the input
  // FIFO, so the configuration words behind it reach the decoder one a cycle.
  task automatic send_backlog_frame();
    send_frame_ahead(1700 + model.frame_count, STYLE_MIXED, OdStimulus::lines_of(CLEAR_LINES, CLEAR_WIDTH), 0);
  endtask

  task automatic check_model_flags(string where);
    check_flags(where, model.config_state.flags, ALL_FLAGS);
  endtask

  task automatic clear_and_check(logic [7:0] mask, string where);
    stimulus.add_status_clear_mask(mask);
    blank(300.0);
    check_model_flags($sformatf("%s, mask %08b", where, mask));
  endtask

  // Every sticky flag from its own event
  task automatic raise_every_flag();
    int_queue_t lengths;

    // Two clean frames give the history that late reads need. The blank
    // after them reads it all, and the reads are held past the next frame's
    // start. A bad header in that blank sets the configuration error.
    allow_underrun = 1;
    send_clear_frame();
    blank(1500.0);
    send_clear_frame();
    u_memory.r_hold_until = $realtime + 2000.0;

    stimulus.config_words.push_back(32'h3300_0001);
    blank(1500.0);
    model.next_marks = MARK_LATE;
    send_clear_frame();
    blank(1500.0);

    // Write error on a frame's first burst
    fork
      send_clear_frame();
      begin
        @(u_memory.aw_presented);
        u_memory.write_error_armed = 1;
      end
    join
    blank(1500.0);

    // AW held through a frame, so the write FIFO runs out of room
    model.next_marks = MARK_WR_OVERFLOW;
    fork
      send_clear_frame();
      begin
        @(u_memory.aw_presented);
        u_memory.aw_hold_until = $realtime + 3000.0;
      end
    join
    blank(3000.0);

    // A line of 6144 pixels with no horizontal blank: the width is exceeded and the input FIFO overflows
    lengths = OdStimulus::lines_of(CLEAR_LINES, CLEAR_WIDTH);
    lengths[0] = 6144;
    model.next_marks = MARK_UNCHECKED | MARK_VIN_OVERFLOW;
    send_frame_ahead(1700 + model.frame_count, STYLE_MIXED, lengths, 0);
    blank(1500.0);

    // Input gap inside a released line
    gap_line   = CLEAR_LINES - 1;
    gap_word   = CLEAR_WIDTH / 2 - 4;
    gap_cycles = 200;
    send_clear_frame();
    gap_line = -1;
    blank(1500.0);

    // Output clock stopped while a frame passes
    model.next_marks = MARK_LOOSE;
    fork
      send_clear_frame();
      begin
        #(300.0);
        pix_out_running = 0;
        #(1500.0);
        pix_out_running = 1;
      end
    join
    blank(1500.0);
    wait_output(5000.0);
    wait_memory_idle(5000.0);
    allow_underrun = 0;

    model.config_state.note_events(ALL_FLAGS & ~flag(FLAG_CFG_ERROR));
    check_flags("every flag raised", ALL_FLAGS, ALL_FLAGS);
    check_model_flags("every flag raised, model");
  endtask

  // Two packets back to back, the first clearing mask_first: the flags must
  // change first by that mask alone, so the later packet's payload words
  // never act for it
  task automatic check_clear_trace(logic [7:0] start_flags, logic [7:0] mask_first, logic [7:0] mask_second,
                                   string where);
    logic [7:0] expected[$];

    if ((start_flags & ~mask_first) != start_flags) expected.push_back(start_flags & ~mask_first);
    if ((start_flags & ~mask_first & ~mask_second) != (start_flags & ~mask_first)) begin
      expected.push_back(start_flags & ~mask_first & ~mask_second);
    end
    if (flag_trace != expected) begin
      fail($sformatf("%s: status flags went through%s, expected%s from %08b", where, flag_list(flag_trace),
                     flag_list(expected), start_flags));
    end
    check_model_flags(where);
  endtask

  // Masks with bits in each other's complement, so either acting for the other shows
  task automatic two_masks(output logic [7:0] first, output logic [7:0] second);
    do begin
      first  = 8'($urandom);
      second = 8'($urandom);
    end while ((first & ~second) == 0 || (second & ~first) == 0);
  endtask

  task automatic back_to_back(bit backlog);
    logic [7:0]  start_flags;
    logic [7:0]  mask_first;
    logic [7:0]  mask_second;
    int          channel;
    int          i;
    int          j;
    string       rate;

    rate = backlog ? "one word a core cycle" : "one word a pix_in cycle";

    // (a) STATUS_CLEAR twice
    raise_every_flag();
    two_masks(mask_first, mask_second);
    start_flags = sticky_flags();
    stimulus.add_status_clear_mask(mask_first);
    stimulus.add_status_clear_mask(mask_second);
    if (backlog) send_backlog_frame();
    flag_trace.delete();
    flag_trace_on = 1;
    blank(1500.0);
    flag_trace_on = 0;
    check_clear_trace(start_flags, mask_first, mask_second, {"two STATUS_CLEAR packets at ", rate});

    // (b) STATUS_CLEAR, then a LUT packet whose word 5 holds the complement
    // of its mask in [7:0]
    raise_every_flag();
    start_flags = sticky_flags();
    do mask_first = 8'($urandom); while (mask_first == 8'h00 || mask_first == ALL_FLAGS);
    channel = $urandom % 3;
    i       = $urandom % 9;
    j       = $urandom % 9;
    stimulus.table_point[channel][i][j][5] = int'(~mask_first);
    stimulus.add_status_clear_mask(mask_first);
    stimulus.add_words(stimulus.lut_row(channel, i, j, 0, 8));
    if (backlog) send_backlog_frame();
    flag_trace.delete();
    flag_trace_on = 1;
    blank(1500.0);
    flag_trace_on = 0;
    check_clear_trace(start_flags, mask_first, 8'h00, {"STATUS_CLEAR then a LUT packet at ", rate});

    // The LUT packet landed: the model checks the next frame with the new point
    send_clear_frame();
    blank(1500.0);
    wait_output(5000.0);
  endtask

  // Clear trials for one flag. Extra bad headers between them vary the
  // parity of the clear cycles against events that come every other cycle.
  task automatic queue_trials(int flag_index, int count, int spread);
    for (int n = 0; n < count; n++) begin
      stimulus.config_words.push_back(32'h3300_0001);
      stimulus.add_status_clear_mask(flag(FLAG_CFG_ERROR) | flag(flag_index));
      repeat ($urandom % (spread + 1)) stimulus.config_words.push_back(32'h3300_0001);
    end
  endtask

  task automatic start_trials(int flag_index);
    trial_flag  = flag_index;
    trials_seen = 0;
    trials_held = 0;
  endtask

  // Every clear must have acted, and one at least in the cycle of an event
  task automatic end_trials(int count, string where);
    if (trials_seen != count) fail($sformatf("%s: %0d of %0d clears seen", where, trials_seen, count));
    if (trials_held == 0) begin
      fail($sformatf("%s: flag %0d never high in the cycle after a clear, so no event in a clear's cycle set it",
                     where, trial_flag));
    end
    $display("%s: %0d of %0d clears met an event of flag %0d in their cycle", where, trials_held, trials_seen,
             trial_flag);
    trial_flag = -1;
  endtask

  // Events in the cycle of a clear
  task automatic clear_with_events();
    localparam int TRIALS = 80;

    // Read errors through a blank, so every prefetch beat is an AXI error
    stimulus.add_status_clear();
    for (int f = 0; f < 2; f++) begin
      send_clear_frame();
      blank(1500.0);
    end
    send_clear_frame();
    u_memory.read_error_all  = 1;
    u_memory.read_error_slot = -1;
    start_trials(FLAG_AXI_ERROR);
    queue_trials(FLAG_AXI_ERROR, TRIALS, 3);
    blank(2000.0);
    u_memory.read_error_all = 0;
    end_trials(TRIALS, "read errors in a blank");

    // Output clock stopped, so every pixel word to the output FIFO is lost.
    // The trials follow a backlog, so they reach the decoder while the frame's
    // last pixels are still on their way to the output.
    pix_out_running = 0;
    start_trials(FLAG_VOUT_OVERFLOW);
    for (int f = 0; f < 3; f++) begin
      model.next_marks = MARK_LOOSE;
      queue_trials(FLAG_VOUT_OVERFLOW, 8, 1);
      send_backlog_frame();
      blank(1500.0);
    end
    pix_out_running = 1;
    wait_output(5000.0);
    end_trials(3 * 8, "output FIFO overflow");

    // Output at 1.1 GHz, so a released line of 1024 pixels empties the output FIFO again and again
    allow_underrun    = 1;
    pix_out_period_ns = 0.9;
    stimulus.add_frame_size(1024, 2);
    blank(1000.0);
    start_trials(FLAG_VOUT_UNDERRUN);
    for (int f = 0; f < 3; f++) begin
      queue_trials(FLAG_VOUT_UNDERRUN, 8, 1);
      send_frame_ahead(1700 + model.frame_count, STYLE_MIXED, OdStimulus::lines_of(2, 1024), 0);
      blank(1500.0);
    end
    wait_output(5000.0);
    end_trials(3 * 8, "output FIFO underrun");
    pix_out_period_ns = PIX_OUT_PERIOD_NS;
    allow_underrun    = 0;
    stimulus.add_frame_size(CLEAR_WIDTH, CLEAR_LINES);
    stimulus.add_status_clear();
    blank(1000.0);
    check_flags("after the clears with events", 8'h00, ALL_FLAGS);
    check_model_flags("after the clears with events, model");
  endtask

  task automatic test_status_clear();
    logic [7:0]  mask;
    logic [7:0]  remaining;
    int          order[8];
    word_queue_t words;
    word_queue_t values;

    power_up(20.0);
    stimulus.random_table();
    stimulus.add_full_lut();
    stimulus.add_registers(CLEAR_WIDTH, CLEAR_LINES, BASE_A, 1'b1, 3'b111, 24'h80C0FF);
    blank(1000.0);
    check_flags("clean start", 8'h00, ALL_FLAGS);

    // Every flag set, then a clear of none and one of each flag alone
    raise_every_flag();
    clear_and_check(8'h00, "STATUS_CLEAR of no flag");
    foreach (order[n]) order[n] = n;
    order.shuffle();
    foreach (order[n]) clear_and_check(flag(order[n]), $sformatf("STATUS_CLEAR of flag %0d alone", order[n]));

    // Dropped packets clear nothing
    raise_every_flag();
    values.push_back({24'($urandom), ALL_FLAGS});
    words = register_packet(REG_STATUS_CLEAR, values);
    words[2] = words[2] ^ 32'h0001_0000;
    stimulus.add_words(words);
    values.delete();
    values.push_back(frame_size_value(CLEAR_WIDTH + 4, CLEAR_LINES));
    values.push_back(32'h0000_0001);
    values.push_back(32'h0000_0007);
    values.push_back(32'h0080_C0FF);
    values.push_back(BASE_A);
    values.push_back({24'($urandom), ALL_FLAGS});
    stimulus.add_words(register_packet(REG_FRAME_SIZE, values));
    blank(500.0);
    check_model_flags("STATUS_CLEAR in packets dropped for a checksum and a width");

    // Several flags at a time, then with other registers in one packet
    do mask = 8'($urandom); while ($countones(mask) < 2 || $countones(mask) > 6);
    clear_and_check(mask, "STATUS_CLEAR of several flags");
    remaining = ~mask;
    do mask = 8'($urandom) & remaining; while ($countones(mask) < 1 || mask == remaining);
    values.delete();
    values.push_back({8'($urandom), 24'h40FF20});
    values.push_back(BASE_A);
    values.push_back({24'($urandom), mask});
    stimulus.add_words(register_packet(REG_BLEND, values));
    blank(300.0);
    check_model_flags($sformatf("STATUS_CLEAR after BLEND and BASE in one packet, mask %08b", mask));
    send_clear_frame();
    blank(1500.0);
    wait_output(5000.0);
    if (last_frame().blend != 24'h40FF20) fail("status_clear: BLEND written with STATUS_CLEAR not applied");
    if (!last_frame().hist1) fail("status_clear: history lost after BASE was rewritten unchanged");

    values.delete();
    values.push_back(frame_size_value(CLEAR_WIDTH, CLEAR_LINES));
    values.push_back(32'h0000_0001);
    values.push_back(32'h0000_0005);
    values.push_back(32'h00FF_FFFF);
    values.push_back(BASE_A);
    values.push_back({24'($urandom), ALL_FLAGS});
    stimulus.add_words(register_packet(REG_FRAME_SIZE, values));
    blank(300.0);
    check_flags("STATUS_CLEAR of every flag after the other five registers", 8'h00, ALL_FLAGS);
    check_model_flags("STATUS_CLEAR of every flag after the other five registers, model");
    send_clear_frame();
    blank(1500.0);
    wait_output(5000.0);
    if (last_frame().enable != 3'b101) fail("status_clear: CHANNEL_ENABLE written with STATUS_CLEAR not applied");

    // A second packet right behind the clearing one
    back_to_back(1'b0);
    back_to_back(1'b1);

    clear_with_events();

    // Core reset clears every flag
    raise_every_flag();
    pulse_reset(CORE, 12, -1, 0.0);
    wait_memory_idle(3000.0);
    put_idle(300, 1'b1);
    check_flags("after a core reset", 8'h00, ALL_FLAGS);
    check_model_flags("after a core reset, model");
  endtask

  // ==========================================================================
  // Chained tests
  // ==========================================================================

  function automatic real watchdog_of(string name);
    case (name)
      "workload":     return 200000.0;
      "axi_errors":   return 300000.0;
      "axi_stall":    return 200000.0;
      "fifo_limits":  return 200000.0;
      "reset_min":    return 300000.0;
      "status_clear": return 500000.0;
      default:        return 150000.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "still":           test_still();
      "out_rate":        test_out_rate();
      "reset_axi":       test_reset_axi();
      "reset_min":       test_reset_min();
      "axi_stall":       test_axi_stall();
      "config_errors":   test_config_errors();
      "axi_errors":      test_axi_errors();
      "fifo_limits":     test_fifo_limits();
      "power_up":        test_power_up();
      "malformed_video": test_malformed_video();
      "settings_change": test_settings_change();
      "blend_full":      test_blend_full();
      "status_clear":    test_status_clear();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic close_test();
    wait_output(5000.0);
    wait_memory_idle(5000.0);
    if (model.output_words == 0) fail("no output at all");
    $display("run %s: %0d frames, %0d output words, %0d write and %0d read bursts", test_name,
             model.frames.size(), model.output_words, u_memory.write_bursts, u_memory.read_bursts);
  endtask

  // The DUT is held in reset while the bench state goes back to its values at
  // time zero, so no monitor can call the model while it is replaced. The next
  // test's power_up releases the resets.
  task automatic restart_bench();
    core_rst_n    = 1'b0;
    pix_in_rst_n  = 1'b0;
    pix_out_rst_n = 1'b0;
    mem_rst_n     = 1'b0;

    // Clocks
    core_running      = 1;
    pix_in_running    = 1;
    pix_out_running   = 1;
    mem_running       = 1;
    pix_out_period_ns = PIX_OUT_PERIOD_NS;
    pix_in_period_ns  = PIX_IN_PERIOD_NS;
    fork
      hold_reset(CORE, 8);
      hold_reset(PIX_IN, 8);
      hold_reset(PIX_OUT, 8);
      hold_reset(MEM, 8);
    join

    // Video source
    vin_valid  <= 1'b0;
    vin_data   <= '0;
    vin_sof    <= 1'b0;
    vin_eol    <= 1'b0;
    vin_vblank <= 1'b1;

    // Model and stimulus
    model          = new();
    stimulus       = new();
    u_memory.model = model;

    // Run state
    drop_words     = 1'b0;
    allow_underrun = 1'b0;
    measuring      = 1'b0;
    stall_cycles   = 0;
    underrun_gaps  = 0;
    bubble_word    = -1;
    gap_line       = -1;
    gap_word       = 0;
    gap_cycles     = 0;
    config_gap     = 0;
    suppress_sof   = 1'b0;
    capture_output = 1'b0;
    output_pixels.delete();
    watched_base   = 32'h0;
    watched_reads  = 0;
    flag_trace_on  = 1'b0;
    flag_trace.delete();
    trial_flag     = -1;
    trials_seen    = 0;
    trials_held    = 0;

    // Monitors
    core_run_edges       = 0;
    out_run_edges        = 0;
    out_reset_edges      = 0;
    core_reset_out_edges = 0;
    sink_line_open       = 1'b0;
    sof_frame            = null;
    owner_line           = 0;

    // Memory settings
    u_memory.aw_stall_percent  = 20;
    u_memory.w_stall_percent   = 20;
    u_memory.ar_stall_percent  = 20;
    u_memory.r_stall_percent   = 20;
    u_memory.latency_min_ns    = 100.0;
    u_memory.latency_max_ns    = 300.0;
    u_memory.aw_hold_until     = 0.0;
    u_memory.w_hold_until      = 0.0;
    u_memory.ar_hold_until     = 0.0;
    u_memory.r_hold_until      = 0.0;
    u_memory.write_error_armed = 1'b0;
    u_memory.read_error_armed  = 1'b0;
    u_memory.read_error_all    = 1'b0;
    u_memory.read_error_slot   = -1;

    // Memory traffic and contents
    u_memory.write_bursts        = 0;
    u_memory.read_bursts         = 0;
    u_memory.write_beats         = 0;
    u_memory.read_beats          = 0;
    u_memory.write_beat_in_burst = 0;
    u_memory.read_beat_in_burst  = 0;
    u_memory.write_burst_length  = 0;
    u_memory.read_burst_length   = 0;
    u_memory.requests_seen       = 0;
    u_memory.aw_wait_longest     = 0.0;
    u_memory.w_wait_longest      = 0.0;
    u_memory.storage.delete();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string period_text;
    string next_test;
    real   watchdog_ns;

    model          = new();
    stimulus       = new();
    u_memory.model = model;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    next_test = "";
    void'($value$plusargs("then=%s", next_test));
    if ($value$plusargs("period_ns=%s", period_text)) core_period_ns = period_text.atoreal();
    u_memory.verbose = $test$plusargs("verbose");

    watchdog_ns = watchdog_of(test_name);
    if (next_test != "") watchdog_ns += watchdog_of(next_test);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    run_test(test_name);
    close_test();

    // A second test from +then= runs on a restarted bench
    if (next_test != "") begin
      restart_bench();
      test_name = next_test;
      run_test(test_name);
      close_test();
    end

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
