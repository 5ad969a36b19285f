// ============================================================================
// lut_banks.sv  LUT bank macros and corner-rotate crossbar
// ============================================================================

module lut_banks (
  input  logic                  clk,
  input  logic                  scan_mode,

  input  logic [11:0]           bank_ce,
  input  logic [11:0]           bank_we,
  input  logic [11:0][7:0]      bank_addr,
  input  logic [19:0]           bank_wdata,

  input  logic [2:0]            parity_i,
  input  logic [2:0]            parity_j,

  output logic [2:0][3:0][19:0] corners
);

  logic [11:0][31:0] bank_rdata;

  // Banks, four per channel, indexed {i[0], j[0]}
  for (genvar b = 0; b < 12; b++) begin : g_bank
    sram_256x32 u_bank (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata ({12'd0, bank_wdata}),
      .rdata (bank_rdata[b])
    );
  end

  // Corner-rotate crossbar
  // Corner {a, b} sits in bank {i[0] ^ a, j[0] ^ b}, so two levels of 2:1
  // muxes are all that lie between the macro outputs and the corner register.
  logic [2:0][3:0][19:0] swapped;
  logic [2:0][3:0][19:0] rotated;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    for (genvar corner = 0; corner < 4; corner++) begin : g_corner
      assign swapped[c][corner] = parity_j[c] ? bank_rdata[4 * c + (corner ^ 1)][19:0]
                                              : bank_rdata[4 * c + corner][19:0];
      assign rotated[c][corner] = parity_i[c] ? swapped[c][corner ^ 2] : swapped[c][corner];
    end
  end

  // Corner register
  always_ff @(posedge clk) begin
    corners <= rotated;
  end

endmodule
