# ============================================================================
# extract.tcl  Parasitics and routed timing at both corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_corners eco

# The platform has one set of extraction rules, so every corner reads one SPEF
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]

# ============================================================================
# Routed timing
# ============================================================================

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report_dir [file join $build_dir reports]
file mkdir $report_dir

foreach corner {slow fast} {
  puts "Routed timing, $corner corner:"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow \
  -fields {fanout capacitance slew} -format full_clock_expanded > [file join $report_dir final_setup.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -corner fast \
  -format full_clock_expanded > [file join $report_dir final_hold.rpt]
