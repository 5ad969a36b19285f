// ============================================================================
// sticky_flag_props.sv  Properties of one sticky status flag
// ============================================================================

module sticky_flag_props (
  input logic core_clk,
  input logic rst_n,
  input logic checking,
  input logic status_clear,
  input logic mask_bit,
  input logic flag_event,
  input logic flag
);

  logic flag_last;
  logic event_last;
  logic clear_last;
  logic selected_last;
  logic reset_last;

  always_ff @(posedge core_clk) begin
    flag_last     <= flag;
    event_last    <= flag_event;
    clear_last    <= status_clear;
    selected_last <= status_clear && mask_bit;
    reset_last    <= !rst_n;
  end

  // Each check reads the flag one cycle after the inputs that decide it
  always_comb begin
    if (checking && reset_last) begin
      reset_clears: assert (!flag);
    end

    if (checking && !reset_last) begin
      if (event_last) begin
        event_sets: assert (flag);
      end
      if (event_last && selected_last) begin
        event_beats_clear: assert (flag);
      end
      if (selected_last && !event_last) begin
        clear_resets: assert (!flag);
      end
      if (clear_last && !selected_last && !event_last) begin
        unselected_holds: assert (flag == flag_last);
      end
      if (!clear_last && !event_last) begin
        idle_holds: assert (flag == flag_last);
      end
    end
  end

endmodule
