// ============================================================================
// codec_region.sv  Codec clock region
// ============================================================================

module codec_region
  import dholak_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  px_valid,
  input  logic [PIXEL_BITS-1:0] px_data,
  input  logic                  px_sof,
  input  logic                  px_eol,
  input  logic                  px_eof,
  input  logic                  px_block_end,
  input  logic                  px_block_start,
  input  logic                  px_pass,
  input  logic                  px_hist,
  input  logic                  px_frame_ok,
  input  logic                  px_abort,
  input  logic                  cfg_overdrive,

  output logic                  enc_valid,
  output logic [BLOCK_BITS-1:0] enc_block,
  output logic                  enc_sof,
  output logic                  enc_line_end,
  output logic                  enc_frame_end,
  output logic                  enc_write,
  output logic                  enc_history,
  output logic                  enc_frame_ok,
  output logic                  enc_abort,

  input  logic                  hist_ok_1,
  input  logic                  hist_ok_2,
  output logic                  hreq_1,
  output logic                  hreq_2,
  input  logic                  hblk_valid_1,
  input  logic [BLOCK_BITS-1:0] hblk_1,
  input  logic                  hmiss_1,
  input  logic                  hblk_valid_2,
  input  logic [BLOCK_BITS-1:0] hblk_2,
  input  logic                  hmiss_2,

  output logic                  al_valid,
  output logic [11:0]           al_same,
  output logic [PIXEL_BITS-1:0] al_raw,
  output logic [PIXEL_BITS-1:0] al_n0,
  output logic [PIXEL_BITS-1:0] al_n1,
  output logic [PIXEL_BITS-1:0] al_n2,
  output logic                  al_sof,
  output logic                  al_eol,
  output logic                  al_pass,
  output logic                  al_abort,

  output logic                  busy
);

  // Every flop of the region sees work only while the region is clocked, so
  // the ungated clock is not used here
  logic unused_core_clk;

  assign unused_core_clk = core_clk;

  logic [1:0]              px_request;
  logic                    rec_valid;
  logic [PIXEL_BITS-1:0]   rec_raw;
  logic [PIXEL_BITS-1:0]   rec_pixel;
  logic                    rec_sof;
  logic                    rec_eol;
  logic                    rec_pass;
  logic                    rec_hist;
  logic                    rec_abort;
  logic                    rec_first;
  logic                    rec_last;
  logic [2:0]              rec_position;
  logic [1:0]              rec_request;
  logic                    dec_valid_1;
  logic                    dec_miss_1;
  logic [8*PIXEL_BITS-1:0] dec_pixels_1;
  logic                    dec_valid_2;
  logic                    dec_miss_2;
  logic [8*PIXEL_BITS-1:0] dec_pixels_2;
  logic                    encoder_busy;
  logic                    align_busy;

  // Encoder
  codec_encoder u_encoder (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .px_request     (px_request),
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
    .rec_valid      (rec_valid),
    .rec_raw        (rec_raw),
    .rec_pixel      (rec_pixel),
    .rec_sof        (rec_sof),
    .rec_eol        (rec_eol),
    .rec_pass       (rec_pass),
    .rec_hist       (rec_hist),
    .rec_abort      (rec_abort),
    .rec_first      (rec_first),
    .rec_last       (rec_last),
    .rec_position   (rec_position),
    .rec_request    (rec_request),
    .busy           (encoder_busy)
  );

  // Decoders for frames N-1 and N-2
  logic decoder_busy_1;
  logic decoder_busy_2;

  codec_decoder u_decoder_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (hblk_valid_1 || hmiss_1),
    .in_miss    (hmiss_1),
    .in_block   (hblk_1),
    .out_valid  (dec_valid_1),
    .out_miss   (dec_miss_1),
    .out_pixels (dec_pixels_1),
    .busy       (decoder_busy_1)
  );

  codec_decoder u_decoder_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (hblk_valid_2 || hmiss_2),
    .in_miss    (hmiss_2),
    .in_block   (hblk_2),
    .out_valid  (dec_valid_2),
    .out_miss   (dec_miss_2),
    .out_pixels (dec_pixels_2),
    .busy       (decoder_busy_2)
  );

  // Alignment
  history_align u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .px_valid       (px_valid),
    .px_sof         (px_sof),
    .px_block_start (px_block_start),
    .px_hist        (px_hist),
    .px_request     (px_request),
    .hist_ok_1      (hist_ok_1),
    .hist_ok_2      (hist_ok_2),
    .hmiss_1        (hmiss_1),
    .hmiss_2        (hmiss_2),
    .hreq_1         (hreq_1),
    .hreq_2         (hreq_2),
    .dec_valid_1    (dec_valid_1),
    .dec_miss_1     (dec_miss_1),
    .dec_pixels_1   (dec_pixels_1),
    .dec_valid_2    (dec_valid_2),
    .dec_miss_2     (dec_miss_2),
    .dec_pixels_2   (dec_pixels_2),
    .rec_valid      (rec_valid),
    .rec_raw        (rec_raw),
    .rec_pixel      (rec_pixel),
    .rec_sof        (rec_sof),
    .rec_eol        (rec_eol),
    .rec_pass       (rec_pass),
    .rec_hist       (rec_hist),
    .rec_abort      (rec_abort),
    .rec_first      (rec_first),
    .rec_last       (rec_last),
    .rec_position   (rec_position),
    .rec_request    (rec_request),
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
    .busy           (align_busy)
  );

  assign busy = encoder_busy || decoder_busy_1 || decoder_busy_2 || align_busy;

endmodule
