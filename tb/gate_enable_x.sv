// ============================================================================
// gate_enable_x.sv  Clock gate enables known after reset
// ============================================================================

// ============================================================================
// Record of every gate
// ============================================================================

package gate_enable_x_pkg;

  string   gate_name[$];
  int      gate_edges[$];
  int      gate_unknown[$];
  realtime gate_first_unknown[$];

  bit      armed;
  realtime armed_at;

  // Cell path from the probe's own, with the escapes of a netlist removed so
  // that the RTL and the netlist print the same name
  function automatic int add_gate(string probe_path);
    string name = "";
    int    last = probe_path.len() - 1;

    while (last >= 0 && probe_path[last] != ".") last--;
    for (int i = 0; i < last; i++) begin
      if (probe_path[i] != "\\" && probe_path[i] != " ") name = {name, string'(probe_path[i])};
    end

    gate_name.push_back(name);
    gate_edges.push_back(0);
    gate_unknown.push_back(0);
    gate_first_unknown.push_back(0.0);
    return gate_name.size() - 1;
  endfunction

  function automatic bit ends_with(string text, string suffix);
    if (text.len() < suffix.len()) return 1'b0;
    return text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
  endfunction

  // Gates in front of SRAM clock pins, by instance name
  function automatic bit is_macro_gate(string name);
    return ends_with(name, "u_clock_gate.u_icg") || ends_with(name, "u_wclk_gate.u_icg") ||
           ends_with(name, "u_rclk_gate.u_icg") || ends_with(name, "u_write_gate.u_icg") ||
           ends_with(name, "u_read_gate.u_icg");
  endfunction

endpackage

// ============================================================================
// Probe bound into every clock gate cell
// ============================================================================

module gate_enable_probe (
  input logic CLK,
  input logic ENA
);

  int index;

  initial index = gate_enable_x_pkg::add_gate($sformatf("%m"));

  // The latch closes on the rising edge, so that is when an unknown enable
  // reaches the gated clock
  always @(posedge CLK) begin
    if (gate_enable_x_pkg::armed) begin
      gate_enable_x_pkg::gate_edges[index]++;
      if ($isunknown(ENA)) begin
        if (gate_enable_x_pkg::gate_unknown[index] == 0) gate_enable_x_pkg::gate_first_unknown[index] = $realtime;
        gate_enable_x_pkg::gate_unknown[index]++;
      end
    end
  end

endmodule

// ============================================================================
// Verdict, bound into the reset testbench
// ============================================================================

module gate_enable_x #(
  parameter int MACRO_GATES = 24
) (
  input logic check_on
);

  import gate_enable_x_pkg::*;

  // Armed when the testbench starts its own checks
  always @(posedge check_on) begin
    if (!armed) begin
      armed    = 1'b1;
      armed_at = $realtime;
    end
  end

  final begin
    int    macro_gates;
    int    other_gates;
    int    edges;
    int    faults;
    string kind;

    macro_gates = 0;
    other_gates = 0;
    edges       = 0;
    faults      = 0;

    $display("Clock gate enables after reset");
    $display("  kind      edges  unknown  instance");
    foreach (gate_name[i]) begin
      if (is_macro_gate(gate_name[i])) begin
        kind = "macro";
        macro_gates++;
      end else begin
        kind = "other";
        other_gates++;
      end
      edges += gate_edges[i];
      $display("  %s  %8d %8d  %s", kind, gate_edges[i], gate_unknown[i], gate_name[i]);
    end

    if (!armed) begin
      $display("GATE ENABLES FAIL: the testbench never started its checks");
      faults++;
    end
    if (macro_gates != MACRO_GATES) begin
      $display("GATE ENABLES FAIL: %0d macro gates watched, %0d expected", macro_gates, MACRO_GATES);
      faults++;
    end
    foreach (gate_name[i]) begin
      if (armed && gate_edges[i] == 0) begin
        $display("GATE ENABLES FAIL: %s saw no clock edge after reset", gate_name[i]);
        faults++;
      end
      if (gate_unknown[i] > 0) begin
        $display("GATE ENABLES FAIL: %s enable unknown at %0d of %0d edges, first at %0.3f ns",
                 gate_name[i], gate_unknown[i], gate_edges[i], gate_first_unknown[i]);
        faults++;
      end
    end

    if (faults == 0) begin
      $display("GATE ENABLES KNOWN: %0d macro gates and %0d other gates, %0d rising edges from %0.3f ns",
               macro_gates, other_gates, edges, armed_at);
    end
  end

endmodule

bind reset_x_tb gate_enable_x u_gate_enable_x (.check_on(check_on));

// The cell that clock_gate instantiates. A netlist also reads
// gate_enable_cells.sv for the sizes and flavours that placement may choose.
bind ICGx2_ASAP7_75t_L gate_enable_probe u_gate_enable (.CLK(CLK), .ENA(ENA));
