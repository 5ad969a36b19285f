// ============================================================================
// stream_region.sv  Stream engine region with AXI clock crossing
// ============================================================================

module stream_region (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         scan_mode,
  input  logic         core_rst_n,
  input  logic         core_rst_async_n,
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         mem_rst_async_n,

  // Coded blocks from the codec region
  input  logic         enc_valid,
  input  logic [95:0]  enc_block,
  input  logic         enc_sof,
  input  logic         enc_line_end,
  input  logic         enc_frame_end,
  input  logic         enc_write,
  input  logic         enc_history,
  input  logic         enc_frame_ok,
  input  logic         enc_abort,

  // Frame settings
  input  logic [31:0]  cfg_base,
  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,

  // Reset notice from the input region
  input  logic         drop_toggle,

  // Frame start and close, input region
  input  logic         start_toggle,
  output logic         close_toggle,

  // History blocks
  input  logic         hreq_1,
  input  logic         hreq_2,
  output logic         hist_ok_1,
  output logic         hist_ok_2,
  output logic         hblk_valid_1,
  output logic [95:0]  hblk_1,
  output logic         hmiss_1,
  output logic         hblk_valid_2,
  output logic [95:0]  hblk_2,
  output logic         hmiss_2,

  // AXI4 manager
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Status and clock control
  output logic         axi_error,
  output logic         wr_overflow,
  output logic         rd_late,
  output logic         axi_running,
  output logic         busy,
  output logic         wake
);

  // Restart handshake
  logic         core_ready;
  logic         core_run;
  logic         core_hold;
  logic         core_clear;
  logic         stopped;
  logic         mem_ready;
  logic         mem_run;
  logic         mem_clear;

  // Reset notice
  logic         drop_arrived;
  logic         drop_taken;
  logic         history_drop;

  // Frame start and close
  logic         frame_started;

  // Write path
  logic         fifo_write;
  logic [127:0] fifo_write_data;
  logic         fifo_commit;
  logic         fifo_discard;
  logic [6:0]   fifo_space;
  logic         aw_push;
  logic [27:0]  aw_push_command;
  logic         aw_ready;
  logic         aw_valid;
  logic [27:0]  aw_command;
  logic         aw_pop;
  logic [6:0]   w_count;
  logic         w_read;
  logic [127:0] w_data;

  // Read path
  logic         ar_push;
  logic [27:0]  ar_push_command;
  logic         ar_ready;
  logic         ar_valid;
  logic [27:0]  ar_command;
  logic         ar_pop;
  logic         r_write;
  logic [127:0] r_data;
  logic         r_error;
  logic [6:0]   fifo_count;
  logic         fifo_read;
  logic [127:0] fifo_read_data;
  logic         fifo_flag;
  logic [6:0]   unused_space;

  // Responses
  logic [7:0]   b_count_gray;
  logic [1:0]   b_error_gray;
  logic [7:0]   b_count;
  logic [1:0]   b_error;
  logic         b_changed;

  // Writer to reader
  logic         invalidate;
  logic [1:0]   invalidate_slot;
  logic [2:0]   slot_valid;
  logic [1:0]   newest_slot;
  logic         history_ready;
  logic         frame_done;
  logic         frame_quiet;
  logic [18:0]  history_field;
  logic [8:0]   history_blocks;
  logic [8:0]   history_beats;
  logic [11:0]  history_height;
  logic         overflow_toggle;
  logic         late_toggle;
  logic         error_toggle;
  logic         writer_busy;
  logic         reader_busy;
  logic [1:0]   hist_ok;
  logic [1:0]   hblk_valid;
  logic [1:0]   hmiss;
  logic [95:0]  hblk [2];

  // ==========================================================================
  // Core side restart
  // ==========================================================================

  // The gated pointers are cleared on the first regional clock after the
  // handshake drops. The flag is held low until then, even if the region
  // sleeps, so the memory side never sees a stale pointer.
  assign core_hold  = !core_run && !stopped;
  assign core_clear = !core_run;

  fifo_restart u_core_restart (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .peer_rst_n (mem_rst_async_n),
    .hold       (core_hold),
    .peer_ready (mem_ready),
    .ready_out  (core_ready),
    .run        (core_run),
    .clear      ()
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stopped <= 1'b1;
    end else begin
      stopped <= !core_run;
    end
  end

  // ==========================================================================
  // Reset notice
  // ==========================================================================

  // The toggle comes from another region and is registered on arrival. A
  // notice stays pending until the region's clock takes it, and the
  // pending notice wakes the region.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_arrived <= 1'b0;
    end else begin
      drop_arrived <= drop_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_taken <= 1'b0;
    end else begin
      drop_taken <= drop_arrived;
    end
  end

  assign history_drop = drop_arrived ^ drop_taken;

  // ==========================================================================
  // Frame start and close
  // ==========================================================================

  // The input region takes a frame start only after this region has closed
  // the previous frame. The start toggle is used unregistered, so that a
  // frame counts as started from its px_sof and no epoch starts inside it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      close_toggle <= 1'b0;
    end else if (frame_done) begin
      close_toggle <= !close_toggle;
    end
  end

  assign frame_started = start_toggle ^ close_toggle;

  // ==========================================================================
  // Units
  // ==========================================================================

  stream_writer u_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (core_run),
    .enc_valid       (enc_valid),
    .enc_block       (enc_block),
    .enc_sof         (enc_sof),
    .enc_line_end    (enc_line_end),
    .enc_frame_end   (enc_frame_end),
    .enc_write       (enc_write),
    .enc_history     (enc_history),
    .enc_frame_ok    (enc_frame_ok),
    .enc_abort       (enc_abort),
    .cfg_base        (cfg_base),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_write_data),
    .fifo_commit     (fifo_commit),
    .fifo_discard    (fifo_discard),
    .fifo_space      (fifo_space),
    .aw_push         (aw_push),
    .aw_command      (aw_push_command),
    .aw_ready        (aw_ready),
    .b_count         (b_count),
    .b_error         (b_error),
    .b_changed       (b_changed),
    .history_drop    (history_drop),
    .invalidate      (invalidate),
    .invalidate_slot (invalidate_slot),
    .slot_valid      (slot_valid),
    .newest_slot     (newest_slot),
    .history_ready   (history_ready),
    .frame_done      (frame_done),
    .frame_quiet     (frame_quiet),
    .history_field   (history_field),
    .history_blocks  (history_blocks),
    .history_beats   (history_beats),
    .history_height  (history_height),
    .overflow_toggle (overflow_toggle),
    .busy            (writer_busy)
  );

  stream_reader u_reader (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .rst_n           (core_rst_n),
    .run             (core_run),
    .history_ready   (history_ready),
    .frame_done      (frame_done),
    .frame_started   (frame_started),
    .frame_quiet     (frame_quiet),
    .newest_slot     (newest_slot),
    .slot_valid      (slot_valid),
    .history_field   (history_field),
    .history_blocks  (history_blocks),
    .history_beats   (history_beats),
    .history_height  (history_height),
    .history_drop    (history_drop),
    .invalidate      (invalidate),
    .invalidate_slot (invalidate_slot),
    .fifo_count      (fifo_count),
    .fifo_read       (fifo_read),
    .fifo_data       (fifo_read_data),
    .fifo_flag       (fifo_flag),
    .ar_push         (ar_push),
    .ar_command      (ar_push_command),
    .ar_ready        (ar_ready),
    .hreq            ({hreq_2, hreq_1}),
    .hist_ok         (hist_ok),
    .hblk_valid      (hblk_valid),
    .hblk            (hblk),
    .hmiss           (hmiss),
    .late_toggle     (late_toggle),
    .error_toggle    (error_toggle),
    .busy            (reader_busy)
  );

  assign hist_ok_1    = hist_ok[0];
  assign hist_ok_2    = hist_ok[1];
  assign hblk_valid_1 = hblk_valid[0];
  assign hblk_valid_2 = hblk_valid[1];
  assign hblk_1       = hblk[0];
  assign hblk_2       = hblk[1];
  assign hmiss_1      = hmiss[0];
  assign hmiss_2      = hmiss[1];

  axi_manager u_axi (
    .clk           (mem_clk),
    .rst_n         (mem_rst_n),
    .peer_rst_n    (core_rst_async_n),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .core_ready    (core_ready),
    .mem_ready     (mem_ready),
    .run           (mem_run),
    .clear         (mem_clear),
    .aw_valid      (aw_valid),
    .aw_command    (aw_command),
    .aw_pop        (aw_pop),
    .w_count       (w_count),
    .w_read        (w_read),
    .w_data        (w_data),
    .ar_valid      (ar_valid),
    .ar_command    (ar_command),
    .ar_pop        (ar_pop),
    .r_write       (r_write),
    .r_data        (r_data),
    .r_error       (r_error),
    .b_count_gray  (b_count_gray),
    .b_error_gray  (b_error_gray)
  );

  // ==========================================================================
  // Clock crossings
  // ==========================================================================

  beat_fifo u_write_fifo (
    .write_clk      (clk),
    .write_sync_clk (core_clk),
    .write_rst_n    (core_rst_n),
    .write_run      (core_run),
    .write_clear    (core_clear),
    .write_enable   (fifo_write),
    .write_data     (fifo_write_data),
    .write_flag     (1'b0),
    .write_commit   (fifo_commit),
    .write_discard  (fifo_discard),
    .write_space    (fifo_space),
    .read_clk       (mem_clk),
    .read_sync_clk  (mem_clk),
    .read_rst_n     (mem_rst_n),
    .read_run       (mem_run),
    .read_clear     (mem_clear),
    .read_enable    (w_read),
    .read_data      (w_data),
    .read_flag      (),
    .read_count     (w_count),
    .scan_mode      (scan_mode)
  );

  beat_fifo u_read_fifo (
    .write_clk      (mem_clk),
    .write_sync_clk (mem_clk),
    .write_rst_n    (mem_rst_n),
    .write_run      (mem_run),
    .write_clear    (mem_clear),
    .write_enable   (r_write),
    .write_data     (r_data),
    .write_flag     (r_error),
    .write_commit   (r_write),
    .write_discard  (1'b0),
    .write_space    (unused_space),
    .read_clk       (clk),
    .read_sync_clk  (core_clk),
    .read_rst_n     (core_rst_n),
    .read_run       (core_run),
    .read_clear     (core_clear),
    .read_enable    (fifo_read),
    .read_data      (fifo_read_data),
    .read_flag      (fifo_flag),
    .read_count     (fifo_count),
    .scan_mode      (scan_mode)
  );

  // Sixteen AW entries hold 48 beats of three-beat bursts, the narrowest
  // line's, so that a stalled AW channel is never the first limit
  command_fifo #(
    .WIDTH (28),
    .DEPTH (16)
  ) u_aw_fifo (
    .write_clk      (clk),
    .write_sync_clk (core_clk),
    .write_rst_n    (core_rst_n),
    .write_run      (core_run),
    .write_clear    (core_clear),
    .write_enable   (aw_push),
    .write_data     (aw_push_command),
    .write_ready    (aw_ready),
    .read_clk       (mem_clk),
    .read_rst_n     (mem_rst_n),
    .read_run       (mem_run),
    .read_clear     (mem_clear),
    .read_enable    (aw_pop),
    .read_data      (aw_command),
    .read_valid     (aw_valid)
  );

  command_fifo #(
    .WIDTH (28),
    .DEPTH (4)
  ) u_ar_fifo (
    .write_clk      (clk),
    .write_sync_clk (core_clk),
    .write_rst_n    (core_rst_n),
    .write_run      (core_run),
    .write_clear    (core_clear),
    .write_enable   (ar_push),
    .write_data     (ar_push_command),
    .write_ready    (ar_ready),
    .read_clk       (mem_clk),
    .read_rst_n     (mem_rst_n),
    .read_run       (mem_run),
    .read_clear     (mem_clear),
    .read_enable    (ar_pop),
    .read_data      (ar_command),
    .read_valid     (ar_valid)
  );

  pointer_sync #(
    .WIDTH (8)
  ) u_b_count_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .run   (core_run),
    .gray  (b_count_gray),
    .value (b_count)
  );

  pointer_sync #(
    .WIDTH (2)
  ) u_b_error_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .run   (core_run),
    .gray  (b_error_gray),
    .value (b_error)
  );

  // ==========================================================================
  // Events and clock requests
  // ==========================================================================

  logic       overflow_seen;
  logic       late_seen;
  logic       error_seen;
  logic [1:0] b_error_last;

  // Gated toggles become one-cycle pulses on the ungated clock
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
      late_seen     <= 1'b0;
      error_seen    <= 1'b0;
      b_error_last  <= '0;
      wr_overflow   <= 1'b0;
      rd_late       <= 1'b0;
      axi_error     <= 1'b0;
      axi_running   <= 1'b0;
      wake          <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle;
      late_seen     <= late_toggle;
      error_seen    <= error_toggle;
      b_error_last  <= b_error;
      wr_overflow   <= overflow_toggle != overflow_seen;
      rd_late       <= late_toggle != late_seen;
      axi_error     <= (error_toggle != error_seen) || (core_run && (b_error != b_error_last));
      axi_running   <= core_run;
      wake          <= (core_run && (fifo_count != '0)) || b_changed || core_hold || history_drop;
    end
  end

  assign busy = writer_busy || reader_busy;

endmodule
