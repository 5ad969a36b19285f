# ============================================================================
# config_passes_word.sed  Fault copy of input_ctrl.sv with the 3.0 pop rule
# ============================================================================

s/^\( *assign pop_config *= head_config & cfg_word_ready\) & !word_valid & !line_open;/\1;/
