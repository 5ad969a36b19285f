// ============================================================================
// vin_fifo.sv  Input pixel FIFO from pix_in_clk to core_clk
// ============================================================================

module vin_fifo (
  // Video side
  input  logic        pix_in_clk,
  input  logic        pix_in_rst_n,
  input  logic        pix_in_rst_async_n,
  input  logic        vin_valid,
  input  logic [59:0] vin_data,
  input  logic        vin_sof,
  input  logic        vin_eol,
  input  logic        vin_vblank,

  // Core side
  input  logic        core_clk,
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        core_rst_n,
  input  logic        core_rst_async_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_running,
  output logic        has_data
);

  logic        write_ready;
  logic        write_run;
  logic        write_clear;
  logic        read_ready;
  logic        read_run;
  logic        read_dirty;

  logic        capture_valid;
  logic [62:0] capture_word;
  logic        lost_pending;
  logic [7:0]  write_ptr;
  logic [7:0]  write_ptr_next;
  logic [7:0]  write_gray;
  logic [7:0]  write_gray_sync;
  logic        write_full;
  logic        write_enable;

  logic [7:0]  read_ptr;
  logic [7:0]  read_ptr_next;
  logic [7:0]  read_gray;
  logic [7:0]  read_gray_sync;
  logic        read_pending;
  logic        fetch;
  logic        fetch_valid;
  logic [63:0] fetch_data;
  logic        head_load;
  logic        head_valid;
  logic [63:0] head_data;
  logic        pop;

  // ==========================================================================
  // Write side (pix_in_clk)
  // ==========================================================================

  // Port capture
  always_ff @(posedge pix_in_clk) begin
    if (!pix_in_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= vin_valid;
    end
  end

  always_ff @(posedge pix_in_clk) begin
    if (vin_vblank) begin
      capture_word <= {1'b1, 2'b00, 28'd0, vin_data[31:0]};
    end else begin
      capture_word <= {1'b0, vin_eol, vin_sof, vin_data};
    end
  end

  // Restart handshake
  fifo_restart u_write_restart (
    .clk        (pix_in_clk),
    .rst_n      (pix_in_rst_n),
    .peer_rst_n (core_rst_async_n),
    .hold       (1'b0),
    .peer_ready (read_ready),
    .ready_out  (write_ready),
    .run        (write_run),
    .clear      (write_clear)
  );

  sync_2ff #(.WIDTH(8)) u_read_gray_sync (
    .clk (pix_in_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Full when the pointers differ only in the two top Gray bits
  assign write_full     = (write_gray == {~read_gray_sync[7:6], read_gray_sync[5:0]});
  assign write_enable   = capture_valid && write_run && !write_full;
  assign write_ptr_next = write_ptr + 8'd1;

  // Write pointer and lost flag
  always_ff @(posedge pix_in_clk) begin
    if (!pix_in_rst_n || write_clear) begin
      write_ptr    <= 8'd0;
      write_gray   <= 8'd0;
      lost_pending <= 1'b0;
    end else if (write_enable) begin
      write_ptr    <= write_ptr_next;
      write_gray   <= write_ptr_next ^ (write_ptr_next >> 1);
      lost_pending <= 1'b0;
    end else if (capture_valid && write_run) begin
      lost_pending <= 1'b1;
    end
  end

  fifo_ram_128x64 u_ram (
    .wclk  (pix_in_clk),
    .wen   (write_enable),
    .waddr (write_ptr[6:0]),
    .wdata ({lost_pending, capture_word}),
    .rclk  (clk),
    .ren   (fetch),
    .raddr (read_ptr[6:0]),
    .rdata (fetch_data),
    .scan_mode (scan_mode)
  );

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================

  sync_2ff #(.WIDTH(8)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // The read pointer and head register sit on the gated clock, so the
  // handshake is held until they are clear, and has_data wakes the region
  // to clear them.
  assign read_dirty = (read_gray != 8'd0) || fetch_valid || head_valid;

  fifo_restart u_read_restart (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .peer_rst_n (pix_in_rst_async_n),
    .hold       (read_dirty),
    .peer_ready (write_ready),
    .ready_out  (read_ready),
    .run        (read_run),
    .clear      ()
  );

  // Show-ahead fetch
  assign read_pending  = (read_gray != write_gray_sync);
  assign pop           = rd_pop && rd_valid;
  assign head_load     = !head_valid || pop;
  assign fetch         = read_run && read_pending && (!fetch_valid || head_load);
  assign read_ptr_next = read_ptr + 8'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !read_run) begin
      read_ptr    <= 8'd0;
      read_gray   <= 8'd0;
      fetch_valid <= 1'b0;
      head_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr  <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
      if (fetch) begin
        fetch_valid <= 1'b1;
      end else if (head_load) begin
        fetch_valid <= 1'b0;
      end
      if (head_load) begin
        head_valid <= fetch_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && fetch_valid) begin
      head_data <= fetch_data;
    end
  end

  assign rd_valid   = head_valid && read_run;
  assign rd_data    = head_data;
  assign rd_running = read_run;

  // Occupancy for the clock controller
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      has_data <= 1'b0;
    end else if (read_run) begin
      has_data <= read_pending || fetch_valid || head_valid;
    end else begin
      has_data <= read_dirty;
    end
  end

endmodule
