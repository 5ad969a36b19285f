// ============================================================================
// input_region.sv  Input clock region: word split and configuration
// ============================================================================

module input_region
  import dholak_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,

  // Input FIFO, core side
  input  logic                  rd_valid,
  input  logic [63:0]           rd_data,
  output logic                  rd_pop,

  // FIFO restart state
  input  logic                  vin_running,
  input  logic                  vout_running,
  input  logic                  axi_running,
  output logic                  drop_toggle,
  input  logic                  vout_level_high,

  // Frame start and close, stream region
  output logic                  start_toggle,
  input  logic                  close_toggle,

  // Pixel stream
  output logic                  px_valid,
  output logic [PIXEL_BITS-1:0] px_data,
  output logic                  px_sof,
  output logic                  px_eol,
  output logic                  px_eof,
  output logic                  px_block_end,
  output logic                  px_block_start,
  output logic                  px_pass,
  output logic                  px_hist,
  output logic                  px_frame_ok,
  output logic                  px_abort,

  // Frame settings
  output logic [11:0]           cfg_width,
  output logic [11:0]           cfg_height,
  output logic                  cfg_overdrive,
  output logic [2:0]            cfg_enable,
  output logic [23:0]           cfg_blend,
  output logic [31:0]           cfg_base,
  output logic                  cfg_changed,

  // LUT writes
  input  logic                  lut_idle,
  output logic                  lw_valid,
  output logic [1:0]            lw_channel,
  output logic [1:0]            lw_bank,
  output logic [7:0]            lw_addr,
  output logic [19:0]           lw_data,

  // Events
  output logic                  cfg_error,
  output logic                  size_error,
  output logic                  vin_overflow,
  output logic                  status_clear,
  output logic [7:0]            status_clear_mask,
  output logic                  in_stall,

  output logic                  busy
);

  logic         cfg_word_valid;
  logic [31:0]  cfg_word;
  logic         frame_start;
  logic         cfg_word_ready;
  logic         cfg_write_busy;
  logic [11:0]  shadow_width;
  logic [11:0]  shadow_height;
  logic         shadow_overdrive;
  logic [2:0]   shadow_enable;
  logic [23:0]  shadow_blend;
  logic [31:13] shadow_base;
  logic         control_busy;
  logic         decoder_busy;

  input_ctrl u_input_ctrl (
    .clk              (clk),
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_pop           (rd_pop),
    .vin_running      (vin_running),
    .vout_running     (vout_running),
    .axi_running      (axi_running),
    .drop_toggle      (drop_toggle),
    .start_toggle     (start_toggle),
    .close_toggle     (close_toggle),
    .vout_level_high  (vout_level_high),
    .cfg_word_valid   (cfg_word_valid),
    .cfg_word         (cfg_word),
    .frame_start      (frame_start),
    .cfg_word_ready   (cfg_word_ready),
    .cfg_write_busy   (cfg_write_busy),
    .shadow_width     (shadow_width),
    .shadow_height    (shadow_height),
    .shadow_overdrive (shadow_overdrive),
    .shadow_enable    (shadow_enable),
    .shadow_blend     (shadow_blend),
    .shadow_base      (shadow_base),
    .px_valid         (px_valid),
    .px_data          (px_data),
    .px_sof           (px_sof),
    .px_eol           (px_eol),
    .px_eof           (px_eof),
    .px_block_end     (px_block_end),
    .px_block_start   (px_block_start),
    .px_pass          (px_pass),
    .px_hist          (px_hist),
    .px_frame_ok      (px_frame_ok),
    .px_abort         (px_abort),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_overdrive    (cfg_overdrive),
    .cfg_enable       (cfg_enable),
    .cfg_blend        (cfg_blend),
    .cfg_base         (cfg_base),
    .cfg_changed      (cfg_changed),
    .size_error       (size_error),
    .vin_overflow     (vin_overflow),
    .in_stall         (in_stall),
    .busy             (control_busy)
  );

  cfg_decoder u_cfg_decoder (
    .clk              (clk),
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .cfg_word_valid   (cfg_word_valid),
    .cfg_word         (cfg_word),
    .frame_start      (frame_start),
    .cfg_word_ready   (cfg_word_ready),
    .cfg_write_busy   (cfg_write_busy),
    .lut_idle         (lut_idle),
    .lw_valid         (lw_valid),
    .lw_channel       (lw_channel),
    .lw_bank          (lw_bank),
    .lw_addr          (lw_addr),
    .lw_data          (lw_data),
    .shadow_width     (shadow_width),
    .shadow_height    (shadow_height),
    .shadow_overdrive (shadow_overdrive),
    .shadow_enable    (shadow_enable),
    .shadow_blend     (shadow_blend),
    .shadow_base      (shadow_base),
    .cfg_error        (cfg_error),
    .status_clear     (status_clear),
    .status_clear_mask (status_clear_mask),
    .busy             (decoder_busy)
  );

  assign busy = control_busy | decoder_busy;

endmodule
