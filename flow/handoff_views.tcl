# ============================================================================
# handoff_views.tcl  LEF abstract and mode SDCs for the chip
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_corners eco

set block       [ord::get_db_block]
set handoff_dir [file join $build_dir handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir [file normalize $::env(HANDOFF_DIR)]
}
file mkdir $handoff_dir

# ============================================================================
# Constraints of both modes
# ============================================================================

# Read as sign-off reads them, on the extracted wires with the clocks
# propagated, so that each port budget is written against the register
# clock pin that this layout gives it
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

set spef [file join $build_dir final.spef]
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $spef
}

set ::clock_tree_built 1
set mode_sdc [dict create func $sdc_file shift [file join $root constraints shift.sdc]]
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode [file join $handoff_dir ${design}_$mode.sdc]
}

# ============================================================================
# LEF abstract
# ============================================================================

# The keep-out's routing obstructions are dropped from this session before
# the abstract is written, so that M1 to M4 stay open there for the chip's
# monitor. Cells, rails and wires never enter the keep-out.
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $keepout_layers} {
    puts [format "Keep-out open on %s: %.3f %.3f %.3f %.3f um" [[$box getTechLayer] getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
if {$dropped != [llength $keepout_layers]} {
  error "found $dropped keep-out obstructions, expected one on each of $keepout_layers"
}

write_abstract_lef [file join $handoff_dir $design.lef]
