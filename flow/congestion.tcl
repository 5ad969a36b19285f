# ============================================================================
# congestion.tcl  Trial global route of the placed design, not saved
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage place

set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# Overflow is reported rather than stopped on, so that a crowded placement
# can still be judged from its map
global_route -verbose -allow_congestion -congestion_report_file [file join $report_dir congestion_place.rpt]

estimate_parasitics -global_routing
puts "Timing on trial global routes (ideal clocks, slow corner):"
report_worst_slack -max
report_tns -max
