// ============================================================================
// command_fifo.sv  Two-clock flop FIFO for burst commands
// ============================================================================

module command_fifo #(
  parameter int WIDTH = 28,
  parameter int DEPTH = 4
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_sync_clk,
  input  logic             write_rst_n,
  input  logic             write_run,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_run,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] write_gray;
  logic [INDEX_BITS:0] write_view;
  logic [INDEX_BITS:0] read_pointer;
  logic [INDEX_BITS:0] read_gray;
  logic [INDEX_BITS:0] read_view;
  logic [INDEX_BITS:0] write_next;
  logic [INDEX_BITS:0] read_next;

  // Write pointer
  assign write_next = write_pointer + (INDEX_BITS + 1)'(write_enable);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= write_data;
    end
  end

  pointer_sync #(
    .WIDTH (INDEX_BITS + 1)
  ) u_read_sync (
    .clk   (write_sync_clk),
    .rst_n (write_rst_n),
    .run   (write_run),
    .gray  (read_gray),
    .value (read_view)
  );

  assign write_ready = write_run && !((write_pointer[INDEX_BITS] != read_view[INDEX_BITS]) &&
                                     (write_pointer[INDEX_BITS-1:0] == read_view[INDEX_BITS-1:0]));

  // Read pointer
  assign read_next = read_pointer + (INDEX_BITS + 1)'(read_enable);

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
    .WIDTH (INDEX_BITS + 1)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .run   (read_run),
    .gray  (write_gray),
    .value (write_view)
  );

  // An entry is read only after its pointer has crossed, so it is stable
  assign read_valid = read_run && (write_view != read_pointer);
  assign read_data  = entries[read_pointer[INDEX_BITS-1:0]];

endmodule
