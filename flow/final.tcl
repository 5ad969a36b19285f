# ============================================================================
# final.tcl  Hand-off DEF and netlist of the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_corners eco

write_def [file join $build_dir final.def]

set skipped [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $skipped [file join $build_dir final.v]
