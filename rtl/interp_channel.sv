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

  // Every lerp and the blend use the select form
  //   a x (2^F - f) + b x f = a + sum over m of 2^m x (f[m] ? b : a),
  // which needs no difference b - a ahead of the product. Offsets are kept
  // in offset binary (sign bit inverted), so every operand is unsigned.
  function automatic logic [SUM_BITS-1:0] lerp_product(
    input logic [9:0]           low,
    input logic [9:0]           high,
    input logic [FRAC_BITS-1:0] fraction
  );
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int m = 0; m < FRAC_BITS; m++) begin
      total = total + (SUM_BITS'(fraction[m] ? high : low) << m);
    end
    return total;
  endfunction

  function automatic logic [9:0] lerp_sum(
    input logic [SUM_BITS-1:0] product,
    input logic [9:0]          low
  );
    logic [SUM_BITS-1:0] total;
    total = product + SUM_BITS'(low);
    return total[SUM_BITS-1:FRAC_BITS];
  endfunction

  function automatic logic [BLEND_BITS-1:0] blend_product(
    input logic [9:0] low,
    input logic [9:0] high,
    input logic [7:0] blend_weight
  );
    logic [BLEND_BITS-1:0] total;
    total = '0;
    for (int m = 0; m < 8; m++) begin
      total = total + (BLEND_BITS'(blend_weight[m] ? high : low) << m);
    end
    return total;
  endfunction

  // Stages 2 and 3: four lerps along N
  logic [3:0][SUM_BITS-1:0] product_n;
  logic [3:0][9:0]          low_n;
  logic [3:0][9:0]          edge_n;

  for (genvar corner = 0; corner < 4; corner++) begin : g_lerp_n
    logic [9:0] point_low;
    logic [9:0] point_high;

    assign point_low  = {~corners[corner][9], corners[corner][8:0]};
    assign point_high = {~corners[corner][19], corners[corner][18:10]};

    always_ff @(posedge clk) begin
      product_n[corner] <= lerp_product(point_low, point_high, fraction_n);
      low_n[corner]     <= point_low;
    end

    always_ff @(posedge clk) begin
      edge_n[corner] <= lerp_sum(product_n[corner], low_n[corner]);
    end
  end

  // Stages 4 and 5: two lerps along N-1
  logic [1:0][SUM_BITS-1:0] product_n1;
  logic [1:0][9:0]          low_n1;
  logic [1:0][9:0]          edge_n1;

  for (genvar a = 0; a < 2; a++) begin : g_lerp_n1
    always_ff @(posedge clk) begin
      product_n1[a] <= lerp_product(edge_n[2 * a], edge_n[2 * a + 1], fraction_n1);
      low_n1[a]     <= edge_n[2 * a];
    end

    always_ff @(posedge clk) begin
      edge_n1[a] <= lerp_sum(product_n1[a], low_n1[a]);
    end
  end

  // Stage 6: product along N-2
  logic [SUM_BITS-1:0] product_n2;
  logic [9:0]          low_n2;

  always_ff @(posedge clk) begin
    product_n2 <= lerp_product(edge_n1[0], edge_n1[1], fraction_n2);
    low_n2     <= edge_n1[0];
  end

  // Stage 7: sum along N-2
  logic [9:0] offset;

  always_ff @(posedge clk) begin
    offset <= lerp_sum(product_n2, low_n2);
  end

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
  logic [BLEND_BITS-1:0] product_blend;
  logic [9:0]            raw_blend;
  logic                  full_weight;

  assign full_weight = &weight_clamp;

  always_ff @(posedge clk) begin
    product_blend <= blend_product(raw_clamp, value, weight_clamp);
    raw_blend     <= full_weight ? value : raw_clamp;
  end

  // Stage 10: blend sum with rounding
  logic [BLEND_BITS-1:0] blend_total;

  assign blend_total = product_blend + BLEND_BITS'(raw_blend) + BLEND_BITS'(128);

  always_ff @(posedge clk) begin
    result <= blend_total[BLEND_BITS-1:8];
  end

endmodule
