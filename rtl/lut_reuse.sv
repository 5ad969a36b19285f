// ============================================================================
// lut_reuse.sv  LUT bank address compare, one cycle ahead of the read
// ============================================================================
//
// Bank {pi, pj} of a channel reads the corner whose i and j have that parity,
// at row (odd i ? i >> 1 : (i + 1) >> 1), column alike from j, and plane k:
// the bank's address is a one-to-one function of (row, column, k). For each
// bank this module keeps the (row, column, k) of the last pixel read and
// registers, together with the aligned pixel, whether the next pixel's bank
// address equals it. It runs on the aligned stage's clock, which is clocked
// on the edge that follows every valid aligned pixel, so each read is seen.
// Whether the bank still holds that word (no write or core reset since) is
// the LUT region's last-read-valid flop (lut_address.sv).

module lut_reuse (
  input  logic        clk,

  // Aligned pixel as registered, and the values its register takes next
  input  logic        al_valid,
  input  logic [29:0] al_n0,
  input  logic [29:0] al_n1,
  input  logic [29:0] al_n2,
  input  logic [29:0] next_n0,
  input  logic [29:0] next_n1,
  input  logic [29:0] next_n2,

  // The next aligned pixel's address equals the bank's last read address
  output logic [11:0] same
);

  // Row or column of a bank from a cell index, odd banks (i >> 1), even
  // banks ((i + 1) >> 1)
  function automatic logic [2:0] bank_line(input logic [2:0] index, input bit odd);
    return odd ? 3'(index >> 1) : 3'((4'(index) + 4'd1) >> 1);
  endfunction

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [2:0] cell_i;
    logic [2:0] cell_j;
    logic [2:0] cell_k;
    logic [2:0] next_i;
    logic [2:0] next_j;
    logic [2:0] next_k;

    assign cell_i = al_n2[29 - 10 * c -: 3];
    assign cell_j = al_n1[29 - 10 * c -: 3];
    assign cell_k = al_n0[29 - 10 * c -: 3];
    assign next_i = next_n2[29 - 10 * c -: 3];
    assign next_j = next_n1[29 - 10 * c -: 3];
    assign next_k = next_n0[29 - 10 * c -: 3];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam bit ODD_I = bit'(b / 2);
      localparam bit ODD_J = bit'(b % 2);

      logic [8:0] read_key;
      logic [8:0] next_key;
      logic [8:0] last_key;
      logic [8:0] last_key_next;

      assign read_key = {bank_line(cell_i, ODD_I), bank_line(cell_j, ODD_J), cell_k};
      assign next_key = {bank_line(next_i, ODD_I), bank_line(next_j, ODD_J), next_k};

      // A valid aligned pixel is read (or skipped, at the same address) on
      // the next edge, so it becomes the bank's last read
      assign last_key_next = al_valid ? read_key : last_key;

      always_ff @(posedge clk) begin
        last_key         <= last_key_next;
        same[4 * c + b]  <= next_key == last_key_next;
      end
    end
  end

endmodule
