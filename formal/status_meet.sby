# ============================================================================
# status_meet.sby  Input region events against a clear, LUT write order
# ============================================================================

# Task prove shows that neither stat_cfg_error's nor stat_size_error's
# event meets a clear, and task order that the decoder never writes the
# LUT while input_ctrl holds a word or a pixel. Task cover reaches a clear
# together with vin_overflow and each event the proofs rest on. The fault
# tasks read the copy of input_ctrl.sv with the release 3.0 pop rule and
# must fail.

[tasks]
prove       rtl
order       rtl
cover       rtl
prove_fault prove fault
order_fault order fault

[options]
prove: mode prove
order: mode prove
cover: mode cover
cover: depth 16

[engines]
prove: abc pdr
order: abc pdr
cover: smtbmc yices

[script]
plugin -i slang
prove: read_slang --top status_meet dholak_pkg.sv input_ctrl.sv cfg_decoder.sv input_region.sv status_meet.sv
order: read_slang --top status_meet -D WRITE_ORDER dholak_pkg.sv input_ctrl.sv cfg_decoder.sv input_region.sv status_meet.sv
cover: read_slang --top status_meet -D MEET_COVER dholak_pkg.sv input_ctrl.sv cfg_decoder.sv input_region.sv status_meet.sv
prep -top status_meet

[files]
../rtl/dholak_pkg.sv
../rtl/cfg_decoder.sv
../rtl/input_region.sv
status_meet.sv
rtl:   input_ctrl.sv ../rtl/input_ctrl.sv
fault: input_ctrl.sv ../build/dholak_od/formal_fault/input_ctrl.sv
