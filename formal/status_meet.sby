# ============================================================================
# status_meet.sby  Input-side events against a status clear
# ============================================================================

# Task prove shows that stat_cfg_error's event never meets a clear. Task
# cover reaches a clear together with size_error and with vin_overflow.

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 16

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
plugin -i slang
prove: read_slang --top status_meet dholak_pkg.sv input_ctrl.sv cfg_decoder.sv input_region.sv status_meet.sv
cover: read_slang --top status_meet -D MEET_COVER dholak_pkg.sv input_ctrl.sv cfg_decoder.sv input_region.sv status_meet.sv
prep -top status_meet

[files]
../rtl/dholak_pkg.sv
../rtl/input_ctrl.sv
../rtl/cfg_decoder.sv
../rtl/input_region.sv
status_meet.sv
