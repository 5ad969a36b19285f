# ============================================================================
# handoff_views.tcl  LEF abstract for the chip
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
