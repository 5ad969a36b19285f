// ============================================================================
// dholak_od.sv  Dholak-OD overdrive engine top level
// ============================================================================

module dholak_od
  import dholak_pkg::*;
(
  input  logic         core_clk,
  input  logic         pix_in_clk,
  input  logic         pix_out_clk,
  input  logic         mem_clk,
  input  logic         core_rst_n,
  input  logic         pix_in_rst_n,
  input  logic         pix_out_rst_n,
  input  logic         mem_rst_n,

  input  logic         vin_valid,
  input  logic [59:0]  vin_data,
  input  logic         vin_sof,
  input  logic         vin_eol,
  input  logic         vin_vblank,

  output logic         vout_valid,
  output logic [59:0]  vout_data,
  output logic         vout_sof,
  output logic         vout_eol,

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

  output logic         stat_axi_error,
  output logic         stat_vin_overflow,
  output logic         stat_vout_underrun,
  output logic         stat_vout_overflow,
  output logic         stat_cfg_error,
  output logic         stat_wr_overflow,
  output logic         stat_rd_late,
  output logic         stat_size_error,
  output logic         stat_in_stall,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic pix_in_rst_sync_n;
  logic pix_out_rst_sync_n;
  logic mem_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_pix_in_reset (
    .clk       (pix_in_clk),
    .rst_n_in  (pix_in_rst_n),
    .rst_n_out (pix_in_rst_sync_n)
  );

  reset_sync u_pix_out_reset (
    .clk       (pix_out_clk),
    .rst_n_in  (pix_out_rst_n),
    .rst_n_out (pix_out_rst_sync_n)
  );

  reset_sync u_mem_reset (
    .clk       (mem_clk),
    .rst_n_in  (mem_rst_n),
    .rst_n_out (mem_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Regional clocks
  // --------------------------------------------------------------------------

  logic input_clk;
  logic codec_clk;
  logic stream_clk;
  logic lut_clk;
  logic output_clk;

  logic vin_has_data;
  logic input_busy;
  logic codec_busy;
  logic stream_busy;
  logic stream_wake;
  logic lut_busy;
  logic output_ctrl_busy;
  logic vout_busy;

  clock_ctrl u_clock_ctrl (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .vin_has_data (vin_has_data),
    .input_busy   (input_busy),
    .codec_busy   (codec_busy),
    .stream_busy  (stream_busy),
    .stream_wake  (stream_wake),
    .lut_busy     (lut_busy),
    .output_busy  (output_ctrl_busy | vout_busy),
    .input_clk    (input_clk),
    .codec_clk    (codec_clk),
    .stream_clk   (stream_clk),
    .lut_clk      (lut_clk),
    .output_clk   (output_clk)
  );

  // --------------------------------------------------------------------------
  // Input FIFO and input region
  // --------------------------------------------------------------------------

  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_pop;
  logic        vin_running;
  logic        vout_running;
  logic        vout_level_high;
  logic        axi_running;
  logic        drop_toggle;
  logic        start_toggle;
  logic        close_toggle;

  vin_fifo u_vin_fifo (
    .pix_in_clk   (pix_in_clk),
    .pix_in_rst_n (pix_in_rst_sync_n),
    .pix_in_rst_async_n (pix_in_rst_n),
    .vin_valid    (vin_valid),
    .vin_data     (vin_data),
    .vin_sof      (vin_sof),
    .vin_eol      (vin_eol),
    .vin_vblank   (vin_vblank),
    .core_clk     (core_clk),
    .clk          (input_clk),
    .scan_mode    (scan_mode),
    .core_rst_n   (core_rst_sync_n),
    .core_rst_async_n (core_rst_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_pop       (rd_pop),
    .rd_running   (vin_running),
    .has_data     (vin_has_data)
  );

  logic                  px_valid;
  logic [PIXEL_BITS-1:0] px_data;
  logic                  px_sof;
  logic                  px_eol;
  logic                  px_eof;
  logic                  px_block_end;
  logic                  px_block_start;
  logic                  px_pass;
  logic                  px_hist;
  logic                  px_frame_ok;
  logic                  px_abort;

  logic [11:0]           cfg_width;
  logic [11:0]           cfg_height;
  logic                  cfg_overdrive;
  logic [2:0]            cfg_enable;
  logic [23:0]           cfg_blend;
  logic [31:0]           cfg_base;
  logic                  cfg_changed;

  logic                  lut_idle;
  logic                  lw_valid;
  logic [1:0]            lw_channel;
  logic [1:0]            lw_bank;
  logic [7:0]            lw_addr;
  logic [19:0]           lw_data;

  logic                  cfg_error;
  logic                  size_error;
  logic                  vin_overflow;
  logic                  status_clear;
  logic [7:0]            status_clear_mask;
  logic                  in_stall;

  // A LUT write waits until the codec region holds no pixel either
  input_region u_input_region (
    .clk            (input_clk),
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_pop         (rd_pop),
    .vin_running    (vin_running),
    .vout_running   (vout_running),
    .axi_running    (axi_running),
    .drop_toggle    (drop_toggle),
    .start_toggle   (start_toggle),
    .close_toggle   (close_toggle),
    .vout_level_high (vout_level_high),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_eof         (px_eof),
    .px_block_end   (px_block_end),
    .px_block_start (px_block_start),
    .px_pass        (px_pass),
    .px_hist        (px_hist),
    .px_frame_ok    (px_frame_ok),
    .px_abort       (px_abort),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_overdrive  (cfg_overdrive),
    .cfg_enable     (cfg_enable),
    .cfg_blend      (cfg_blend),
    .cfg_base       (cfg_base),
    .cfg_changed    (cfg_changed),
    .lut_idle       (lut_idle & !codec_busy),
    .lw_valid       (lw_valid),
    .lw_channel     (lw_channel),
    .lw_bank        (lw_bank),
    .lw_addr        (lw_addr),
    .lw_data        (lw_data),
    .cfg_error      (cfg_error),
    .size_error     (size_error),
    .vin_overflow   (vin_overflow),
    .status_clear   (status_clear),
    .status_clear_mask (status_clear_mask),
    .in_stall       (in_stall),
    .busy           (input_busy)
  );

  // --------------------------------------------------------------------------
  // Codec region
  // --------------------------------------------------------------------------

  logic                  enc_valid;
  logic [BLOCK_BITS-1:0] enc_block;
  logic                  enc_sof;
  logic                  enc_line_end;
  logic                  enc_frame_end;
  logic                  enc_write;
  logic                  enc_history;
  logic                  enc_frame_ok;
  logic                  enc_abort;

  logic                  hist_ok_1;
  logic                  hist_ok_2;
  logic                  hreq_1;
  logic                  hreq_2;
  logic                  hblk_valid_1;
  logic [BLOCK_BITS-1:0] hblk_1;
  logic                  hmiss_1;
  logic                  hblk_valid_2;
  logic [BLOCK_BITS-1:0] hblk_2;
  logic                  hmiss_2;

  logic                  al_valid;
  logic [11:0]           al_same;
  logic [PIXEL_BITS-1:0] al_raw;
  logic [PIXEL_BITS-1:0] al_n0;
  logic [PIXEL_BITS-1:0] al_n1;
  logic [PIXEL_BITS-1:0] al_n2;
  logic                  al_sof;
  logic                  al_eol;
  logic                  al_pass;
  logic                  al_abort;

  codec_region u_codec_region (
    .clk            (codec_clk),
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_eof         (px_eof),
    .px_block_end   (px_block_end),
    .px_block_start (px_block_start),
    .px_pass        (px_pass),
    .px_hist        (px_hist),
    .px_frame_ok    (px_frame_ok),
    .px_abort       (px_abort),
    .cfg_overdrive  (cfg_overdrive),
    .enc_valid      (enc_valid),
    .enc_block      (enc_block),
    .enc_sof        (enc_sof),
    .enc_line_end   (enc_line_end),
    .enc_frame_end  (enc_frame_end),
    .enc_write      (enc_write),
    .enc_history    (enc_history),
    .enc_frame_ok   (enc_frame_ok),
    .enc_abort      (enc_abort),
    .hist_ok_1      (hist_ok_1),
    .hist_ok_2      (hist_ok_2),
    .hreq_1         (hreq_1),
    .hreq_2         (hreq_2),
    .hblk_valid_1   (hblk_valid_1),
    .hblk_1         (hblk_1),
    .hmiss_1        (hmiss_1),
    .hblk_valid_2   (hblk_valid_2),
    .hblk_2         (hblk_2),
    .hmiss_2        (hmiss_2),
    .al_valid       (al_valid),
    .al_same        (al_same),
    .al_raw         (al_raw),
    .al_n0          (al_n0),
    .al_n1          (al_n1),
    .al_n2          (al_n2),
    .al_sof         (al_sof),
    .al_eol         (al_eol),
    .al_pass        (al_pass),
    .al_abort       (al_abort),
    .busy           (codec_busy)
  );

  // --------------------------------------------------------------------------
  // Stream region and AXI manager
  // --------------------------------------------------------------------------

  logic axi_error;
  logic wr_overflow;
  logic rd_late;

  stream_region u_stream_region (
    .clk           (stream_clk),
    .core_clk      (core_clk),
    .scan_mode     (scan_mode),
    .core_rst_n    (core_rst_sync_n),
    .core_rst_async_n (core_rst_n),
    .mem_clk       (mem_clk),
    .mem_rst_n     (mem_rst_sync_n),
    .mem_rst_async_n (mem_rst_n),
    .enc_valid     (enc_valid),
    .enc_block     (enc_block),
    .enc_sof       (enc_sof),
    .enc_line_end  (enc_line_end),
    .enc_frame_end (enc_frame_end),
    .enc_write     (enc_write),
    .enc_history   (enc_history),
    .enc_frame_ok  (enc_frame_ok),
    .enc_abort     (enc_abort),
    .cfg_base      (cfg_base),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .drop_toggle   (drop_toggle),
    .start_toggle  (start_toggle),
    .close_toggle  (close_toggle),
    .hreq_1        (hreq_1),
    .hreq_2        (hreq_2),
    .hist_ok_1     (hist_ok_1),
    .hist_ok_2     (hist_ok_2),
    .hblk_valid_1  (hblk_valid_1),
    .hblk_1        (hblk_1),
    .hmiss_1       (hmiss_1),
    .hblk_valid_2  (hblk_valid_2),
    .hblk_2        (hblk_2),
    .hmiss_2       (hmiss_2),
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
    .axi_error     (axi_error),
    .wr_overflow   (wr_overflow),
    .rd_late       (rd_late),
    .axi_running   (axi_running),
    .busy          (stream_busy),
    .wake          (stream_wake)
  );

  // --------------------------------------------------------------------------
  // LUT region
  // --------------------------------------------------------------------------

  logic                  out_valid;
  logic [PIXEL_BITS-1:0] out_data;
  logic                  out_sof;
  logic                  out_eol;
  logic                  out_abort;

  lut_region u_lut_region (
    .clk           (lut_clk),
    .core_clk      (core_clk),
    .scan_mode     (scan_mode),
    .rst_n         (core_rst_sync_n),
    .al_valid      (al_valid),
    .al_same       (al_same),
    .al_raw        (al_raw),
    .al_n0         (al_n0),
    .al_n1         (al_n1),
    .al_n2         (al_n2),
    .al_sof        (al_sof),
    .al_eol        (al_eol),
    .al_pass       (al_pass),
    .al_abort      (al_abort),
    .cfg_overdrive (cfg_overdrive),
    .cfg_enable    (cfg_enable),
    .cfg_blend     (cfg_blend),
    .lw_valid      (lw_valid),
    .lw_channel    (lw_channel),
    .lw_bank       (lw_bank),
    .lw_addr       (lw_addr),
    .lw_data       (lw_data),
    .lut_idle      (lut_idle),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_abort     (out_abort),
    .busy          (lut_busy)
  );

  // --------------------------------------------------------------------------
  // Output region and output FIFO
  // --------------------------------------------------------------------------

  logic        wr_valid;
  logic [63:0] wr_data;
  logic        vout_overflow;
  logic        vout_underrun_toggle;

  output_ctrl u_output_ctrl (
    .clk       (output_clk),
    .rst_n     (core_rst_sync_n),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_abort (out_abort),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .busy      (output_ctrl_busy)
  );

  vout_fifo u_vout_fifo (
    .core_clk        (core_clk),
    .clk             (output_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_sync_n),
    .core_rst_async_n (core_rst_n),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_running      (vout_running),
    .level_high      (vout_level_high),
    .overflow        (vout_overflow),
    .underrun_toggle (vout_underrun_toggle),
    .busy            (vout_busy),
    .pix_out_clk     (pix_out_clk),
    .pix_out_rst_n   (pix_out_rst_sync_n),
    .pix_out_rst_async_n (pix_out_rst_n),
    .vout_valid      (vout_valid),
    .vout_data       (vout_data),
    .vout_sof        (vout_sof),
    .vout_eol        (vout_eol)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  status_flags u_status_flags (
    .core_clk             (core_clk),
    .rst_n                (core_rst_sync_n),
    .status_clear         (status_clear),
    .status_clear_mask    (status_clear_mask),
    .axi_error            (axi_error),
    .vin_overflow         (vin_overflow),
    .vout_underrun_toggle (vout_underrun_toggle),
    .vout_overflow        (vout_overflow),
    .cfg_error            (cfg_error),
    .wr_overflow          (wr_overflow),
    .rd_late              (rd_late),
    .size_error           (size_error),
    .in_stall             (in_stall),
    .stat_axi_error       (stat_axi_error),
    .stat_vin_overflow    (stat_vin_overflow),
    .stat_vout_underrun   (stat_vout_underrun),
    .stat_vout_overflow   (stat_vout_overflow),
    .stat_cfg_error       (stat_cfg_error),
    .stat_wr_overflow     (stat_wr_overflow),
    .stat_rd_late         (stat_rd_late),
    .stat_size_error      (stat_size_error),
    .stat_in_stall        (stat_in_stall)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, which rewires these outputs
  assign scan_out = '0;

endmodule
