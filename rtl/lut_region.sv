// ============================================================================
// lut_region.sv  Assembly of the lut region
// ============================================================================

module lut_region #(
  parameter int FRAC_BITS = dholak_pkg::FRAC_BITS
) (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        scan_mode,
  input  logic        rst_n,

  input  logic        al_valid,
  input  logic [11:0] al_same,
  input  logic [29:0] al_raw,
  input  logic [29:0] al_n0,
  input  logic [29:0] al_n1,
  input  logic [29:0] al_n2,
  input  logic        al_sof,
  input  logic        al_eol,
  input  logic        al_pass,
  input  logic        al_abort,

  input  logic        cfg_overdrive,
  input  logic [2:0]  cfg_enable,
  input  logic [23:0] cfg_blend,

  input  logic        lw_valid,
  input  logic [1:0]  lw_channel,
  input  logic [1:0]  lw_bank,
  input  logic [7:0]  lw_addr,
  input  logic [19:0] lw_data,

  output logic        lut_idle,
  output logic        out_valid,
  output logic [29:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_abort,
  output logic        busy
);

  // ==========================================================================
  // Frame settings
  // ==========================================================================

  // The settings are sampled at al_sof and turned into one weight per channel
  // at stage 0. The weight travels with its pixel, so a frame that starts
  // while the previous one is still in the pipeline cannot change the older
  // pixels. A weight of zero returns the raw pixel.
  logic        held_overdrive;
  logic [2:0]  held_enable;
  logic [23:0] held_blend;
  logic        frame_start;
  logic        frame_overdrive;
  logic [2:0]  frame_enable;
  logic [23:0] frame_blend;
  logic [23:0] weight_0;

  assign frame_start     = al_valid && al_sof;
  assign frame_overdrive = frame_start ? cfg_overdrive : held_overdrive;
  assign frame_enable    = frame_start ? cfg_enable : held_enable;
  assign frame_blend     = frame_start ? cfg_blend : held_blend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_overdrive <= 1'b0;
    end else if (frame_start) begin
      held_overdrive <= cfg_overdrive;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      held_enable <= cfg_enable;
      held_blend  <= cfg_blend;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_weight
    assign weight_0[8 * c +: 8] = (frame_overdrive && frame_enable[c] && !al_pass)
                                  ? frame_blend[8 * c +: 8] : 8'd0;
  end

  // ==========================================================================
  // Stages 0 and 1: addresses, banks and crossbar
  // ==========================================================================

  logic [11:0]                bank_ce;
  logic [11:0]                bank_we;
  logic [11:0][7:0]           bank_addr;
  logic [19:0]                bank_wdata;
  logic [2:0]                 parity_i;
  logic [2:0]                 parity_j;
  logic [2:0][FRAC_BITS-1:0]  fraction_n_0;
  logic [2:0][FRAC_BITS-1:0]  fraction_n1_0;
  logic [2:0][FRAC_BITS-1:0]  fraction_n2_0;
  logic [2:0][3:0][19:0]      corners;

  lut_address #(
    .FRAC_BITS (FRAC_BITS)
  ) u_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .al_valid    (al_valid),
    .al_same     (al_same),
    .al_n0       (al_n0),
    .al_n1       (al_n1),
    .al_n2       (al_n2),
    .lw_valid    (lw_valid),
    .lw_channel  (lw_channel),
    .lw_bank     (lw_bank),
    .lw_addr     (lw_addr),
    .lw_data     (lw_data),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .parity_i    (parity_i),
    .parity_j    (parity_j),
    .fraction_n  (fraction_n_0),
    .fraction_n1 (fraction_n1_0),
    .fraction_n2 (fraction_n2_0)
  );

  lut_banks u_banks (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .parity_i   (parity_i),
    .parity_j   (parity_j),
    .corners    (corners)
  );

  // ==========================================================================
  // Delay lines
  // ==========================================================================

  // Fractions, each to the stage ahead of its product
  logic [2:0][FRAC_BITS-1:0] fraction_n_1;
  logic [2:0][FRAC_BITS-1:0] fraction_n1_3;
  logic [2:0][FRAC_BITS-1:0] fraction_n2_5;

  pixel_delay #(
    .DEPTH (1),
    .WIDTH (3 * FRAC_BITS)
  ) u_fraction_n_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fraction_n_0),
    .data_out (fraction_n_1),
    .occupied ()
  );

  pixel_delay #(
    .DEPTH (3),
    .WIDTH (3 * FRAC_BITS)
  ) u_fraction_n1_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fraction_n1_0),
    .data_out (fraction_n1_3),
    .occupied ()
  );

  pixel_delay #(
    .DEPTH (5),
    .WIDTH (3 * FRAC_BITS)
  ) u_fraction_n2_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fraction_n2_0),
    .data_out (fraction_n2_5),
    .occupied ()
  );

  // Raw pixel and flags to stage 7, flags on to stage 11
  logic        valid_7;
  logic        abort_7;
  logic        sof_7;
  logic        eol_7;
  logic [23:0] weight_7;
  logic [29:0] raw_7;
  logic        front_occupied;
  logic        back_occupied;

  pixel_delay #(
    .DEPTH       (8),
    .WIDTH       (58),
    .RESET_WIDTH (4)
  ) u_front_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({al_raw, weight_0, al_valid && al_eol, frame_start, al_abort, al_valid}),
    .data_out ({raw_7, weight_7, eol_7, sof_7, abort_7, valid_7}),
    .occupied (front_occupied)
  );

  pixel_delay #(
    .DEPTH       (4),
    .WIDTH       (4),
    .RESET_WIDTH (4)
  ) u_back_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({eol_7, sof_7, abort_7, valid_7}),
    .data_out ({out_eol, out_sof, out_abort, out_valid}),
    .occupied (back_occupied)
  );

  // ==========================================================================
  // Stages 2 to 10: interpolation, clamp and blend
  // ==========================================================================

  logic [2:0][9:0] result;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    interp_channel #(
      .FRAC_BITS (FRAC_BITS)
    ) u_interp (
      .clk         (clk),
      .corners     (corners[c]),
      .fraction_n  (fraction_n_1[c]),
      .fraction_n1 (fraction_n1_3[c]),
      .fraction_n2 (fraction_n2_5[c]),
      .raw         (raw_7[29 - 10 * c -: 10]),
      .weight      (weight_7[8 * c +: 8]),
      .result      (result[c])
    );
  end

  // ==========================================================================
  // Stage 11: output register and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    out_data <= {result[0], result[1], result[2]};
  end

  // The output register counts as work, so the region stays clocked until
  // its last pixel or marker has been presented for exactly one cycle.
  assign busy     = front_occupied || back_occupied;
  assign lut_idle = !busy && !al_valid && !al_abort;

endmodule
