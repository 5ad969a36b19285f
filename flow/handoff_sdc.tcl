# ============================================================================
# handoff_sdc.tcl  Mode SDCs for the chip at one core_clk grade
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The grade names the files, and the core period comes from CORE_PERIOD_PS
# as func.sdc reads it. The two are checked against each other below.
if {![info exists ::env(HANDOFF_GRADE)]} {
  error "HANDOFF_GRADE is not set (for example 1250mhz)"
}
set grade $::env(HANDOFF_GRADE)

open_corners eco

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
}

# Grade against the core period
set_mode func
set core_period [get_property [get_clocks core_clk] period]
set core_grade [format "%dmhz" [expr {round(1.0e6 / $core_period)}]]
if {$core_grade ne $grade} {
  error "core_clk period $core_period ps is grade $core_grade, not $grade"
}
puts [format "Grade %s: core_clk period %.1f ps" $grade $core_period]

# write_sdc names the slow library on every driving cell, and a session
# that holds only the fast libraries then cannot read the file. The name is
# dropped, so that each corner takes the cell from its own library.
dict for {mode sdc} $mode_sdc {
  set file_name [file join $handoff_dir ${design}_${mode}_$grade.sdc]
  write_sdc -mode $mode $file_name
  set file [open $file_name r]
  set text [read $file]
  close $file
  set dropped [regsub -all -line {^set_driving_cell(.*)\s-library\s+\S+} $text {set_driving_cell\1} text]
  set file [open $file_name w]
  puts -nonewline $file $text
  close $file
  puts "$mode: library name dropped from $dropped driving cells"
}
