# ============================================================================
# handoff_model.tcl  Liberty timing model of the block, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip
set corner slow
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "no corner '$corner', only [dict keys $corner_libs]"
}

# One core_clk grade a session, its period from CORE_PERIOD_PS as func.sdc
# reads it
if {![info exists ::env(HANDOFF_GRADE)]} {
  error "HANDOFF_GRADE is not set (for example 1250mhz)"
}
set grade $::env(HANDOFF_GRADE)

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db [file join $build_dir eco.odb]

# Each grade's model is kept in the build, and the hand-off ships one set
# where the grades give the same models
set model_dir [file join $build_dir handoff_models]
file mkdir $model_dir

# ============================================================================
# Model constraints
# ============================================================================

# Functional mode without set_driving_cell. The model would count the
# driver of the clock port into every arc, and the chip would then read
# hold at the block's ports better than it is.
set model_sdc [file join $model_dir model_${corner}_$grade.sdc]
set source [open $sdc_file r]
set target [open $model_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped == 0} {
  error "no set_driving_cell found in $sdc_file"
}

set spef [file join $build_dir final.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef

set core_period [get_property [get_clocks core_clk] period]
set core_grade [format "%dmhz" [expr {round(1.0e6 / $core_period)}]]
if {$core_grade ne $grade} {
  error "core_clk period $core_period ps is grade $core_grade, not $grade"
}

puts [format "Model timing, %s corner, grade %s (core_clk %.1f ps): setup %.2f ps, hold %.2f ps" \
  $corner $grade $core_period [worst_slack -max] [worst_slack -min]]

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $model_dir ${design}_${corner}_$grade.lib]
