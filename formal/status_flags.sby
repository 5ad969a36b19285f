# ============================================================================
# status_flags.sby  Unbounded proof of the sticky status flags
# ============================================================================

# Task rtl proves the design's own status_flags.sv. Task fault reads the
# copy in which a clear wins over an event, and must fail.

[tasks]
rtl
fault

[options]
mode  prove
depth 4

[engines]
smtbmc yices

[script]
read_verilog -formal -sv status_flags.sv
read_verilog -formal -sv sticky_flag_props.sv
read_verilog -formal -sv status_flags_props.sv
prep -top status_flags_props

[files]
sticky_flag_props.sv
status_flags_props.sv
rtl:   status_flags.sv ../rtl/status_flags.sv
fault: status_flags.sv ../build/dholak_od/formal_fault/status_flags.sv
