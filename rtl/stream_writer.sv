// ============================================================================
// stream_writer.sv  Block packer, write bursts and frame slot validity
// ============================================================================

module stream_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  // Coded blocks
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

  // Write data FIFO
  output logic         fifo_write,
  output logic [127:0] fifo_data,
  output logic         fifo_commit,
  output logic         fifo_discard,
  input  logic [6:0]   fifo_space,

  // Write commands
  output logic         aw_push,
  output logic [27:0]  aw_command,
  input  logic         aw_ready,

  // Write responses, OKAY and error counted apart
  input  logic [7:0]   b_count,
  input  logic [1:0]   b_error,
  output logic         b_changed,

  // Slots
  input  logic         history_drop,
  input  logic         invalidate,
  input  logic [1:0]   invalidate_slot,
  output logic [2:0]   slot_valid,
  output logic [1:0]   newest_slot,
  output logic         history_ready,
  output logic         frame_done,
  output logic         frame_quiet,
  output logic [18:0]  history_field,
  output logic [8:0]   history_blocks,
  output logic [8:0]   history_beats,
  output logic [11:0]  history_height,

  output logic         overflow_toggle,
  output logic         busy
);

  // Frame state
  logic         frame_open;
  logic         writing;
  logic         dropped;
  logic         frame_bad;
  logic         close_pending;
  logic         close_ok;
  logic [1:0]   write_slot;
  logic [18:0]  base_field;
  logic [8:0]   blocks_per_line;
  logic [8:0]   beats_per_line;
  logic [11:0]  frame_height;

  // Packer
  logic [1:0]   phase;
  logic [95:0]  held;
  logic [1:0]   pad_count;
  logic [8:0]   block_in_line;
  logic [11:0]  line_count;
  logic         line_closed;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  // Bursts
  logic [4:0]   staged;
  logic [4:0]   burst_index;
  logic [18:0]  line_field;
  logic [8:0]   line_remaining;
  logic [4:0]   need;

  // Responses and pending frame
  logic [7:0]   aw_count;
  logic [7:0]   b_seen;
  logic [7:0]   b_before;
  logic [1:0]   error_seen;
  logic [7:0]   error_count;
  logic         error_taken;
  logic         owed;
  logic         pending_valid;
  logic [1:0]   pending_slot;
  logic [7:0]   pending_target;
  logic         pending_error;
  logic         older_owed;
  logic         older_valid;
  logic [1:0]   older_slot;
  logic [7:0]   older_target;
  logic         older_error;

  // Settings at frame start
  logic [6:0]   cfg_groups;
  logic [8:0]   cfg_beats;
  logic [1:0]   next_slot;
  logic [18:0]  first_field;

  assign cfg_groups  = 7'((13'(cfg_width) + 13'd31) >> 5);
  assign cfg_beats   = {1'b0, cfg_groups, 1'b0} + 9'(cfg_groups);
  assign next_slot   = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
  assign first_field = cfg_base[31:13] + {5'd0, next_slot, 12'd0};

  // ==========================================================================
  // Frame events
  // ==========================================================================

  logic start;
  logic abort_now;
  logic flush;
  logic close_go;
  logic error_now;
  logic [1:0] error_step;
  logic complete;

  logic [7:0] b_total;
  logic [7:0] owed_before;
  logic [7:0] owed_distance;
  logic       owed_passed;
  logic       owed_reached;
  logic       error_closed;
  logic       error_open;
  logic [7:0] older_before;
  logic [7:0] older_distance;
  logic       older_passed;
  logic       older_reached;
  logic       error_older;
  logic       older_complete;

  assign start      = enc_valid && enc_sof;
  assign abort_now  = enc_abort && frame_open && !start;
  assign flush      = abort_now || (start && frame_open) || !run;
  assign close_go   = frame_open && ((close_pending && !beat_valid && (pad_count == '0)) || start);
  assign error_now  = (b_error != error_seen);
  assign error_step = b_error - error_seen;
  assign b_total    = b_count + error_count + 8'(error_step);
  assign b_changed  = (b_total != b_seen);

  // Response attribution
  // An error taken in the last sample answers one of the bursts after
  // b_before up to b_seen. Bursts up to pending_target belong to frames
  // already closed and later ones to the open frame, and a sample that
  // spans the target charges both. The count can pass the target by a few
  // in one sample, so a distance of 248 or more is taken as passed.
  assign owed_before   = pending_target - b_before;
  assign owed_distance = pending_target - b_seen;
  assign owed_passed   = (owed_distance[7:3] == 5'h1F);
  assign owed_reached  = (owed_distance == 8'd0) || owed_passed;
  assign error_closed  = error_taken && owed && (owed_before != 8'd0) && (owed_before[7:3] != 5'h1F)
                      && (!older_owed || older_passed);
  assign error_open    = error_taken && (!owed || owed_passed);
  assign complete      = pending_valid && owed_reached;

  // Older closed frame
  // A frame can close while the frame before it still waits for responses,
  // so that frame moves to a second entry with its own target. Its bursts
  // come first, and a sample that spans both targets charges both frames.
  // A third close inside one response latency drops the oldest entry,
  // whose frame no later frame can use.
  assign older_before   = older_target - b_before;
  assign older_distance = older_target - b_seen;
  assign older_passed   = (older_distance[7:3] == 5'h1F);
  assign older_reached  = (older_distance == 8'd0) || older_passed;
  assign error_older    = error_taken && older_owed && (older_before != 8'd0) && (older_before[7:3] != 5'h1F);
  assign older_complete = older_valid && older_reached;

  // ==========================================================================
  // Packer
  // ==========================================================================

  logic        writing_now;
  logic        dropped_now;
  logic [1:0]  pad_now;
  logic [1:0]  phase_now;
  logic [8:0]  block_now;
  logic [11:0] line_now;
  logic        closed_now;
  logic [8:0]  blocks_now;
  logic [11:0] height_now;
  logic        take;
  logic        keep;
  logic        ends_line;
  logic        natural_end;

  assign writing_now = start ? (enc_write && run) : writing;
  assign dropped_now = start ? 1'b0 : dropped;
  assign pad_now     = start ? 2'd0 : pad_count;
  assign phase_now   = start ? 2'd0 : phase;
  assign block_now   = start ? 9'd0 : block_in_line;
  assign line_now    = start ? 12'd0 : line_count;
  assign closed_now  = start ? 1'b0 : line_closed;
  assign blocks_now  = start ? cfg_width[11:3] : blocks_per_line;
  assign height_now  = start ? cfg_height : frame_height;

  assign take        = enc_valid && (start || frame_open) && writing_now && !dropped_now && run;
  assign keep        = take && !closed_now && (line_now < height_now);
  assign natural_end = enc_line_end || enc_frame_end;
  assign ends_line   = natural_end || (block_now == blocks_now - 9'd1);

  // Four blocks make three beats. A line's last group is closed with zero
  // blocks, sent as up to two padding beats after the last block.
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      phase         <= '0;
      pad_count     <= '0;
      block_in_line <= '0;
      line_count    <= '0;
      line_closed   <= 1'b0;
      beat_valid    <= 1'b0;
    end else if (abort_now) begin
      pad_count  <= '0;
      beat_valid <= 1'b0;
    end else if (keep && (pad_now == '0)) begin
      beat_valid <= (phase_now != 2'd0) || ends_line;
      if (ends_line) begin
        phase         <= '0;
        block_in_line <= '0;
        line_count    <= line_now + 12'd1;
        line_closed   <= !natural_end;
        case (phase_now)
          2'd0:    pad_count <= 2'd2;
          2'd1:    pad_count <= 2'd2;
          2'd2:    pad_count <= 2'd1;
          default: pad_count <= 2'd0;
        endcase
      end else begin
        phase         <= phase_now + 2'd1;
        block_in_line <= block_now + 9'd1;
        line_count    <= line_now;
        line_closed   <= 1'b0;
      end
    end else if (take && closed_now) begin
      beat_valid <= 1'b0;
      if (natural_end) begin
        line_closed   <= 1'b0;
        block_in_line <= '0;
      end
    end else if (pad_now != '0) begin
      beat_valid <= 1'b1;
      pad_count  <= pad_count - 2'd1;
    end else begin
      beat_valid <= 1'b0;
      pad_count  <= '0;
      if (start) begin
        phase         <= '0;
        block_in_line <= '0;
        line_count    <= '0;
        line_closed   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep && (pad_now == '0)) begin
      case (phase_now)
        2'd0: begin
          beat_data <= {32'd0, enc_block};
          beat_last <= 1'b0;
          held      <= ends_line ? 96'd0 : enc_block;
        end
        2'd1: begin
          beat_data <= {enc_block[31:0], held};
          beat_last <= 1'b0;
          held      <= {32'd0, enc_block[95:32]};
        end
        2'd2: begin
          beat_data <= {enc_block[63:0], held[63:0]};
          beat_last <= 1'b0;
          held      <= {64'd0, enc_block[95:64]};
        end
        default: begin
          beat_data <= {enc_block, held[31:0]};
          beat_last <= ends_line;
          held      <= '0;
        end
      endcase
    end else if (pad_now != '0) begin
      beat_data <= {32'd0, held};
      beat_last <= (pad_count == 2'd1);
      held      <= '0;
    end
  end

  // ==========================================================================
  // Bursts
  // ==========================================================================

  logic       beat_go;
  logic       burst_start;
  logic       room;
  logic       overflow;
  logic       commit;
  logic [8:0] remaining_after;
  logic [4:0] need_line;
  logic [4:0] need_after;
  logic [7:0] outstanding;

  assign outstanding     = aw_count - b_seen;
  assign beat_go         = beat_valid && writing && !dropped && !flush;
  assign burst_start     = (staged == '0);
  assign room            = aw_ready && (outstanding < 8'd240);
  assign overflow        = beat_go && ((burst_start && !room) || (fifo_space == 7'd0));
  assign fifo_write      = beat_go && !overflow;
  assign fifo_data       = beat_data;
  assign commit          = fifo_write && ((staged + 5'd1 == need) || beat_last);
  assign fifo_commit     = commit;
  assign fifo_discard    = abort_now || (start && frame_open) || (overflow && !burst_start);
  assign aw_push         = commit;
  assign aw_command      = {line_field, burst_index, staged[3:0]};
  assign remaining_after = line_remaining - 9'd1;
  assign need_line       = (beats_per_line >= 9'd16) ? 5'd16 : 5'(beats_per_line);
  assign need_after      = (remaining_after >= 9'd16) ? 5'd16 : 5'(remaining_after);

  // Beats enter while the FIFO has room, and a burst's AW is queued once all
  // of it is in. A beat that finds the FIFO full, or a burst that finds no
  // AW entry, drops the rest of the frame from history, and the unfinished
  // burst's beats are discarded. Room is thus counted in beats, not in whole
  // bursts, so a line's short last burst wastes none of it.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      staged <= '0;
    end else if (start) begin
      staged <= '0;
    end else if (overflow) begin
      staged <= '0;
    end else if (commit) begin
      staged <= '0;
    end else if (fifo_write) begin
      staged <= staged + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      burst_index    <= '0;
      line_field     <= first_field;
      line_remaining <= cfg_beats;
      need           <= (cfg_beats >= 9'd16) ? 5'd16 : 5'(cfg_beats);
    end else if (fifo_write) begin
      if (commit && beat_last) begin
        burst_index    <= '0;
        line_field     <= line_field + 19'd1;
        line_remaining <= beats_per_line;
        need           <= need_line;
      end else if (commit) begin
        burst_index    <= burst_index + 5'd1;
        line_remaining <= remaining_after;
        need           <= need_after;
      end else begin
        line_remaining <= remaining_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (overflow) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // ==========================================================================
  // Frames and slots
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      base_field      <= cfg_base[31:13];
      blocks_per_line <= cfg_width[11:3];
      beats_per_line  <= cfg_beats;
      frame_height    <= cfg_height;
    end
  end

  always_ff @(posedge clk) begin
    if (close_go && writing) begin
      history_field  <= base_field;
      history_blocks <= blocks_per_line;
      history_beats  <= beats_per_line;
      history_height <= frame_height;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      writing       <= 1'b0;
      dropped       <= 1'b0;
      frame_bad     <= 1'b0;
      close_pending <= 1'b0;
      close_ok      <= 1'b0;
      write_slot    <= 2'd2;
      newest_slot   <= 2'd2;
      slot_valid    <= '0;
      history_ready <= 1'b1;
      frame_done    <= 1'b0;
      frame_quiet   <= 1'b0;
      pending_valid <= 1'b0;
      pending_error <= 1'b0;
      older_owed    <= 1'b0;
      older_valid   <= 1'b0;
      older_error   <= 1'b0;
      aw_count      <= '0;
      b_seen        <= '0;
      b_before      <= '0;
      error_seen    <= '0;
      error_count   <= '0;
      error_taken   <= 1'b0;
      owed          <= 1'b0;
    end else begin
      frame_done  <= close_go;
      b_before    <= b_seen;
      b_seen      <= b_total;
      error_seen  <= b_error;
      error_count <= error_count + 8'(error_step);
      error_taken <= error_now;

      if (commit) begin
        aw_count <= aw_count + 8'd1;
      end

      // Responses
      if (error_closed) begin
        pending_error <= 1'b1;
      end
      if (error_open) begin
        frame_bad <= 1'b1;
      end
      if (complete) begin
        slot_valid[pending_slot] <= !pending_error && !error_closed;
        pending_valid            <= 1'b0;
        history_ready            <= 1'b1;
      end
      if (owed_reached) begin
        owed <= 1'b0;
      end
      if (error_older) begin
        older_error <= 1'b1;
      end
      if (older_complete) begin
        slot_valid[older_slot] <= !older_error && !error_older;
        older_valid            <= 1'b0;
      end
      if (older_reached) begin
        older_owed <= 1'b0;
      end

      // Frame end and abort
      if (enc_valid && enc_frame_end && frame_open && !start) begin
        close_pending <= 1'b1;
        close_ok      <= enc_frame_ok;
      end
      if (abort_now) begin
        close_pending <= 1'b1;
        close_ok      <= 1'b0;
        frame_bad     <= 1'b1;
      end
      if (overflow) begin
        dropped   <= 1'b1;
        frame_bad <= 1'b1;
      end
      if (close_go) begin
        frame_open     <= 1'b0;
        frame_quiet    <= 1'b0;
        close_pending  <= 1'b0;
        owed           <= 1'b1;
        pending_target <= aw_count;
        older_owed     <= owed && !owed_reached;
        older_valid    <= pending_valid && !complete;
        older_slot     <= pending_slot;
        older_target   <= pending_target;
        older_error    <= pending_error || error_closed;
        if (writing) begin
          newest_slot <= write_slot;
        end
        if (writing && close_ok && !frame_bad && !error_open && !start) begin
          pending_valid  <= 1'b1;
          pending_slot   <= write_slot;
          pending_error  <= 1'b0;
          history_ready  <= 1'b0;
        end else begin
          pending_valid <= 1'b0;
          history_ready <= 1'b1;
        end
      end

      // Frame start
      if (start) begin
        frame_open    <= 1'b1;
        frame_quiet   <= !enc_write || !enc_history;
        writing       <= enc_write && run;
        dropped       <= 1'b0;
        frame_bad     <= 1'b0;
        close_pending <= 1'b0;
        close_ok      <= 1'b0;
        if (enc_write && run) begin
          write_slot            <= next_slot;
          slot_valid[next_slot] <= 1'b0;
        end
        if (!enc_write || !enc_history) begin
          slot_valid    <= '0;
          pending_valid <= 1'b0;
          older_valid   <= 1'b0;
          history_ready <= 1'b1;
        end
        if (enc_valid && enc_frame_end) begin
          close_pending <= 1'b1;
          close_ok      <= enc_frame_ok;
        end
      end

      if (invalidate) begin
        slot_valid[invalidate_slot] <= 1'b0;
      end

      // Reset notice. The frame still open or closing is marked bad, so
      // that its close cannot make a slot valid again.
      if (history_drop) begin
        slot_valid    <= '0;
        pending_valid <= 1'b0;
        older_valid   <= 1'b0;
        history_ready <= 1'b1;
        frame_bad     <= 1'b1;
      end

      // Memory side lost
      if (!run) begin
        slot_valid    <= '0;
        pending_valid <= 1'b0;
        older_owed    <= 1'b0;
        older_valid   <= 1'b0;
        history_ready <= 1'b1;
        aw_count      <= '0;
        b_seen        <= '0;
        b_before      <= '0;
        error_seen    <= '0;
        error_count   <= '0;
        error_taken   <= 1'b0;
        owed          <= 1'b0;
        frame_bad     <= 1'b1;
        dropped       <= 1'b1;
      end
    end
  end

  // Busy while a beat, a padding beat, a frame end, an error or a completion
  // is due. Awake while a closed frame is owed responses, so that every
  // sample of the counts is taken and none spans two frames' bursts.
  assign busy = beat_valid || (pad_count != '0) || close_pending || frame_done || complete || error_taken
             || owed;

endmodule
