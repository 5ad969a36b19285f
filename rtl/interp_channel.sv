// ============================================================================
// interp_channel.sv  Trilinear interpolation, clamp and blend, one channel
// ============================================================================

module interp_channel #(
  parameter int FRAC_BITS = dholak_pkg::FRAC_BITS
) (
  input  logic                 clk,

  input  logic [3:0][19:0]     corners,
  input  logic [FRAC_BITS-1:0] fraction_n,
  input  logic [FRAC_BITS-1:0] fraction_n1,
  input  logic [FRAC_BITS-1:0] fraction_n2,

  input  logic [9:0]           raw,
  input  logic [7:0]           weight,

  output logic [9:0]           result
);

  localparam int SUM_BITS   = 10 + FRAC_BITS;
  localparam int BLEND_BITS = 18;

  // ==========================================================================
  // Carry-save products
  // ==========================================================================

  // Every lerp and the blend use the select form
  //   a x (2^F - f) + b x f = a + sum over m of 2^m x (f[m] ? b : a),
  // which needs no difference b - a ahead of the product. Offsets are kept
  // in offset binary (sign bit inverted), so every operand is unsigned.
  //
  // A product stage reduces its shifted operands to a sum row and a carry
  // row, and the next stage adds them to the low point. Rows are modulo
  // 2^BLEND_BITS, and each register keeps them modulo 2^SUM_BITS or
  // 2^BLEND_BITS. Both are exact because a lerp total stays below 1023 x 2^F
  // and the blend total below 2^18, and the result is taken from bits that
  // are all below that modulus.
  localparam int ROW_BITS  = BLEND_BITS;
  localparam int MAX_ROWS  = 9;
  localparam int MAX_LEVEL = 4;

  typedef logic [ROW_BITS-1:0]                             row_t;
  typedef logic [MAX_ROWS-1:0][ROW_BITS-1:0]               rows_t;
  typedef logic [MAX_LEVEL:0][MAX_ROWS-1:0][ROW_BITS-1:0] tree_t;

  function automatic row_t majority(input row_t a, input row_t b, input row_t c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Rows of 3:2 compressors, four levels at most (9 rows). Each level takes
  // the rows in threes from the front and passes the last one or two on, and
  // a level with two rows left passes both. Rows 0 and 1 of the last level
  // are the sum and the carry. With track_bits set the rows are masks of the
  // bits that can be 1, so the same tree gives the register widths, and no
  // register bit is constant.
  function automatic tree_t compress(input rows_t rows, input int count, input logic track_bits);
    tree_t tree;
    int    groups;
    tree    = '0;
    tree[0] = rows;
    for (int level = 0; level < MAX_LEVEL; level++) begin
      groups = (count > 2) ? count / 3 : 0;
      for (int group = 0; group < MAX_ROWS / 3; group++) begin
        if (group < groups) begin
          if (track_bits) begin
            tree[level + 1][2 * group] = tree[level][3 * group]
                                       | tree[level][3 * group + 1]
                                       | tree[level][3 * group + 2];
          end else begin
            tree[level + 1][2 * group] = tree[level][3 * group]
                                       ^ tree[level][3 * group + 1]
                                       ^ tree[level][3 * group + 2];
          end
          tree[level + 1][2 * group + 1] = majority(tree[level][3 * group],
                                                    tree[level][3 * group + 1],
                                                    tree[level][3 * group + 2]) << 1;
        end
      end
      for (int rest = 0; rest < MAX_ROWS; rest++) begin
        if (rest < count - 3 * groups) begin
          tree[level + 1][2 * groups + rest] = tree[level][3 * groups + rest];
        end
      end
      count = 2 * groups + count - 3 * groups;
    end
    return tree;
  endfunction

  // One 3:2 level and the carry-propagate add
  function automatic row_t add_three(input row_t a, input row_t b, input row_t c);
    return (a ^ b ^ c) + (majority(a, b, c) << 1);
  endfunction

  function automatic rows_t lerp_rows(
    input logic [9:0]           low,
    input logic [9:0]           high,
    input logic [FRAC_BITS-1:0] fraction
  );
    rows_t rows;
    rows = '0;
    for (int m = 0; m < FRAC_BITS; m++) begin
      rows[m] = ROW_BITS'(fraction[m] ? high : low) << m;
    end
    return rows;
  endfunction

  // The +128 of the blend's rounding is a row of its own
  function automatic rows_t blend_rows(
    input logic [9:0] low,
    input logic [9:0] high,
    input logic [7:0] blend_weight
  );
    rows_t rows;
    rows = '0;
    for (int m = 0; m < 8; m++) begin
      rows[m] = ROW_BITS'(blend_weight[m] ? high : low) << m;
    end
    rows[8] = row_t'(128);
    return rows;
  endfunction

  function automatic int top_bit(input row_t mask, input int limit);
    int top;
    top = 0;
    for (int b = 0; b < ROW_BITS; b++) begin
      if (mask[b] && b < limit) begin
        top = b;
      end
    end
    return top;
  endfunction

  function automatic int bottom_bit(input row_t mask);
    int bottom;
    bottom = ROW_BITS - 1;
    for (int b = ROW_BITS - 1; b >= 0; b--) begin
      if (mask[b]) begin
        bottom = b;
      end
    end
    return bottom;
  endfunction

  // Register widths
  localparam tree_t LERP_MASK  = compress(lerp_rows('1, '1, '0), FRAC_BITS, 1'b1);
  localparam tree_t BLEND_MASK = compress(blend_rows('1, '1, '0), 9, 1'b1);

  localparam int LERP_SUM_TOP     = top_bit(LERP_MASK[MAX_LEVEL][0], SUM_BITS);
  localparam int LERP_CARRY_TOP   = top_bit(LERP_MASK[MAX_LEVEL][1], SUM_BITS);
  localparam int LERP_CARRY_LOW   = bottom_bit(LERP_MASK[MAX_LEVEL][1]);
  localparam int BLEND_SUM_TOP    = top_bit(BLEND_MASK[MAX_LEVEL][0], BLEND_BITS);
  localparam int BLEND_CARRY_TOP  = top_bit(BLEND_MASK[MAX_LEVEL][1], BLEND_BITS);
  localparam int BLEND_CARRY_LOW  = bottom_bit(BLEND_MASK[MAX_LEVEL][1]);

  typedef logic [LERP_SUM_TOP:0]                    lerp_sum_t;
  // The carry rows' lowest bits are always 0, so their registers hold the
  // bits from the low one up, counted from 0, and the sum stage shifts them
  // back into place.
  typedef logic [LERP_CARRY_TOP-LERP_CARRY_LOW:0]   lerp_carry_t;
  typedef logic [BLEND_SUM_TOP:0]                   blend_sum_t;
  typedef logic [BLEND_CARRY_TOP-BLEND_CARRY_LOW:0] blend_carry_t;

  function automatic logic [9:0] lerp_sum(
    input lerp_sum_t   product_sum,
    input lerp_carry_t product_carry,
    input logic [9:0]  low
  );
    row_t total;
    total = add_three(row_t'(product_sum), row_t'(product_carry) << LERP_CARRY_LOW, row_t'(low));
    return total[SUM_BITS-1:FRAC_BITS];
  endfunction

  // ==========================================================================
  // Lerps
  // ==========================================================================

  // Stages 2 and 3: four lerps along N
  lerp_sum_t   [3:0] product_n_sum;
  lerp_carry_t [3:0] product_n_carry;
  logic [3:0][9:0]   low_n;
  logic [3:0][9:0]   edge_n;

  for (genvar corner = 0; corner < 4; corner++) begin : g_lerp_n
    logic [9:0] point_low;
    logic [9:0] point_high;
    tree_t      tree;

    assign point_low  = {~corners[corner][9], corners[corner][8:0]};
    assign point_high = {~corners[corner][19], corners[corner][18:10]};
    assign tree       = compress(lerp_rows(point_low, point_high, fraction_n), FRAC_BITS, 1'b0);

    always_ff @(posedge clk) begin
      product_n_sum[corner]   <= tree[MAX_LEVEL][0][LERP_SUM_TOP:0];
      product_n_carry[corner] <= tree[MAX_LEVEL][1][LERP_CARRY_TOP:LERP_CARRY_LOW];
      low_n[corner]           <= point_low;
    end

    always_ff @(posedge clk) begin
      edge_n[corner] <= lerp_sum(product_n_sum[corner], product_n_carry[corner], low_n[corner]);
    end
  end

  // Stages 4 and 5: two lerps along N-1
  lerp_sum_t   [1:0] product_n1_sum;
  lerp_carry_t [1:0] product_n1_carry;
  logic [1:0][9:0]   low_n1;
  logic [1:0][9:0]   edge_n1;

  for (genvar a = 0; a < 2; a++) begin : g_lerp_n1
    tree_t tree;

    assign tree = compress(lerp_rows(edge_n[2 * a], edge_n[2 * a + 1], fraction_n1), FRAC_BITS, 1'b0);

    always_ff @(posedge clk) begin
      product_n1_sum[a]   <= tree[MAX_LEVEL][0][LERP_SUM_TOP:0];
      product_n1_carry[a] <= tree[MAX_LEVEL][1][LERP_CARRY_TOP:LERP_CARRY_LOW];
      low_n1[a]           <= edge_n[2 * a];
    end

    always_ff @(posedge clk) begin
      edge_n1[a] <= lerp_sum(product_n1_sum[a], product_n1_carry[a], low_n1[a]);
    end
  end

  // Stage 6: product along N-2
  lerp_sum_t   product_n2_sum;
  lerp_carry_t product_n2_carry;
  logic [9:0]  low_n2;
  tree_t       tree_n2;

  assign tree_n2 = compress(lerp_rows(edge_n1[0], edge_n1[1], fraction_n2), FRAC_BITS, 1'b0);

  always_ff @(posedge clk) begin
    product_n2_sum   <= tree_n2[MAX_LEVEL][0][LERP_SUM_TOP:0];
    product_n2_carry <= tree_n2[MAX_LEVEL][1][LERP_CARRY_TOP:LERP_CARRY_LOW];
    low_n2           <= edge_n1[0];
  end

  // Stage 7: sum along N-2
  logic [9:0] offset;

  always_ff @(posedge clk) begin
    offset <= lerp_sum(product_n2_sum, product_n2_carry, low_n2);
  end

  // ==========================================================================
  // Clamp and blend
  // ==========================================================================

  // Stage 8: add to raw and clamp
  // The offset is biased by 512, so the sum is 512 too high and lies in 0 to
  // 2046. Its top two bits pick zero, the value less 512, or 1023.
  logic [10:0] biased_sum;
  logic [9:0]  clamped;
  logic [9:0]  raw_clamp;
  logic [7:0]  weight_clamp;

  assign biased_sum = 11'(raw) + 11'(offset);

  always_comb begin
    case (biased_sum[10:9])
      2'b00:   clamped = 10'd0;
      2'b11:   clamped = 10'd1023;
      default: clamped = {biased_sum[10], biased_sum[8:0]};
    endcase
  end

  // A weight of zero returns raw exactly. A disabled channel, bypass and the
  // pass flag arrive as that weight, so the output needs no mux.
  logic [9:0] value;

  always_ff @(posedge clk) begin
    value        <= clamped;
    raw_clamp    <= raw;
    weight_clamp <= weight;
  end

  // Stage 9: blend product
  // The product weighs value by w and raw by 255 - w, and the sum adds one
  // more raw. At a weight of 255 that last term takes value instead, so the
  // weight acts as 256 and the result is the table's value exactly.
  blend_sum_t   product_blend_sum;
  blend_carry_t product_blend_carry;
  logic [9:0]   raw_blend;
  logic         full_weight;
  tree_t        tree_blend;

  assign full_weight = &weight_clamp;
  assign tree_blend  = compress(blend_rows(raw_clamp, value, weight_clamp), 9, 1'b0);

  always_ff @(posedge clk) begin
    product_blend_sum   <= tree_blend[MAX_LEVEL][0][BLEND_SUM_TOP:0];
    product_blend_carry <= tree_blend[MAX_LEVEL][1][BLEND_CARRY_TOP:BLEND_CARRY_LOW];
    raw_blend           <= full_weight ? value : raw_clamp;
  end

  // Stage 10: blend sum, rounding included
  row_t blend_total;

  assign blend_total = add_three(row_t'(product_blend_sum),
                                 row_t'(product_blend_carry) << BLEND_CARRY_LOW,
                                 row_t'(raw_blend));

  always_ff @(posedge clk) begin
    result <= blend_total[BLEND_BITS-1:8];
  end

endmodule
