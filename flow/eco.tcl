# ============================================================================
# eco.tcl  Post-route timing and electrical ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_corners route

set block [ord::get_db_block]

# ============================================================================
# Modes and corners
# ============================================================================

# Functional mode and scan shift, each at both corners
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

set scenes   {slow fast shift_slow shift_fast}
set mode_sdc [dict create func $sdc_file shift [file join $root constraints shift.sdc]]

# ============================================================================
# Targets
# ============================================================================

# The ECO must leave every scene with no setup miss and with hold slack of
# at least 15 ps, and repair aims past both by the flow's margins. The chip
# reads the block's hold 4 to 6 ps worse than the block alone does (flat
# timing, and timing views without driving cells), so 15 ps keeps about
# 9 ps at the top. ECO_HOLD_MARGIN sets another floor for a trial, and the
# repair aim keeps its lead over the floor.
set eco_hold_floor 15.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_floor $::env(ECO_HOLD_MARGIN)
}
set eco_hold_aim [expr {$eco_hold_floor + $hold_margin - $routed_hold_floor}]

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ============================================================================
# Procedures
# ============================================================================

set rules_file [file join $platform rcx_patterns.rules]

# Extracted wires, then both modes' constraints on them, as sign-off reads
# them: port budgets follow the tree, so each SDC is read with the clocks
# propagated. One set of extraction rules serves every scene, and it is read
# again after the SDC, whose output loads would otherwise be timed wrongly.
proc time_layout {} {
  global rules_file build_dir scenes mode_sdc
  set spef [file join $build_dir eco.spef]
  extract_parasitics -ext_model_file $rules_file
  write_spef $spef
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
  set ::clock_tree_built 1
  dict for {mode sdc} $mode_sdc {
    set_mode $mode
    set_propagated_clock [all_clocks]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

# Figures of every scene, as a dict
proc timing_figures {} {
  global scenes
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set figures {}
  foreach scene $scenes {
    dict set figures "setup WNS, $scene (ps)" [worst_slack -max -scene $scene]
    dict set figures "setup TNS, $scene (ps)" [total_negative_slack -max -scene $scene]
  }
  foreach scene $scenes {
    dict set figures "hold WNS, $scene (ps)" [worst_slack -min -scene $scene]
    dict set figures "hold TNS, $scene (ps)" [total_negative_slack -min -scene $scene]
  }
  dict set figures "slew violations"        [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations"      [sta::max_fanout_violation_count]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  dict set figures "instances" $cells
  dict set figures "area, macros included (um2)" $area
  return $figures
}

# One column a stage, one row a figure
proc print_figures {titles args} {
  puts [format "  %-32s%s" "" [join [lmap title $titles {format %12s $title}] ""]]
  foreach key [dict keys [lindex $args 0]] {
    set style [expr {[string match *(* $key] ? "%12.2f" : "%12d"}]
    puts [format "  %-32s%s" $key [join [lmap figures $args {format $style [dict get $figures $key]}] ""]]
  }
}

# Reasons to repair, empty on a clean layout
proc violations {figures} {
  global scenes eco_hold_floor
  set found {}
  foreach scene $scenes {
    if {[dict get $figures "setup WNS, $scene (ps)"] < 0.0} {
      lappend found "setup in $scene"
    }
    if {[dict get $figures "hold WNS, $scene (ps)"] < $eco_hold_floor} {
      lappend found "hold under $eco_hold_floor ps in $scene"
    }
  }
  foreach kind {slew capacitance fanout} {
    if {[dict get $figures "$kind violations"] > 0} {
      lappend found "$kind limits"
    }
  }
  return $found
}

proc write_reports {stage} {
  global report_dir
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes {slow shift_slow} \
    -fields {fanout capacitance slew} -format full_clock_expanded > [file join $report_dir ${stage}_setup.rpt]
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes {fast shift_fast} \
    -format full_clock_expanded > [file join $report_dir ${stage}_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir ${stage}_electrical.rpt]
}

# ============================================================================
# Routed timing
# ============================================================================

time_layout
set before [timing_figures]
puts "ECO figures of the routed layout:"
print_figures {routed} $before
write_reports eco_before

set reasons [violations $before]
if {![llength $reasons]} {
  puts "ECO: nothing to repair, so eco.odb is a copy of route.odb"

  # The copies take the time of writing, since make judges eco.odb by its date
  foreach suffix {odb def} {
    set copy [file join $build_dir eco.$suffix]
    file copy -force [file join $build_dir route.$suffix] $copy
    file mtime $copy [clock seconds]
  }
  exit
}
puts "ECO: repairing [join $reasons {, }]"
puts [format "ECO: setup aim %.1f ps, hold floor %.1f ps, hold aim %.1f ps" $setup_margin $eco_hold_floor $eco_hold_aim]

# ============================================================================
# Repair
# ============================================================================

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Ends that already meet the aim get no padding. Without that, the repair
# padded every end near the aim and added twenty times the buffers.
repair_timing -hold -hold_margin $eco_hold_aim -hold_missed_only

# Only new and resized cells move. Where they find no room among the
# locked ones, every cell may give way.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set moved_alone [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$moved_alone} {
  puts "ECO: legalized with [llength $locked] unchanged cells locked"
} else {
  puts "ECO: legalization with unchanged cells locked failed ($message), so every cell may move"
  detailed_placement
}
check_placement -verbose

global_route -end_incremental

# ============================================================================
# Detailed route and fillers
# ============================================================================

set drc_report [file join $report_dir eco_drc.rpt]
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

set file [open $drc_report r]
set router_violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$router_violations > 0} {
  error "$router_violations router violations remain after the ECO, see $drc_report"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco

# ============================================================================
# Repaired timing
# ============================================================================

time_layout
set after [timing_figures]
write_reports eco_after

puts "ECO figures before and after:"
print_figures {routed repaired} $before $after

set remaining [violations $after]
if {[llength $remaining]} {
  puts "ECO: left [join $remaining {, }]"
}
set hold_after [tcl::mathfunc::min {*}[lmap scene $scenes {dict get $after "hold WNS, $scene (ps)"}]]
if {$hold_after < $routed_hold_floor} {
  error [format "hold slack %.2f ps after the ECO is under the floor of %.1f ps" $hold_after $routed_hold_floor]
}
