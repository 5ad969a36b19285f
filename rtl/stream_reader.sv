// ============================================================================
// stream_reader.sv  Prior-frame read bursts and prefetch buffers
// ============================================================================

module stream_reader (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         rst_n,
  input  logic         run,

  // Writer state
  input  logic         history_ready,
  input  logic         frame_done,
  input  logic         frame_started,
  input  logic         frame_quiet,
  input  logic [1:0]   newest_slot,
  input  logic [2:0]   slot_valid,
  input  logic [18:0]  history_field,
  input  logic [8:0]   history_blocks,
  input  logic [8:0]   history_beats,
  input  logic [11:0]  history_height,
  input  logic         history_drop,
  output logic         invalidate,
  output logic [1:0]   invalidate_slot,

  // Read data FIFO
  input  logic [6:0]   fifo_count,
  output logic         fifo_read,
  input  logic [127:0] fifo_data,
  input  logic         fifo_flag,

  // Read commands
  output logic         ar_push,
  output logic [27:0]  ar_command,
  input  logic         ar_ready,

  // History blocks, index 0 for N-1 and 1 for N-2
  input  logic [1:0]   hreq,
  output logic [1:0]   hist_ok,
  output logic [1:0]   hblk_valid,
  output logic [95:0]  hblk [2],
  output logic [1:0]   hmiss,

  output logic         late_toggle,
  output logic         error_toggle,
  output logic         busy
);

  // Epoch
  logic         active;
  logic         quiet;
  logic [1:0]   use_frame;
  logic [1:0]   late;
  logic [1:0]   early_late;
  logic [1:0]   slot [2];
  logic         flush;
  logic         start_epoch;
  logic [1:0]   older_slot;
  logic [3:0]   slot_table;

  // Burst queue, one entry for each issued burst in order
  logic [7:0]   queue_frame;
  logic [7:0]   queue_discard;
  logic [3:0]   queue_length [8];
  logic [3:0]   queue_head;
  logic [3:0]   queue_tail;
  logic [3:0]   head_beat;
  logic         queue_space;
  logic [6:0]   in_flight;

  // Fill stage
  logic         fill_valid;
  logic         fill_frame;
  logic         check_valid;
  logic         check_keep;
  logic         check_frame;
  logic         head_frame;
  logic         head_discard;
  logic         head_last;
  logic [1:0]   fill_blocked;
  logic         fill_write;

  // Issue
  logic         cooldown;
  logic         last_served;
  logic [1:0]   can_issue;
  logic [1:0]   want_issue;
  logic [1:0]   can_now;
  logic [1:0]   want_now;
  logic         issue;
  logic         issue_frame;
  logic [4:0]   length [2];

  // Per-frame counters
  logic [10:0]  issue_count [2];
  logic [10:0]  fill_count [2];
  logic [10:0]  freed [2];
  logic [11:0]  read_line [2];
  logic [18:0]  read_field [2];
  logic [4:0]   read_burst [2];
  logic [8:0]   read_remaining [2];
  logic [1:0]   read_done;

  // Request pipeline
  logic [8:0]   request_block [2];
  logic [10:0]  group_base [2];
  logic [10:0]  line_base [2];
  logic [1:0]   stage1_valid;
  logic [1:0]   stage1_hit;
  logic [1:0]   stage1_phase [2];
  logic [1:0]   stage1_odd_first;
  logic [1:0]   stage1_read_even;
  logic [1:0]   stage1_read_odd;
  logic [7:0]   stage1_even_address [2];
  logic [7:0]   stage1_odd_address [2];
  logic [1:0]   stage2_valid;
  logic [1:0]   stage2_hit;
  logic [1:0]   stage2_phase [2];
  logic [1:0]   stage2_odd_first;

  // ==========================================================================
  // Epoch control
  // ==========================================================================

  // An epoch serves one frame's requests. It starts once the frame just
  // written has all its responses and ends with the next frame's end. It
  // never starts inside a frame, which then runs without history. An
  // epoch that starts on a reset notice uses neither prior frame, since the
  // slots it reads are cleared in the same cycle.
  assign flush       = frame_done || !run;
  assign start_epoch = !active && history_ready && !frame_started && !frame_done && run && (hreq == 2'b00);
  assign older_slot  = (newest_slot == 2'd0) ? 2'd2 : newest_slot - 2'd1;

  // Slot 3 does not exist and never holds a frame
  assign slot_table  = {1'b0, slot_valid};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active     <= 1'b0;
      use_frame  <= '0;
      hist_ok    <= '0;
      early_late <= '0;
    end else if (start_epoch) begin
      active       <= 1'b1;
      use_frame[0] <= slot_table[newest_slot] && !early_late[0] && !history_drop;
      use_frame[1] <= slot_table[older_slot] && !early_late[1] && !history_drop;
      hist_ok[0]   <= slot_table[newest_slot] && !early_late[0] && !history_drop;
      hist_ok[1]   <= slot_table[older_slot] && !early_late[1] && !history_drop;
      early_late   <= '0;
    end else if (!active) begin
      early_late <= early_late | hreq;
    end
  end

  // A frame that cannot use history (bypass or new settings) stops the
  // reads and reports no late data. So does a reset notice, which leaves
  // no slot valid. Bursts already issued still fill the buffers.
  always_ff @(posedge clk) begin
    if (!rst_n || flush || start_epoch) begin
      quiet <= 1'b0;
    end else if (active && (frame_quiet || history_drop)) begin
      quiet <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_epoch) begin
      slot[0] <= newest_slot;
      slot[1] <= older_slot;
    end
  end

  // ==========================================================================
  // Read commands
  // ==========================================================================

  assign queue_space = (queue_tail - queue_head) != 4'd8;

  for (genvar k = 0; k < 2; k++) begin : g_want
    logic [10:0] occupancy;
    assign length[k]   = (read_remaining[k] >= 9'd16) ? 5'd16 : 5'(read_remaining[k]);
    assign occupancy   = issue_count[k] - freed[k];
    assign want_now[k] = active && !quiet && use_frame[k] && !late[k] && !read_done[k] && (occupancy + 11'(length[k]) <= 11'd512);
    assign can_now[k]  = want_now[k] && (in_flight + 7'(length[k]) <= 7'd64) && queue_space && ar_ready;
  end

  // The issue flags are registered, so an issue is followed by a quiet
  // cycle that lets them catch up with the counters it changed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      can_issue  <= '0;
      want_issue <= '0;
    end else begin
      can_issue  <= can_now;
      want_issue <= want_now;
    end
  end

  assign issue       = !cooldown && active && !quiet && !flush && ((can_issue[0] && !late[0]) || (can_issue[1] && !late[1]));
  assign issue_frame = (can_issue[1] && !late[1]) && (!(can_issue[0] && !late[0]) || !last_served);
  assign ar_push     = issue;
  assign ar_command  = {read_field[issue_frame], read_burst[issue_frame], 4'(length[issue_frame] - 5'd1)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cooldown    <= 1'b0;
      last_served <= 1'b0;
    end else begin
      cooldown <= issue;
      if (issue) begin
        last_served <= issue_frame;
      end
    end
  end

  // ==========================================================================
  // Burst queue and fill
  // ==========================================================================

  assign head_frame   = queue_frame[queue_head[2:0]];
  assign head_discard = queue_discard[queue_head[2:0]] || flush || !active || late[head_frame];
  assign head_last    = (head_beat == queue_length[queue_head[2:0]]);
  assign fill_blocked[0] = fill_count[0][0] ? stage1_read_odd[0] : stage1_read_even[0];
  assign fill_blocked[1] = fill_count[1][0] ? stage1_read_odd[1] : stage1_read_even[1];
  assign fill_write   = fill_valid && !fill_blocked[fill_frame];
  assign fifo_read    = run && (fifo_count != '0) && (!fill_valid || fill_write);

  always_ff @(posedge clk) begin
    if (issue) begin
      queue_frame[queue_tail[2:0]]  <= issue_frame;
      queue_length[queue_tail[2:0]] <= 4'(length[issue_frame] - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_discard <= '0;
      head_beat     <= '0;
      in_flight     <= '0;
    end else begin
      in_flight <= in_flight + (issue ? 7'(length[issue_frame]) : 7'd0) - 7'(fifo_read);
      if (frame_done) begin
        queue_discard <= '1;
      end
      if (issue) begin
        queue_tail                     <= queue_tail + 4'd1;
        queue_discard[queue_tail[2:0]] <= 1'b0;
      end
      if (fifo_read) begin
        if (head_last) begin
          head_beat  <= '0;
          queue_head <= queue_head + 4'd1;
        end else begin
          head_beat <= head_beat + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_valid  <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      if (fifo_read) begin
        fill_valid <= !head_discard;
      end else if (fill_write) begin
        fill_valid <= 1'b0;
      end
      check_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      fill_frame  <= head_frame;
      check_frame <= head_frame;
      check_keep  <= !queue_discard[queue_head[2:0]];
    end
  end

  // A read error is reported, and its slot is dropped for later frames,
  // while the beat itself is still used.
  assign invalidate      = check_valid && check_keep && fifo_flag;
  assign invalidate_slot = slot[check_frame];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_toggle <= 1'b0;
    end else if (check_valid && fifo_flag) begin
      error_toggle <= !error_toggle;
    end
  end

  // ==========================================================================
  // Per-frame counters, requests and buffers
  // ==========================================================================

  logic [1:0] first_miss;

  for (genvar k = 0; k < 2; k++) begin : g_frame
    logic [1:0]   phase;
    logic [10:0]  first_beat;
    logic [10:0]  last_beat;
    logic [10:0]  margin;
    logic         two_beats;
    logic         serve;
    logic         hit;
    logic [10:0]  second_beat;
    logic         issue_here;
    logic         even_write;
    logic         odd_write;
    logic [127:0] even_data;
    logic [127:0] odd_data;
    logic [127:0] first_data;
    logic [127:0] second_data;

    // Block position
    assign phase       = request_block[k][1:0];
    assign first_beat  = group_base[k] + ((phase == 2'd2) ? 11'd1 : (phase == 2'd3) ? 11'd2 : 11'd0);
    assign two_beats   = (phase == 2'd1) || (phase == 2'd2);
    assign last_beat   = first_beat + 11'(two_beats);
    assign second_beat = first_beat + 11'd1;
    assign margin      = fill_count[k] - last_beat;
    assign serve       = active && use_frame[k] && !late[k];
    assign hit         = serve && (margin != '0) && !margin[10];
    assign first_miss[k] = hreq[k] && serve && !hit;
    assign issue_here  = issue && (issue_frame == k);

    // Read bursts
    always_ff @(posedge clk) begin
      if (!rst_n || start_epoch) begin
        issue_count[k]    <= '0;
        read_line[k]      <= '0;
        read_field[k]     <= history_field + {5'd0, (k == 0) ? newest_slot : older_slot, 12'd0};
        read_burst[k]     <= '0;
        read_remaining[k] <= history_beats;
      end else if (issue_here) begin
        issue_count[k] <= issue_count[k] + 11'(length[k]);
        if (read_remaining[k] == 9'(length[k])) begin
          read_line[k]      <= read_line[k] + 12'd1;
          read_field[k]     <= read_field[k] + 19'd1;
          read_burst[k]     <= '0;
          read_remaining[k] <= history_beats;
        end else begin
          read_burst[k]     <= read_burst[k] + 5'd1;
          read_remaining[k] <= read_remaining[k] - 9'(length[k]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !active) begin
        read_done[k] <= 1'b0;
        late[k]      <= 1'b0;
      end else begin
        if (issue_here && (read_remaining[k] == 9'(length[k])) && (read_line[k] == history_height - 12'd1)) begin
          read_done[k] <= 1'b1;
        end
        if (first_miss[k]) begin
          late[k] <= 1'b1;
        end
      end
    end

    // Fill
    always_ff @(posedge clk) begin
      if (!rst_n || start_epoch) begin
        fill_count[k] <= '0;
      end else if (fill_write && (fill_frame == k)) begin
        fill_count[k] <= fill_count[k] + 11'd1;
      end
    end

    // Request position. Beats behind the current group are released one
    // cycle after the position moves, once the read of the last block
    // that used them has been made.
    always_ff @(posedge clk) begin
      if (!rst_n || start_epoch) begin
        request_block[k] <= '0;
        group_base[k]    <= '0;
        line_base[k]     <= '0;
        freed[k]         <= '0;
      end else begin
        freed[k] <= group_base[k];
        if (hreq[k] && serve) begin
          if (request_block[k] == history_blocks - 9'd1) begin
            request_block[k] <= '0;
            line_base[k]     <= line_base[k] + 11'(history_beats);
            group_base[k]    <= line_base[k] + 11'(history_beats);
          end else begin
            request_block[k] <= request_block[k] + 9'd1;
            if (phase == 2'd3) begin
              group_base[k] <= group_base[k] + 11'd3;
            end
          end
        end
      end
    end

    // Read stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_valid[k] <= 1'b0;
        stage1_hit[k]   <= 1'b0;
        stage1_read_even[k] <= 1'b0;
        stage1_read_odd[k]  <= 1'b0;
      end else begin
        stage1_valid[k]     <= hreq[k];
        stage1_hit[k]       <= hreq[k] && hit;
        stage1_read_even[k] <= hreq[k] && hit && (two_beats || !first_beat[0]);
        stage1_read_odd[k]  <= hreq[k] && hit && (two_beats || first_beat[0]);
      end
    end

    always_ff @(posedge clk) begin
      if (hreq[k]) begin
        stage1_phase[k]        <= phase;
        stage1_odd_first[k]    <= first_beat[0];
        stage1_even_address[k] <= second_beat[8:1];
        stage1_odd_address[k]  <= first_beat[8:1];
      end
    end

    // Buffers, even beats in one macro and odd beats in the other. A
    // request read takes the macro and the fill waits a cycle.
    assign even_write = fill_valid && (fill_frame == k) && !fill_count[k][0] && !stage1_read_even[k];
    assign odd_write  = fill_valid && (fill_frame == k) && fill_count[k][0] && !stage1_read_odd[k];

    sram_256x128 u_even (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce    (stage1_read_even[k] || even_write),
      .we    (!stage1_read_even[k]),
      .addr  (stage1_read_even[k] ? stage1_even_address[k] : fill_count[k][8:1]),
      .wdata (fifo_data),
      .rdata (even_data)
    );

    sram_256x128 u_odd (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce    (stage1_read_odd[k] || odd_write),
      .we    (!stage1_read_odd[k]),
      .addr  (stage1_read_odd[k] ? stage1_odd_address[k] : fill_count[k][8:1]),
      .wdata (fifo_data),
      .rdata (odd_data)
    );

    // Answer stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage2_valid[k] <= 1'b0;
        stage2_hit[k]   <= 1'b0;
      end else begin
        stage2_valid[k] <= stage1_valid[k];
        stage2_hit[k]   <= stage1_hit[k];
      end
    end

    always_ff @(posedge clk) begin
      if (stage1_valid[k]) begin
        stage2_phase[k]     <= stage1_phase[k];
        stage2_odd_first[k] <= stage1_odd_first[k];
      end
    end

    assign first_data  = stage2_odd_first[k] ? odd_data : even_data;
    assign second_data = stage2_odd_first[k] ? even_data : odd_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hblk_valid[k] <= 1'b0;
        hmiss[k]      <= 1'b0;
      end else begin
        hblk_valid[k] <= stage2_valid[k] && stage2_hit[k];
        hmiss[k]      <= stage2_valid[k] && !stage2_hit[k];
      end
    end

    always_ff @(posedge clk) begin
      if (stage2_valid[k]) begin
        case (stage2_phase[k])
          2'd0:    hblk[k] <= first_data[95:0];
          2'd1:    hblk[k] <= {second_data[63:0], first_data[127:96]};
          2'd2:    hblk[k] <= {second_data[31:0], first_data[127:64]};
          default: hblk[k] <= first_data[127:32];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_toggle <= 1'b0;
    end else if ((first_miss != 2'b00) && !quiet) begin
      late_toggle <= !late_toggle;
    end
  end

  assign busy = (stage1_valid != '0) || (stage2_valid != '0) || (hblk_valid != '0) || (hmiss != '0)
             || fill_valid || check_valid || cooldown || (want_issue != '0) || (!active && history_ready && !frame_started && run);

endmodule
