// ============================================================================
// interp_stages.sv  Interpolator stage pairs against release 3.0
// ============================================================================

module interp_stages #(
  parameter int FRAC_BITS = dholak_pkg::FRAC_BITS
) (
  input  logic [9:0]           low,
  input  logic [9:0]           high,
  input  logic [FRAC_BITS-1:0] fraction,
  input  logic [9:0]           raw,
  input  logic [9:0]           value,
  input  logic [7:0]           weight,
  output logic [6:0]           lerp_differs,
  output logic [6:0]           blend_differs
);

  localparam int SUM_BITS   = 10 + FRAC_BITS;
  localparam int BLEND_BITS = 18;
  localparam int MAX_ROWS   = 9;
  localparam int MAX_LEVEL  = 4;

  typedef logic [MAX_LEVEL:0][MAX_ROWS-1:0][BLEND_BITS-1:0] tree_t;

  // Both modules are here for their functions and widths only
  interp_channel #(
    .FRAC_BITS (FRAC_BITS)
  ) u_candidate (
    .clk         (1'b0),
    .corners     ('0),
    .fraction_n  ('0),
    .fraction_n1 ('0),
    .fraction_n2 ('0),
    .raw         ('0),
    .weight      ('0),
    .result      ()
  );

  interp_channel_reference #(
    .FRAC_BITS (FRAC_BITS)
  ) u_reference (
    .clk         (1'b0),
    .corners     ('0),
    .fraction_n  ('0),
    .fraction_n1 ('0),
    .fraction_n2 ('0),
    .raw         ('0),
    .weight      ('0),
    .result      ()
  );

  function automatic logic [BLEND_BITS-1:0] level_total(
    input logic [MAX_ROWS-1:0][BLEND_BITS-1:0] rows
  );
    logic [BLEND_BITS-1:0] total;
    total = '0;
    for (int row = 0; row < MAX_ROWS; row++) begin
      total = total + rows[row];
    end
    return total;
  endfunction

  // The bits of a row that the candidate's register keeps, by its own bounds
  function automatic logic [BLEND_BITS-1:0] kept_bits(
    input logic [BLEND_BITS-1:0] row,
    input int                    top,
    input int                    bottom
  );
    logic [BLEND_BITS-1:0] mask;
    mask = ((BLEND_BITS'(1) << (top + 1)) - BLEND_BITS'(1)) & ~((BLEND_BITS'(1) << bottom) - BLEND_BITS'(1));
    return row & mask;
  endfunction

  // ==========================================================================
  // Lerp
  // ==========================================================================

  // Each check is small enough for SAT sweeping, and together they chain
  // the reference's stages 2 and 3 to the candidate's:
  //   0      release 3.0's product equals the total of the level 0 rows
  //   1 to 4 every compressor level keeps the total of its rows
  //   5      the registered sum and carry bits keep the last level's total
  //          modulo 2^SUM_BITS, so no bit that the sum stage needs is lost
  //   6      the candidate's sum stage gives release 3.0's sum stage result
  //          for the registered pair's total
  tree_t               lerp_tree;
  logic [SUM_BITS-1:0] lerp_sum_row;
  logic [SUM_BITS-1:0] lerp_carry_row;
  logic [SUM_BITS-1:0] lerp_pair_total;

  assign lerp_tree       = u_candidate.compress(u_candidate.lerp_rows(low, high, fraction), FRAC_BITS, 1'b0);
  assign lerp_sum_row    = SUM_BITS'(kept_bits(lerp_tree[MAX_LEVEL][0], u_candidate.LERP_SUM_TOP, 0));
  assign lerp_carry_row  = SUM_BITS'(kept_bits(lerp_tree[MAX_LEVEL][1], u_candidate.LERP_CARRY_TOP,
                                               u_candidate.LERP_CARRY_LOW));
  assign lerp_pair_total = lerp_sum_row + lerp_carry_row;

  assign lerp_differs[0] = (SUM_BITS'(level_total(lerp_tree[0])) != u_reference.lerp_product(low, high, fraction));

  for (genvar level = 0; level < MAX_LEVEL; level++) begin : g_lerp_level
    assign lerp_differs[1 + level] = (level_total(lerp_tree[level]) != level_total(lerp_tree[level + 1]));
  end

  assign lerp_differs[5] = (SUM_BITS'(level_total(lerp_tree[MAX_LEVEL])) != lerp_pair_total);
  assign lerp_differs[6] = (u_candidate.lerp_sum(lerp_sum_row, lerp_carry_row >> u_candidate.LERP_CARRY_LOW, low)
                            != u_reference.lerp_sum(lerp_pair_total, low));

  // ==========================================================================
  // Blend
  // ==========================================================================

  // The same chain for stages 9 and 10, whose sums both designs write in
  // line. Check 0 counts the candidate's rounding row with the product.
  tree_t                 blend_tree;
  logic [BLEND_BITS-1:0] blend_sum_row;
  logic [BLEND_BITS-1:0] blend_carry_row;
  logic [BLEND_BITS-1:0] blend_pair_total;
  logic [9:0]            raw_blend;
  logic [BLEND_BITS-1:0] blend_total;
  logic [BLEND_BITS-1:0] blend_total_reference;

  assign raw_blend        = (&weight) ? value : raw;
  assign blend_tree       = u_candidate.compress(u_candidate.blend_rows(raw, value, weight), 9, 1'b0);
  assign blend_sum_row    = kept_bits(blend_tree[MAX_LEVEL][0], u_candidate.BLEND_SUM_TOP, 0);
  assign blend_carry_row  = kept_bits(blend_tree[MAX_LEVEL][1], u_candidate.BLEND_CARRY_TOP,
                                      u_candidate.BLEND_CARRY_LOW);
  assign blend_pair_total = blend_sum_row + blend_carry_row;

  assign blend_total           = u_candidate.add_three(blend_sum_row, blend_carry_row, BLEND_BITS'(raw_blend));
  assign blend_total_reference = blend_pair_total + BLEND_BITS'(raw_blend);

  assign blend_differs[0] = (level_total(blend_tree[0])
                             != u_reference.blend_product(raw, value, weight) + BLEND_BITS'(128));

  for (genvar level = 0; level < MAX_LEVEL; level++) begin : g_blend_level
    assign blend_differs[1 + level] = (level_total(blend_tree[level]) != level_total(blend_tree[level + 1]));
  end

  assign blend_differs[5] = (level_total(blend_tree[MAX_LEVEL]) != blend_pair_total);
  assign blend_differs[6] = (blend_total[BLEND_BITS-1:8] != blend_total_reference[BLEND_BITS-1:8]);

endmodule
