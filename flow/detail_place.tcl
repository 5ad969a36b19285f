# ============================================================================
# detail_place.tcl  Design repair, legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$max_route_layer

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches drives or is driven by a buffer of its own, placed at
# the pin. The scan ports are only wired by now, so this waits for the chains.
buffer_ports

# Inputs under case analysis are constant in the functional mode but switch in
# scan, and buffer_ports passes them by, so they are buffered one by one. Repair
# would take these out again as idle, so they are kept by dont_touch.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin_box  [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location $location \
    -buffer_name [string map {\[ _ \] {}} [$bterm getName]]_input]
  set_dont_touch $buffer
  puts "Port buffer on [$bterm getName] for [llength $loads] loads"
}

# Each port now meets one buffer. Repair may move loads onto a port's net and
# leave the port without its buffer, so the nets between ports and their
# buffers are held. Clock ports are left to the tree.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
puts "Port nets held with their buffers: $held_ports"

# The spare flops, wired into the chains and past port buffering, are kept
# from repair until the tree is built
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement

repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Placed timing, slow corner, ideal clocks
# ============================================================================

estimate_parasitics -placement
set report_dir [file join $build_dir reports]
file mkdir $report_dir

puts "Placed timing (setup, slow corner, ideal clocks):"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  report_checks -path_delay max -path_group $clock -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded \
  > [file join $report_dir place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir place_hold.rpt]

# ============================================================================
# Static IR drop estimate
# ============================================================================

# Default activity and placement wires only: a check of the grid's sizing, not sign-off
report_power
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

save_stage place
write_verilog -remove_cells [list $tap_master] [file join $build_dir place.v]

# ============================================================================
# Insertion delay estimate
# ============================================================================

# A trial tree on the saved placement, thrown away with the session, gives the
# insertion delay that the clock tree stage has to meet
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells
estimate_parasitics -placement
puts "Estimated clock latency (trial tree, not saved):"
report_clock_latency
report_clock_skew
puts "Setup with the trial tree:"
report_worst_slack -max
report_tns -max
