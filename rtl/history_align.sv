// ============================================================================
// history_align.sv  Prior-frame requests and pixel alignment
// ============================================================================

module history_align
  import dholak_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    px_valid,
  input  logic                    px_sof,
  input  logic                    px_block_start,
  input  logic                    px_hist,
  output logic [1:0]              px_request,

  input  logic                    hist_ok_1,
  input  logic                    hist_ok_2,
  input  logic                    hmiss_1,
  input  logic                    hmiss_2,
  output logic                    hreq_1,
  output logic                    hreq_2,

  input  logic                    dec_valid_1,
  input  logic                    dec_miss_1,
  input  logic [8*PIXEL_BITS-1:0] dec_pixels_1,
  input  logic                    dec_valid_2,
  input  logic                    dec_miss_2,
  input  logic [8*PIXEL_BITS-1:0] dec_pixels_2,

  input  logic                    rec_valid,
  input  logic [PIXEL_BITS-1:0]   rec_raw,
  input  logic [PIXEL_BITS-1:0]   rec_pixel,
  input  logic                    rec_sof,
  input  logic                    rec_eol,
  input  logic                    rec_pass,
  input  logic                    rec_hist,
  input  logic                    rec_abort,
  input  logic                    rec_first,
  input  logic                    rec_last,
  input  logic [2:0]              rec_position,
  input  logic [1:0]              rec_request,

  output logic                    al_valid,
  output logic [11:0]             al_same,
  output logic [PIXEL_BITS-1:0]   al_raw,
  output logic [PIXEL_BITS-1:0]   al_n0,
  output logic [PIXEL_BITS-1:0]   al_n1,
  output logic [PIXEL_BITS-1:0]   al_n2,
  output logic                    al_sof,
  output logic                    al_eol,
  output logic                    al_pass,
  output logic                    al_abort,

  output logic                    busy
);

  // A decoded block is queued four to seven cycles after its request and
  // leaves with its last pixel, thirteen cycles after that pixel arrived.
  // With requests at least eight cycles apart, two entries are enough.
  localparam int HIST_DEPTH = 2;
  localparam int ENTRY_BITS = 8 * PIXEL_BITS + 1;

  logic [1:0]                     hist_ok;
  logic [1:0]                     hmiss;
  logic [1:0]                     dec_valid;
  logic [1:0]                     dec_miss;
  logic [8*PIXEL_BITS-1:0]        dec_pixels [2];
  logic [1:0]                     hreq;
  logic [PIXEL_BITS-1:0]          aligned [2];
  logic [1:0]                     queue_busy;

  assign hist_ok       = {hist_ok_2, hist_ok_1};
  assign hmiss         = {hmiss_2, hmiss_1};
  assign dec_valid     = {dec_valid_2, dec_valid_1};
  assign dec_miss      = {dec_miss_2, dec_miss_1};
  assign dec_pixels[0] = dec_pixels_1;
  assign dec_pixels[1] = dec_pixels_2;
  assign hreq_1        = hreq[0];
  assign hreq_2        = hreq[1];
  assign px_request    = hreq;

  for (genvar k = 0; k < 2; k++) begin : g_frame

    // ========================================================================
    // Requests
    // ========================================================================

    logic       frame_ok;
    logic       missed;
    logic       usable;
    logic       wanted;
    logic       crowded;
    logic [2:0] request_age;

    // The frame's first pixel sees hist_ok directly, since the flags are
    // sampled in the same cycle
    assign usable  = px_sof ? hist_ok[k] : (frame_ok && !missed);
    assign wanted  = px_valid && px_block_start && px_hist && usable;
    assign hreq[k] = wanted && !crowded;

    // A block that starts within eight cycles of the last request can only
    // follow a short block of a malformed line. It is treated as a miss, so
    // that the queue never holds more than two blocks.
    assign crowded = (request_age != 3'd7);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_age <= 3'd7;
      end else if (hreq[k]) begin
        request_age <= 3'd0;
      end else if (request_age != 3'd7) begin
        request_age <= request_age + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_ok <= 1'b0;
        missed   <= 1'b0;
      end else if (px_valid && px_sof) begin
        frame_ok <= hist_ok[k];
        missed   <= wanted && crowded;
      end else if (hmiss[k] || (wanted && crowded)) begin
        missed   <= 1'b1;
      end
    end

    // ========================================================================
    // Decoded block queue
    // ========================================================================

    logic [ENTRY_BITS-1:0]         queue_mem [HIST_DEPTH];
    logic [$clog2(HIST_DEPTH)-1:0] write_pointer;
    logic [$clog2(HIST_DEPTH)-1:0] read_pointer;
    logic [$clog2(HIST_DEPTH):0]   queue_count;
    logic                          queue_pop;
    logic [ENTRY_BITS-1:0]         head;
    logic                          head_miss;
    logic [PIXEL_BITS-1:0]         head_pixel;
    logic                          block_request;
    logic                          requested;
    logic                          use_history;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        queue_count   <= '0;
      end else begin
        if (dec_valid[k]) begin
          write_pointer <= (32'(write_pointer) == HIST_DEPTH - 1) ? '0 : write_pointer + 1'b1;
        end
        if (queue_pop) begin
          read_pointer <= (32'(read_pointer) == HIST_DEPTH - 1) ? '0 : read_pointer + 1'b1;
        end
        queue_count <= queue_count + {{$clog2(HIST_DEPTH){1'b0}}, dec_valid[k]}
                                   - {{$clog2(HIST_DEPTH){1'b0}}, queue_pop};
      end
    end

    always_ff @(posedge clk) begin
      if (dec_valid[k]) begin
        queue_mem[write_pointer] <= {dec_miss[k], dec_pixels[k]};
      end
    end

    assign head       = queue_mem[read_pointer];
    assign head_miss  = head[ENTRY_BITS-1];
    assign head_pixel = head[rec_position * PIXEL_BITS +: PIXEL_BITS];

    // ========================================================================
    // Substitution
    // ========================================================================

    always_ff @(posedge clk) begin
      if (rec_valid && rec_first) begin
        block_request <= rec_request[k];
      end
    end

    assign requested   = (rec_first ? rec_request[k] : block_request) && (queue_count != '0);
    assign use_history = requested && !head_miss && rec_hist;
    assign queue_pop   = rec_valid && rec_last && requested;
    assign aligned[k]  = use_history ? head_pixel : rec_pixel;
    assign queue_busy[k] = (queue_count != '0);
  end

  // ==========================================================================
  // Aligned stream
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
      al_abort <= 1'b0;
      al_sof   <= 1'b0;
      al_eol   <= 1'b0;
      al_pass  <= 1'b0;
    end else begin
      al_valid <= rec_valid;
      al_abort <= rec_abort;
      al_sof   <= rec_valid && rec_sof;
      al_eol   <= rec_valid && rec_eol;
      al_pass  <= rec_valid && rec_pass;
    end
  end

  always_ff @(posedge clk) begin
    al_raw <= rec_raw;
    al_n0  <= rec_pixel;
    al_n1  <= aligned[0];
    al_n2  <= aligned[1];
  end

  // Each LUT bank's address compare for the next aligned pixel, registered
  // with it
  lut_reuse u_reuse (
    .clk     (clk),
    .al_valid (al_valid),
    .al_n0   (al_n0),
    .al_n1   (al_n1),
    .al_n2   (al_n2),
    .next_n0 (rec_pixel),
    .next_n1 (aligned[0]),
    .next_n2 (aligned[1]),
    .same    (al_same)
  );

  assign busy = al_valid || al_abort || (queue_busy != 2'b00);

endmodule
