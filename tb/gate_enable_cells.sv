// ============================================================================
// gate_enable_cells.sv  Enable probes on every netlist clock gate cell
// ============================================================================

`define GATE_ENABLE_PROBE(name) \
  bind name gate_enable_probe u_gate_enable (.CLK(CLK), .ENA(ENA));

`define GATE_ENABLE_PROBES(flavour) \
  `GATE_ENABLE_PROBE(ICGx1_ASAP7_75t_``flavour) \
  `GATE_ENABLE_PROBE(ICGx2p67DC_ASAP7_75t_``flavour) \
  `GATE_ENABLE_PROBE(ICGx3_ASAP7_75t_``flavour) \
  `GATE_ENABLE_PROBE(ICGx4_ASAP7_75t_``flavour) \
  `GATE_ENABLE_PROBE(ICGx4DC_ASAP7_75t_``flavour) \
  `GATE_ENABLE_PROBE(ICGx5_ASAP7_75t_``flavour) \
  `GATE_ENABLE_PROBE(ICGx5p33DC_ASAP7_75t_``flavour) \
  `GATE_ENABLE_PROBE(ICGx6p67DC_ASAP7_75t_``flavour) \
  `GATE_ENABLE_PROBE(ICGx8DC_ASAP7_75t_``flavour)

// ICGx2_ASAP7_75t_L is bound in gate_enable_x.sv
`GATE_ENABLE_PROBES(L)
`GATE_ENABLE_PROBES(R)
`GATE_ENABLE_PROBES(SL)
`GATE_ENABLE_PROBE(ICGx2_ASAP7_75t_R)
`GATE_ENABLE_PROBE(ICGx2_ASAP7_75t_SL)
