// ============================================================================
// lut_address.sv  LUT bank addresses, fractions and write mux
// ============================================================================

module lut_address #(
  parameter int FRAC_BITS = dholak_pkg::FRAC_BITS
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      al_valid,
  input  logic [11:0]               al_same,
  input  logic [29:0]               al_n0,
  input  logic [29:0]               al_n1,
  input  logic [29:0]               al_n2,

  input  logic                      lw_valid,
  input  logic [1:0]                lw_channel,
  input  logic [1:0]                lw_bank,
  input  logic [7:0]                lw_addr,
  input  logic [19:0]               lw_data,

  output logic [11:0]               bank_ce,
  output logic [11:0]               bank_we,
  output logic [11:0][7:0]          bank_addr,
  output logic [19:0]               bank_wdata,

  output logic [2:0]                parity_i,
  output logic [2:0]                parity_j,
  output logic [2:0][FRAC_BITS-1:0] fraction_n,
  output logic [2:0][FRAC_BITS-1:0] fraction_n1,
  output logic [2:0][FRAC_BITS-1:0] fraction_n2
);

  logic [2:0][2:0]      cell_i;
  logic [2:0][2:0]      cell_j;
  logic [2:0][2:0]      cell_k;
  logic [11:0][7:0]     read_addr;
  logic [11:0]          write_select;
  logic [11:0]          read_valid;
  logic [11:0]          skip;

  // Bank {pi, pj} holds the corner whose i and j have that parity, at cell
  // row x 5 + column. For an even bank the corner row is (i + 1) >> 1 and for
  // an odd bank i >> 1, and the column follows j alike. The cell is read from
  // a table of i and j, since synthesis maps the sum to a chain of adders at
  // the far end of the wire from the aligned stage.
  function automatic logic [63:0][4:0] cell_table(input bit odd_i, input bit odd_j);
    int row;
    int column;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        row    = odd_i ? i / 2 : (i + 1) / 2;
        column = odd_j ? j / 2 : (j + 1) / 2;
        cell_table[8 * i + j] = 5'(5 * row + column);
      end
    end
  endfunction

  for (genvar c = 0; c < 3; c++) begin : g_channel

    // Cell indexes, red in the top bits
    assign cell_i[c] = al_n2[29 - 10 * c -: 3];
    assign cell_j[c] = al_n1[29 - 10 * c -: 3];
    assign cell_k[c] = al_n0[29 - 10 * c -: 3];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam int               BANK  = 4 * c + b;
      localparam logic [63:0][4:0] CELLS = cell_table(1'(b / 2), 1'(b % 2));

      // Read address
      assign read_addr[BANK] = {CELLS[{cell_i[c], cell_j[c]}], cell_k[c]};

      // A pixel takes every bank, and a write is made only in a cycle without
      // one. A bank whose address repeats that of its own last read, with no
      // write or core reset since, is not read: its read port still holds
      // the word.
      assign write_select[BANK] = lw_valid && (lw_channel == 2'(c)) && (lw_bank == 2'(b));
      assign skip[BANK]         = read_valid[BANK] && al_same[BANK];
      assign bank_we[BANK]      = !al_valid && write_select[BANK];
      assign bank_ce[BANK]      = al_valid ? !skip[BANK] : write_select[BANK];
      assign bank_addr[BANK]    = al_valid ? read_addr[BANK] : lw_addr;
    end
  end

  assign bank_wdata = lw_data;

  // Last-read-valid flop of each bank: cleared by a core reset and by a
  // write to the bank, set by a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      for (int b = 0; b < 12; b++) begin
        if (bank_we[b]) begin
          read_valid[b] <= 1'b0;
        end else if (al_valid) begin
          read_valid[b] <= 1'b1;
        end
      end
    end
  end

  // LUT address register, beside the banks' own address latches
  always_ff @(posedge clk) begin
    parity_i    <= {cell_i[2][0], cell_i[1][0], cell_i[0][0]};
    parity_j    <= {cell_j[2][0], cell_j[1][0], cell_j[0][0]};
    fraction_n  <= {al_n0[6 -: FRAC_BITS], al_n0[16 -: FRAC_BITS], al_n0[26 -: FRAC_BITS]};
    fraction_n1 <= {al_n1[6 -: FRAC_BITS], al_n1[16 -: FRAC_BITS], al_n1[26 -: FRAC_BITS]};
    fraction_n2 <= {al_n2[6 -: FRAC_BITS], al_n2[16 -: FRAC_BITS], al_n2[26 -: FRAC_BITS]};
  end

endmodule
