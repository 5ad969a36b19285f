# ============================================================================
# blank_power.tcl  Standard-cell power in vertical blank against active video
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# The stage's DEF, with its extracted parasitics where the stage has them
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_libraries
read_def [file join $build_dir $stage.def]
read_sdc $sdc_file
source [file join $platform setRC.tcl]

set spef [file join $build_dir $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Before the clock tree the clock ports drive the flops directly, so only a
# built tree is given propagated clocks.
set core_clock_loads [llength [[[ord::get_db_block] findNet core_clk] getITerms]]
if {$core_clock_loads < 100} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Power by window
# ============================================================================

# design_power gives internal, switching, leakage and total for the design,
# then the same four for the sequential, combinational, clock, macro and pad
# groups. Standard-cell power is the total less macros and pads. The macros
# count with their Liberty power alone, without the fixed per-macro budget
# that the sign-off adds.
set activity_dir            $::env(ACTIVITY_DIR)
set scope                   dholak_od_tb/dut
set least_annotated_percent 99.0
foreach window {active blank} {
  puts "\n$window window:"
  read_vcd -scope $scope [file join $activity_dir $window.vcd]

  # A dump of another netlist leaves pins without activity, which would then
  # be guessed by propagation, so nearly every pin must be annotated.
  set annotation_file [file join $activity_dir $window.annotation.rpt]
  report_activity_annotation > $annotation_file
  set channel [open $annotation_file]
  set annotation [read $channel]
  close $channel
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] ||
      ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "BLANK POWER FAIL: no annotation counts in $annotation_file"
    exit 1
  }
  set annotated_percent [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "%d pins annotated, %d not (%.2f %%)" $annotated $unannotated $annotated_percent]
  if {$annotated_percent < $least_annotated_percent} {
    puts "BLANK POWER FAIL: the dump does not match the $stage netlist"
    exit 1
  }

  report_power -digits 3

  set power [sta::design_power [sta::cmd_scene]]
  set macro_power [lindex $power 19]
  set pad_power   [lindex $power 23]
  set cell_power($window) [expr {[lindex $power 3] - $macro_power - $pad_power}]
  set leakage($window)    [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]

  # The spare cells' own power: internal (the flops' clock pins included)
  # and leakage. The switching of the clock nets that their clock pins load
  # is in the clock group, not here.
  set spare_power($window)   0.0
  set spare_leakage($window) 0.0
  set spare_cells [get_cells -quiet spare_*]
  foreach inst $spare_cells {
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    set spare_power($window)   [expr {$spare_power($window) + [lindex $figures 3]}]
    set spare_leakage($window) [expr {$spare_leakage($window) + [lindex $figures 2]}]
  }
  set spare_count [llength $spare_cells]

  # Macro power by type
  set macro_internal($window) [lindex $power 16]
  set macro_leakage($window)  [lindex $power 18]
  set macro_total($window)    $macro_power
  foreach master $macro_masters {
    set type_power($window,$master) 0.0
    set macros [get_cells -quiet -filter "ref_name == $master" *]
    set type_count($master) [llength $macros]
    foreach inst $macros {
      set figures [sta::instance_power $inst [sta::cmd_scene]]
      set type_power($window,$master) [expr {$type_power($window,$master) + [lindex $figures 3]}]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

set limit [expr {double($::env(BLANK_POWER_PERCENT))}]
if {$cell_power(active) <= 0.0} {
  puts "BLANK POWER FAIL: no standard-cell power in the active window"
  exit 1
}
set percent [expr {100.0 * $cell_power(blank) / $cell_power(active)}]

puts ""
puts [format "%-8s %14s %14s" Window "Cells (mW)" "Leakage (mW)"]
foreach window {active blank} {
  puts [format "%-8s %14.4f %14.4f" $window [expr {$cell_power($window) * 1e3}] [expr {$leakage($window) * 1e3}]]
}
if {$spare_count > 0} {
  foreach window {active blank} {
    puts [format "spare cells, %-6s %6d cells %10.4f mW, leakage %.4f mW (%.3f %% of the cells' power)" \
      $window $spare_count [expr {$spare_power($window) * 1e3}] [expr {$spare_leakage($window) * 1e3}] \
      [expr {100.0 * $spare_power($window) / $cell_power($window)}]]
  }
}

# Cells, macros and block
puts ""
puts [format "%-8s %14s %14s %14s %14s %14s" Window "Cells (mW)" "Macros (mW)" "internal" "leakage" "Block (mW)"]
foreach window {active blank} {
  puts [format "%-8s %14.4f %14.4f %14.4f %14.4f %14.4f" $window [expr {$cell_power($window) * 1e3}] \
    [expr {$macro_total($window) * 1e3}] [expr {$macro_internal($window) * 1e3}] \
    [expr {$macro_leakage($window) * 1e3}] [expr {($cell_power($window) + $macro_total($window)) * 1e3}]]
}

# Macros by type
puts ""
puts [format "%-20s %6s %14s %14s" Macro Count "Active (mW)" "Blank (mW)"]
set all_count 0
foreach window {active blank} {
  set all_power($window) 0.0
}
foreach master $macro_masters {
  puts [format "%-20s %6d %14.4f %14.4f" $master $type_count($master) \
    [expr {$type_power(active,$master) * 1e3}] [expr {$type_power(blank,$master) * 1e3}]]
  incr all_count $type_count($master)
  foreach window {active blank} {
    set all_power($window) [expr {$all_power($window) + $type_power($window,$master)}]
  }
}
puts [format "%-20s %6d %14.4f %14.4f" all $all_count [expr {$all_power(active) * 1e3}] [expr {$all_power(blank) * 1e3}]]

puts ""
puts [format "core_clk period %g ps in the constraints" [get_property [get_clocks core_clk] period]]
puts [format "blank_power_percent %.2f (limit %g)" $percent $limit]
if {$percent > $limit} {
  puts "BLANK POWER FAIL"
  exit 1
}
puts "BLANK POWER PASS"
