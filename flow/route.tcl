# ============================================================================
# route.tcl  Global and detailed routing, fillers
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_corners cts

set block [ord::get_db_block]

# Port budgets follow the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================

# Trunk and upper tree levels on M5 to M7, leaf nets with the signals
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# The global router stops with an error on overflow, so detailed routing only
# ever starts from a route without it
global_route -congestion_report_file [file join $report_dir congestion.rpt]

estimate_parasitics -global_routing
puts "Timing on global routes, before repair:"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repairs on the global routes, rerouted where they changed
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "Timing on global routes, after repair:"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow \
  -fields {fanout capacitance slew} -format full_clock_expanded > [file join $report_dir groute_setup.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -corner fast \
  -format full_clock_expanded > [file join $report_dir groute_hold.rpt]

# ============================================================================
# Detailed route
# ============================================================================

set drc_report [file join $report_dir route_drc.rpt]
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# Signal nets named in the router's report, supply nets aside, and with a
# window given, the signal nets of every standard cell within it of a marker
proc drc_nets {report {window 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set names {}
  set boxes {}
  set file [open $report r]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch $names $name] < 0} {
          lappend names $name
        }
      }
    }
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line all x0 y0 x1 y1]} {
      lappend boxes [list [expr {round(($x0 - $window) * $dbu)}] [expr {round(($y0 - $window) * $dbu)}] \
                          [expr {round(($x1 + $window) * $dbu)}] [expr {round(($y1 + $window) * $dbu)}]]
    }
  }
  close $file
  if {$window <= 0} {
    return $names
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] \
              && [lsearch $names [$net getName]] < 0} {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

# A pin access that the router's own rounds cannot open, such as a patch
# into a macro's supply pin, is rerouted from scratch: the nets' wires are
# removed, their guides kept, and the router runs again. From the second
# round the nets of the cells around each marker are taken up as well,
# since a pin beside a macro edge can stay hemmed in by its neighbours,
# and from the fourth round a wider window, since a knot at a macro's pin
# column can move to the next pin when only its own nets are rerouted.
set reroute_rounds 6
set reroute_window 3.0
set reroute_wide_window 6.0
for {set round 1} {$round <= $reroute_rounds} {incr round} {
  if {$round == 1} {
    set window 0
  } elseif {$round <= 3} {
    set window $reroute_window
  } else {
    set window $reroute_wide_window
  }
  set names [drc_nets $drc_report $window]
  if {[llength $names] == 0} {
    break
  }
  set file [open $drc_report r]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$markers == 0} {
    break
  }
  puts "Reroute round $round: [llength $names] nets ([join $names {, }])"
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
}
set file [open $drc_report r]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
  error "$violations router violations remain after rerouting, see $drc_report"
}

# ============================================================================
# Fillers
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# Saved ahead of extraction, which drops the router's patches
save_stage route

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build_dir route.spef]
read_spef [file join $build_dir route.spef]

puts "Timing on extracted routes:"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -corner fast \
  -format full_clock_expanded > [file join $report_dir route_hold.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -corner slow \
  -format full_clock_expanded > [file join $report_dir route_hold_slow.rpt]

set routed_hold [worst_slack -min]
if {$routed_hold < $routed_hold_floor} {
  error [format "routed hold slack %.2f ps is under the floor of %.1f ps" $routed_hold $routed_hold_floor]
}
