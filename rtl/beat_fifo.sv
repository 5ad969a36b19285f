// ============================================================================
// beat_fifo.sv  Two-clock 64-beat FIFO of 128-bit AXI beats
// ============================================================================

module beat_fifo (
  // Write side
  input  logic         write_clk,
  input  logic         write_sync_clk,
  input  logic         write_rst_n,
  input  logic         write_run,
  input  logic         write_clear,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  input  logic         write_flag,
  input  logic         write_commit,
  input  logic         write_discard,
  output logic [6:0]   write_space,

  // Read side
  input  logic         read_clk,
  input  logic         read_sync_clk,
  input  logic         read_rst_n,
  input  logic         read_run,
  input  logic         read_clear,
  input  logic         read_enable,
  output logic [127:0] read_data,
  output logic         read_flag,
  output logic [6:0]   read_count,

  input  logic         scan_mode
);

  logic [6:0]  fill_pointer;
  logic [6:0]  commit_pointer;
  logic [6:0]  publish_pointer;
  logic [6:0]  publish_next;
  logic [6:0]  commit_gray;
  logic [6:0]  fill_next;
  logic [6:0]  commit_next;
  logic [6:0]  read_view;
  logic [6:0]  read_pointer;
  logic [6:0]  read_gray;
  logic [6:0]  read_next;
  logic [6:0]  commit_view;
  logic [63:0] flags;

  logic ram_write_clk;
  logic ram_read_clk;

  // The two halves share every enable, so each side of the pair has one
  // clock gate, which passes the clock only in a cycle that writes or reads
  // and on every cycle while scan_mode is high
  clock_gate u_write_gate (
    .clk       (write_clk),
    .enable    (write_enable),
    .scan_mode (scan_mode),
    .gated_clk (ram_write_clk)
  );

  clock_gate u_read_gate (
    .clk       (read_clk),
    .enable    (read_enable),
    .scan_mode (scan_mode),
    .gated_clk (ram_read_clk)
  );

  // Storage
  fifo_ram_64x64 u_ram_low (
    .wclk  (ram_write_clk),
    .wen   (write_enable),
    .waddr (fill_pointer[5:0]),
    .wdata (write_data[63:0]),
    .rclk  (ram_read_clk),
    .ren   (read_enable),
    .raddr (read_pointer[5:0]),
    .rdata (read_data[63:0])
  );

  fifo_ram_64x64 u_ram_high (
    .wclk  (ram_write_clk),
    .wen   (write_enable),
    .waddr (fill_pointer[5:0]),
    .wdata (write_data[127:64]),
    .rclk  (ram_read_clk),
    .ren   (read_enable),
    .raddr (read_pointer[5:0]),
    .rdata (read_data[127:64])
  );

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      flags[fill_pointer[5:0]] <= write_flag;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_flag <= flags[read_pointer[5:0]];
    end
  end

  // Write pointers
  // Beats are written at the fill pointer and reach the read side only once
  // committed, so a discarded burst never crosses.
  assign fill_next   = write_discard ? commit_pointer : fill_pointer + 7'(write_enable);
  assign commit_next = write_commit ? fill_next : commit_pointer;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      fill_pointer   <= '0;
      commit_pointer <= '0;
    end else begin
      fill_pointer   <= fill_next;
      commit_pointer <= commit_next;
    end
  end

  // A commit moves the pointer by a whole burst, which would change several
  // Gray bits in one edge. The crossing pointer follows it one beat a cycle on
  // the ungated clock, so it changes one bit at a time and still catches up
  // while the region sleeps.
  assign publish_next = publish_pointer + 7'd1;

  always_ff @(posedge write_sync_clk) begin
    if (!write_rst_n || write_clear) begin
      publish_pointer <= '0;
      commit_gray     <= '0;
    end else if (publish_pointer != commit_pointer) begin
      publish_pointer <= publish_next;
      commit_gray     <= publish_next ^ (publish_next >> 1);
    end
  end

  pointer_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk   (write_sync_clk),
    .rst_n (write_rst_n),
    .run   (write_run),
    .gray  (read_gray),
    .value (read_view)
  );

  assign write_space = 7'd64 - (fill_pointer - read_view);

  // Read pointer
  assign read_next = read_pointer + 7'(read_enable);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  pointer_sync #(
    .WIDTH (7)
  ) u_commit_sync (
    .clk   (read_sync_clk),
    .rst_n (read_rst_n),
    .run   (read_run),
    .gray  (commit_gray),
    .value (commit_view)
  );

  assign read_count = commit_view - read_pointer;

endmodule
