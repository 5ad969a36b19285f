// ============================================================================
// input_ctrl.sv  Input word split, line and frame counting
// ============================================================================

module input_ctrl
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

  // Frame start and close, stream region
  output logic                  start_toggle,
  input  logic                  close_toggle,

  // Output FIFO level
  input  logic                  vout_level_high,

  // Configuration decoder
  output logic                  cfg_word_valid,
  output logic [31:0]           cfg_word,
  output logic                  frame_start,
  input  logic                  cfg_word_ready,
  input  logic                  cfg_write_busy,
  input  logic [11:0]           shadow_width,
  input  logic [11:0]           shadow_height,
  input  logic                  shadow_overdrive,
  input  logic [2:0]            shadow_enable,
  input  logic [23:0]           shadow_blend,
  input  logic [31:13]          shadow_base,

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

  // Events
  output logic                  size_error,
  output logic                  vin_overflow,
  output logic                  in_stall,

  output logic                  busy
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [1:0] {
    WAIT_SOF = 2'd0,
    IN_FRAME = 2'd1,
    PAST_END = 2'd2
  } frame_state_t;

  frame_state_t                frame_state;

  // Word register
  logic                        word_valid;
  logic                        word_half;
  logic [2*PIXEL_BITS-1:0]     word_pixels;
  logic                        word_sof;
  logic                        word_eol;
  logic                        word_lost;

  // Word register, or the FIFO head while the register is empty
  logic                        current_valid;
  logic [2*PIXEL_BITS-1:0]     current_pixels;
  logic                        current_sof;
  logic                        current_eol;
  logic                        current_lost;

  // Position in the frame
  logic [8:0]                  x_block;
  logic [2:0]                  x_offset;
  logic [11:0]                 y_line;
  logic                        line_overrun;
  logic                        extra_open;
  logic [8:0]                  last_block;
  logic [11:0]                 last_line;

  // History state
  logic                        previous_normal;
  logic                        frame_hist;
  logic                        frame_good;
  logic                        good_now;
  logic [31:13]                active_base;

  // Reset notice from core_clk
  logic                        running_last;
  logic                        drop_request;
  logic                        drop_done;
  logic                        drop_pending;

  // Output FIFO hold
  logic                        output_hold;

  // Frame start and close
  logic                        close_seen;
  logic                        frame_closed;
  logic                        start_wait;

  // Event toggles and their core_clk followers
  logic                        size_toggle;
  logic                        overflow_toggle;
  logic                        stall_toggle;
  logic                        size_seen;
  logic                        overflow_seen;
  logic                        stall_seen;

  // Per-cycle decisions
  logic                        head_active;
  logic                        head_config;
  logic                        head_dropped;
  logic                        head_ready;
  logic                        pop_active;
  logic                        pop_config;
  logic                        word_start;
  logic                        early_sof;
  logic                        config_abort;
  logic                        word_discard;
  logic                        word_release;
  logic                        word_free;
  logic                        held_start;
  logic                        held_discard;
  logic                        held_take;
  logic                        held_release;
  logic                        pixel_take;
  logic                        abort_now;
  logic [PIXEL_BITS-1:0]       pixel;
  logic                        line_end;
  logic                        in_frame;
  logic                        line_open;
  logic                        frame_pixel;
  logic                        x_last;
  logic                        frame_last_line;
  logic                        short_line;
  logic                        lost_now;
  logic                        overdrive_now;
  logic                        settings_changed;
  logic                        hist_start;
  logic                        hist_now;
  logic                        size_error_now;
  logic                        stall_now;

  // ==========================================================================
  // Reset notice
  // ==========================================================================

  // A FIFO restart can come and go while this region sleeps, so the falling
  // edge is caught on core_clk and handed over by a toggle pair.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running_last <= 1'b0;
      drop_request <= 1'b0;
    end else begin
      running_last <= vin_running & vout_running & axi_running;
      if (running_last && !(vin_running && vout_running && axi_running) && !drop_pending) begin
        drop_request <= !drop_request;
      end
    end
  end

  assign drop_pending = drop_request ^ drop_done;

  // Flips once for each notice taken
  assign drop_toggle = drop_done;

  // ==========================================================================
  // Output FIFO hold
  // ==========================================================================

  // A core faster than the output clock would overrun the output FIFO by
  // the end of a line, so pixels wait in the input FIFO while it is high.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      output_hold <= 1'b0;
    end else begin
      output_hold <= vout_level_high;
    end
  end

  // ==========================================================================
  // Frame start and close
  // ==========================================================================

  // A frame start waits until the stream region has closed the previous
  // frame. The lut region and the stream writer sample the frame settings
  // before that close, and the stream reader ends its epoch there. The
  // start toggle also keeps the reader from starting an epoch inside the
  // frame.
  assign frame_closed = start_toggle == close_seen;
  assign start_wait   = word_start & !frame_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_seen   <= 1'b0;
      start_toggle <= 1'b0;
    end else begin
      close_seen <= close_toggle;
      if (pixel_take && word_start) begin
        start_toggle <= !start_toggle;
      end
    end
  end

  // ==========================================================================
  // FIFO head and word register
  // ==========================================================================

  assign head_active  = rd_valid & !rd_data[62];
  assign head_config  = rd_valid & rd_data[62];
  assign head_dropped = (frame_state == WAIT_SOF) & !rd_data[60];

  // Active words wait for the decoder so that a frame start sees every
  // register packet before it and never meets a pending LUT write.
  assign head_ready = head_active & !cfg_word_valid & !cfg_write_busy;

  // The first pixel of a word that finds the register empty is taken from
  // the head in the cycle it is popped, so a dry FIFO costs no extra cycle.
  // The head is a register in the FIFO, not the macro's read data.
  assign current_valid  = word_valid | head_ready;
  assign current_pixels = word_valid ? word_pixels : rd_data[2*PIXEL_BITS-1:0];
  assign current_sof    = word_valid ? word_sof : rd_data[60];
  assign current_eol    = word_valid ? word_eol : rd_data[61];
  assign current_lost   = word_valid ? word_lost : rd_data[63];

  // A line beyond the height is still open at the output, so a frame start
  // or reset inside it must end it like one inside the frame.
  assign line_open = (frame_state == IN_FRAME) | extra_open;

  // Word actions
  assign word_start   = current_valid & current_sof & !word_half;
  assign early_sof    = word_start & line_open;
  assign word_discard = current_valid & !current_sof & (frame_state == WAIT_SOF);
  assign pixel_take   = current_valid & !drop_pending & !early_sof & !start_wait & !word_discard & !output_hold;

  // A frame start waiting in the word register survives a reset notice
  always_comb begin
    if (drop_pending) begin
      word_release = current_valid & !word_start;
    end else begin
      word_release = word_discard | (pixel_take & word_half);
    end
  end

  // The pop decision looks at the word register alone, so that the head's
  // flags stay off the path to the pop and the word register's enables.
  assign held_start   = word_valid & word_sof & !word_half;
  assign held_discard = word_valid & !word_sof & (frame_state == WAIT_SOF);
  assign held_take    = word_valid & !drop_pending & !(held_start & (line_open | !frame_closed)) & !held_discard & !output_hold;
  assign held_release = drop_pending ? (word_valid & !held_start) : (held_discard | (held_take & word_half));
  assign word_free    = !word_valid | held_release;

  // A configuration word leaves only with the word register empty and no
  // line open, so a LUT write never passes a held pixel. With a line open
  // it first ends the line as an early frame start does, since a LUT
  // packet behind a cut line would otherwise wait for ever on the codec.
  assign config_abort = head_config & line_open & !word_valid;

  assign pop_active = head_ready & word_free;
  assign pop_config = head_config & cfg_word_ready & !word_valid & !line_open;
  assign rd_pop     = pop_active | pop_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_half  <= 1'b0;
    end else if (pop_active) begin
      word_valid <= word_valid | !word_release;
      word_half  <= !word_valid & pixel_take;
    end else if (word_release) begin
      word_valid <= 1'b0;
      word_half  <= 1'b0;
    end else if (pixel_take) begin
      word_half  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_active) begin
      word_pixels <= rd_data[2*PIXEL_BITS-1:0];
      word_sof    <= rd_data[60];
      word_eol    <= rd_data[61];
      word_lost   <= rd_data[63];
    end
  end

  // ==========================================================================
  // Pixel classification
  // ==========================================================================

  // x and y are zero whenever a frame start is taken, since every way out of
  // a frame clears them.
  assign pixel           = word_half ? current_pixels[2*PIXEL_BITS-1:PIXEL_BITS] : current_pixels[PIXEL_BITS-1:0];
  assign line_end        = current_eol & word_half;
  assign in_frame        = word_start | (frame_state == IN_FRAME);
  assign frame_pixel     = in_frame & !line_overrun;
  assign x_last          = (x_block == last_block) & (x_offset == 3'd7);
  assign frame_last_line = y_line == last_line;
  assign short_line      = frame_pixel & line_end & !x_last;

  // A lost flag on a frame start refers to words before the frame
  assign lost_now = current_lost & !current_sof;

  assign overdrive_now = word_start ? shadow_overdrive : cfg_overdrive;

  assign settings_changed = (shadow_width != cfg_width)
                          | (shadow_height != cfg_height)
                          | (shadow_base != active_base)
                          | (shadow_overdrive != cfg_overdrive);

  assign hist_start = shadow_overdrive & !settings_changed & previous_normal;

  always_comb begin
    hist_now = word_start ? hist_start : frame_hist;
    if (short_line || line_overrun || lost_now) begin
      hist_now = 1'b0;
    end
  end

  // A frame stays usable as history until a size error or a lost word
  assign good_now = (word_start | frame_good) & !(short_line | line_overrun | lost_now);

  assign abort_now = drop_pending ? line_open : (early_sof | config_abort);

  // ==========================================================================
  // Frame state and position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state     <= WAIT_SOF;
      x_block         <= '0;
      x_offset        <= '0;
      y_line          <= '0;
      line_overrun    <= 1'b0;
      extra_open      <= 1'b0;
      previous_normal <= 1'b0;
      frame_hist      <= 1'b0;
      frame_good      <= 1'b0;
      drop_done       <= 1'b0;
    end else if (drop_pending || early_sof || config_abort) begin
      frame_state     <= WAIT_SOF;
      x_block         <= '0;
      x_offset        <= '0;
      y_line          <= '0;
      line_overrun    <= 1'b0;
      extra_open      <= 1'b0;
      previous_normal <= 1'b0;
      drop_done       <= drop_request;
    end else if (pop_config) begin
      // A configuration word after the last line ends the frame
      frame_state <= WAIT_SOF;
    end else if (pixel_take) begin
      if (word_start) begin
        frame_state <= IN_FRAME;
      end

      // Extra line in progress
      extra_open <= !in_frame & !line_end;

      if (in_frame) begin
        frame_hist <= hist_now;
        frame_good <= good_now;
      end

      // Lines beyond the height also keep the next frame off history
      if (!in_frame) begin
        previous_normal <= 1'b0;
      end

      if (line_end) begin
        x_block      <= '0;
        x_offset     <= '0;
        line_overrun <= 1'b0;
        if (in_frame && frame_last_line) begin
          frame_state     <= PAST_END;
          y_line          <= '0;
          previous_normal <= 1'b1;
        end else if (in_frame) begin
          y_line <= y_line + 12'd1;
        end
      end else if (frame_pixel) begin
        if (x_last) begin
          line_overrun <= 1'b1;
        end else begin
          {x_block, x_offset} <= {x_block, x_offset} + 12'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Frame settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width     <= 12'(MAX_WIDTH);
      cfg_height    <= 12'(MAX_HEIGHT);
      cfg_overdrive <= 1'b0;
      cfg_enable    <= '0;
      cfg_blend     <= '0;
      active_base   <= '0;
      cfg_changed   <= 1'b0;
      last_block    <= 9'(MAX_WIDTH / 8 - 1);
      last_line     <= 12'(MAX_HEIGHT - 1);
    end else if (pixel_take && word_start) begin
      cfg_width     <= shadow_width;
      cfg_height    <= shadow_height;
      cfg_overdrive <= shadow_overdrive;
      cfg_enable    <= shadow_enable;
      cfg_blend     <= shadow_blend;
      active_base   <= shadow_base;
      cfg_changed   <= settings_changed;
      last_block    <= shadow_width[11:3] - 9'd1;
      last_line     <= shadow_height - 12'd1;
    end
  end

  assign cfg_base = {active_base, 13'd0};

  // ==========================================================================
  // Pixel stream register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_abort <= 1'b0;
    end else begin
      px_valid <= pixel_take;
      px_abort <= abort_now;
    end
  end

  always_ff @(posedge clk) begin
    px_data        <= pixel;
    px_sof         <= pixel_take & word_start;
    px_eol         <= pixel_take & line_end;
    px_eof         <= pixel_take & in_frame & line_end & frame_last_line;
    px_block_start <= pixel_take & frame_pixel & (x_offset == 3'd0);
    px_block_end   <= pixel_take & frame_pixel & ((x_offset == 3'd7) | line_end);
    px_pass        <= pixel_take & (!overdrive_now | !frame_pixel);
    px_hist        <= pixel_take & in_frame & hist_now;
    px_frame_ok    <= pixel_take & in_frame & good_now;
  end

  // ==========================================================================
  // Configuration words and frame start
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_word_valid <= 1'b0;
      frame_start    <= 1'b0;
    end else begin
      cfg_word_valid <= pop_config;
      frame_start    <= pop_active & rd_data[60];
    end
  end

  always_ff @(posedge clk) begin
    if (pop_config) begin
      cfg_word <= rd_data[31:0];
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // Every active word dropped outside a frame counts, whatever dropped it
  assign size_error_now = (pixel_take & (short_line | !frame_pixel))
                        | (!drop_pending & (early_sof | config_abort))
                        | (word_release & !pixel_take);

  // Stall: a pixel was ready at the head or in the word register, none taken
  assign stall_now = (current_valid & !pixel_take & !word_release)
                   | (!word_valid & head_active & !head_ready & !head_dropped);

  // Each event flips a toggle in the gated clock. The follower on core_clk
  // turns every flip into exactly one core cycle, asleep or not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_toggle     <= 1'b0;
      overflow_toggle <= 1'b0;
      stall_toggle    <= 1'b0;
    end else begin
      size_toggle     <= size_toggle ^ size_error_now;
      overflow_toggle <= overflow_toggle ^ (rd_pop & rd_data[63]);
      stall_toggle    <= stall_toggle ^ stall_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      size_seen     <= 1'b0;
      overflow_seen <= 1'b0;
      stall_seen    <= 1'b0;
    end else begin
      size_seen     <= size_toggle;
      overflow_seen <= overflow_toggle;
      stall_seen    <= stall_toggle;
    end
  end

  assign size_error   = size_toggle ^ size_seen;
  assign vin_overflow = overflow_toggle ^ overflow_seen;
  assign in_stall     = stall_toggle ^ stall_seen;

  assign busy = word_valid | px_valid | px_abort | cfg_word_valid | drop_pending;

endmodule
