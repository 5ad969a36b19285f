# ============================================================================
# eco_paths.tcl  Worst paths through the blend stages, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner slow
if {[info exists ::env(PATH_CORNER)]} {
  set corner $::env(PATH_CORNER)
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db [file join $build_dir eco.odb]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [file join $build_dir final.spef]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set check [expr {$corner eq "slow" ? "max" : "min"}]

# ============================================================================
# Paths
# ============================================================================

# Blend registers of every channel: ends of the changed cones, their sources,
# and the product that shares those sources
proc stage_pins {register pin} {
  return [get_pins -quiet u_lut_region.g_channel*.u_interp.${register}*/$pin]
}

set groups [dict create \
  "to raw_blend"      [list -to   [stage_pins raw_blend D]] \
  "from value"        [list -from [stage_pins value CLK]] \
  "from raw_clamp"    [list -from [stage_pins raw_clamp CLK]] \
  "from weight_clamp" [list -from [stage_pins weight_clamp CLK]] \
  "to product_blend"  [list -to   [stage_pins product_blend D]] \
  "core_clk, any"     [list -to   [all_registers -clock core_clk -data_pins]] \
]

puts "Worst $check paths at the $corner corner, [file tail $build_dir]:"
dict for {title selection} $groups {
  if {[llength [lindex $selection 1]] == 0} {
    error "no pins for '$title'"
  }
  set paths [find_timing_paths -path_delay $check {*}$selection -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path for '$title'"
  }
  set path [lindex $paths 0]
  puts [format "  %-20s %9.2f ps  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay $check -to [stage_pins raw_blend D] -format full -fields {fanout capacitance}
