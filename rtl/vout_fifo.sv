// ============================================================================
// vout_fifo.sv  Output pixel FIFO and line release to pix_out_clk
// ============================================================================

module vout_fifo (
  // Core side
  input  logic        core_clk,
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        core_rst_n,
  input  logic        core_rst_async_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_running,
  output logic        level_high,
  output logic        overflow,
  output logic        underrun_toggle,
  output logic        busy,

  // Panel side
  input  logic        pix_out_clk,
  input  logic        pix_out_rst_n,
  input  logic        pix_out_rst_async_n,
  output logic        vout_valid,
  output logic [59:0] vout_data,
  output logic        vout_sof,
  output logic        vout_eol
);

  // 240 pixels
  localparam logic [7:0] RELEASE_WORDS = 8'd120;

  // Above the level reached at a line's release, so the core is held back
  // only while a line drains more slowly than it is written
  localparam logic [7:0] HOLD_WORDS = 8'd124;
  localparam logic [7:0] HOLD_START = 8'd0 - HOLD_WORDS;

  logic        write_ready;
  logic        write_run;
  logic        write_dirty;
  logic        read_ready;
  logic        read_run;
  logic        read_clear;

  logic [7:0]  write_ptr;
  logic [7:0]  write_ptr_next;
  logic [7:0]  write_gray;
  logic [7:0]  read_gray_sync;
  logic [7:0]  hold_ptr;
  logic [7:0]  hold_ptr_next;
  logic [7:0]  hold_gray;
  logic        past_hold;
  logic        read_above_write;
  logic        read_above_hold;
  logic        level_over;
  logic [7:0]  read_gray_last;
  logic [2:0]  read_idle;
  logic        draining;
  logic        write_full;
  logic        write_enable;
  logic [63:0] write_word;
  logic        write_line_end;
  logic        end_dropped;
  logic        marker_owed;
  logic        start_in;
  logic        start_lost;
  logic        frame_lost;
  logic        skip;
  logic [7:0]  line_ptr;
  logic [7:0]  line_ptr_next;
  logic [7:0]  line_gray;
  logic        cleanup;

  logic [7:0]  read_ptr;
  logic [7:0]  read_ptr_next;
  logic [7:0]  read_gray;
  logic [7:0]  write_gray_sync;
  logic [7:0]  write_seen;
  logic [7:0]  stored;
  logic [7:0]  line_gray_sync;
  logic [7:0]  line_gray_late;
  logic [7:0]  lines_written;
  logic [7:0]  lines_taken;
  logic        line_ready;
  logic        fetch;
  logic        fetch_valid;
  logic [63:0] fetch_data;
  logic        fetch_sof;
  logic        fetch_eol;
  logic        fetch_abort;
  logic        in_line;
  logic        aligned;
  logic        frame_seen;
  logic        release_line;
  logic        discard;
  logic        take;
  logic        send;
  logic        underrun;
  logic        underrun_last;
  logic        underrun_flip;

  // Gray to binary
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      gray_to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // Whether a Gray pointer is above a binary value, given also in Gray.
  // Where the two first differ, from the top, the bits above are equal, so
  // the pointer's binary bit there is its Gray bit xor the value's next
  // binary bit up. No conversion of the pointer is needed.
  function automatic logic gray_above(
    input logic [7:0] gray,
    input logic [7:0] value,
    input logic [7:0] value_gray
  );
    logic [8:0] value_wide;
    logic       equal;
    value_wide = {1'b0, value};
    equal      = 1'b1;
    gray_above = 1'b0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      gray_above = gray_above || (equal && !value_wide[bit_index]
                                        && (gray[bit_index] ^ value_wide[bit_index + 1]));
      equal      = equal && (gray[bit_index] == value_gray[bit_index]);
    end
  endfunction

  // ==========================================================================
  // Write side (core_clk)
  // ==========================================================================

  // The write pointer is on the gated clock, so the handshake is held until
  // it is clear, and busy wakes the region to clear it.
  assign write_dirty = (write_gray != 8'd0) || (line_gray != 8'd0);

  fifo_restart u_write_restart (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .peer_rst_n (pix_out_rst_async_n),
    .hold       (write_dirty),
    .peer_ready (read_ready),
    .ready_out  (write_ready),
    .run        (write_run),
    .clear      ()
  );

  sync_2ff #(.WIDTH(8)) u_read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // A line whose end is dropped on overflow is ended by an abort word of
  // the FIFO's own, written ahead of every later word once there is room, so
  // that its stored words are released. A word that meets it is dropped.
  assign write_full     = (write_gray == {~read_gray_sync[7:6], read_gray_sync[5:0]});
  assign write_enable   = ((wr_valid && !skip) || marker_owed) && write_run && !write_full;
  assign write_word     = {wr_data[63], wr_data[62] || marker_owed, wr_data[61:60] & {2{!marker_owed}},
                           wr_data[59:0]};
  assign write_line_end = write_word[61] || write_word[62];
  assign end_dropped    = wr_valid && write_full && !start_in && !frame_lost && (wr_data[61] || wr_data[62]);

  // A frame whose start word is dropped, or meets the marker, is kept out up
  // to the next frame start, as after a restart. Its later lines would
  // otherwise leave as lines of the frame before.
  assign start_in   = wr_valid && wr_data[60];
  assign start_lost = start_in && (write_full || marker_owed);
  assign skip       = wr_valid && frame_lost && !wr_data[60];
  assign write_ptr_next = write_ptr + 8'd1;
  assign hold_ptr_next  = hold_ptr + 8'd1;
  assign line_ptr_next  = line_ptr + 8'd1;

  // Word and line-end pointers
  always_ff @(posedge clk) begin
    if (!core_rst_n || !write_run) begin
      write_ptr   <= 8'd0;
      write_gray  <= 8'd0;
      hold_ptr    <= HOLD_START;
      hold_gray   <= HOLD_START ^ (HOLD_START >> 1);
      line_ptr    <= 8'd0;
      line_gray   <= 8'd0;
      overflow    <= 1'b0;
      marker_owed <= 1'b0;
      frame_lost  <= 1'b0;
    end else begin
      if (write_enable) begin
        write_ptr  <= write_ptr_next;
        write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
        hold_ptr   <= hold_ptr_next;
        hold_gray  <= hold_ptr_next ^ (hold_ptr_next >> 1);
      end
      if (write_enable && write_line_end) begin
        line_ptr  <= line_ptr_next;
        line_gray <= line_ptr_next ^ (line_ptr_next >> 1);
      end
      if (write_enable) begin
        marker_owed <= 1'b0;
      end else if (end_dropped) begin
        marker_owed <= 1'b1;
      end
      if (start_in) begin
        frame_lost <= start_lost;
      end
      overflow <= wr_valid && (write_full || marker_owed);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cleanup <= 1'b0;
    end else begin
      cleanup <= !write_run && write_dirty;
    end
  end

  // Level as the write side sees it
  // The level write_ptr - read is at least HOLD_WORDS exactly when the read
  // pointer lies in the window from write_ptr + 1 to hold_ptr, modulo 256.
  // Both ends are kept as registers with their Gray codes, so the
  // synchronized pointer is compared directly and the flag keeps its cycle.
  assign past_hold        = (write_ptr >= HOLD_WORDS);
  assign read_above_write = gray_above(read_gray_sync, write_ptr, write_gray);
  assign read_above_hold  = gray_above(read_gray_sync, hold_ptr, hold_gray);
  assign level_over       = past_hold ? (read_above_write || !read_above_hold)
                                      : (read_above_write && !read_above_hold);

  // The hold is only for a line that drains. With pix_out_clk stopped the
  // read pointer stands still and the FIFO overflows as without the hold,
  // so the stop is never passed back to the input.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_gray_last <= 8'd0;
    end else begin
      read_gray_last <= read_gray_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_idle <= 3'd7;
    end else if (read_gray_sync != read_gray_last) begin
      read_idle <= 3'd0;
    end else if (read_idle != 3'd7) begin
      read_idle <= read_idle + 3'd1;
    end
  end

  assign draining = read_idle < 3'd6;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      level_high <= 1'b0;
    end else begin
      level_high <= write_run && draining && level_over;
    end
  end

  // An owed marker wakes the region only once there is room for it, so that
  // a stopped panel clock still lets the region sleep.
  assign busy       = cleanup || overflow || (marker_owed && !write_full);
  assign wr_running = write_run;

  fifo_ram_128x64 u_ram (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_ptr[6:0]),
    .wdata (write_word),
    .rclk  (pix_out_clk),
    .ren   (fetch),
    .raddr (read_ptr[6:0]),
    .rdata (fetch_data),
    .scan_mode (scan_mode)
  );

  // ==========================================================================
  // Read side (pix_out_clk)
  // ==========================================================================

  fifo_restart u_read_restart (
    .clk        (pix_out_clk),
    .rst_n      (pix_out_rst_n),
    .peer_rst_n (core_rst_async_n),
    .hold       (1'b0),
    .peer_ready (write_ready),
    .ready_out  (read_ready),
    .run        (read_run),
    .clear      (read_clear)
  );

  sync_2ff #(.WIDTH(8)) u_write_gray_sync (
    .clk (pix_out_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  sync_2ff #(.WIDTH(8)) u_line_gray_sync (
    .clk (pix_out_clk),
    .d   (line_gray),
    .q   (line_gray_sync)
  );

  // The line-end count takes one stage more than the word pointer, so a
  // line end is never seen before the words that lead up to it.
  always_ff @(posedge pix_out_clk) begin
    line_gray_late <= line_gray_sync;
  end

  assign write_seen    = gray_to_binary(write_gray_sync);
  assign lines_written = gray_to_binary(line_gray_late);

  assign stored      = write_seen - read_ptr;
  assign line_ready  = (lines_written != lines_taken);
  assign fetch_sof   = fetch_data[60];
  assign fetch_eol   = fetch_data[61];
  assign fetch_abort = fetch_data[62];

  // Line release
  assign aligned      = frame_seen || fetch_sof;
  assign release_line = !in_line && aligned && (line_ready || (stored >= RELEASE_WORDS - 8'd1));
  assign discard      = fetch_valid && !in_line && !aligned;
  assign take         = fetch_valid && (in_line || release_line || discard);
  assign send         = take && !discard && !fetch_abort;
  assign underrun     = in_line && !fetch_valid;

  assign fetch         = read_run && (stored != 8'd0) && (!fetch_valid || take);
  assign read_ptr_next = read_ptr + 8'd1;

  // Read pointer and line state
  always_ff @(posedge pix_out_clk) begin
    if (!pix_out_rst_n || read_clear) begin
      read_ptr    <= 8'd0;
      read_gray   <= 8'd0;
      lines_taken <= 8'd0;
      fetch_valid <= 1'b0;
      in_line     <= 1'b0;
      frame_seen  <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr  <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
      if (fetch) begin
        fetch_valid <= 1'b1;
      end else if (take) begin
        fetch_valid <= 1'b0;
      end
      if (take && (fetch_eol || fetch_abort)) begin
        lines_taken <= lines_taken + 8'd1;
      end
      if (take && !discard) begin
        in_line <= !(fetch_eol || fetch_abort);
      end
      if (fetch_valid && fetch_sof) begin
        frame_seen <= 1'b1;
      end
    end
  end

  // Port registers
  always_ff @(posedge pix_out_clk) begin
    if (!pix_out_rst_n || read_clear) begin
      vout_valid <= 1'b0;
      vout_sof   <= 1'b0;
      vout_eol   <= 1'b0;
    end else begin
      vout_valid <= send;
      vout_sof   <= send && fetch_sof;
      vout_eol   <= send && fetch_eol;
    end
  end

  always_ff @(posedge pix_out_clk) begin
    if (send) begin
      vout_data <= fetch_data[59:0];
    end
  end

  // Underrun toggle, flipped once for each run of empty cycles
  always_ff @(posedge pix_out_clk) begin
    if (!pix_out_rst_n) begin
      underrun_last <= 1'b0;
      underrun_flip <= 1'b0;
    end else begin
      underrun_last <= underrun;
      if (underrun && !underrun_last) begin
        underrun_flip <= !underrun_flip;
      end
    end
  end

  sync_2ff u_underrun_sync (
    .clk (core_clk),
    .d   (underrun_flip),
    .q   (underrun_toggle)
  );

endmodule
