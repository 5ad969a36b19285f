# ============================================================================
# port_hold.tcl  Hold slack at the fast corner by port group
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

if {![info exists ::env(PORT_HOLD_GRADE)]} {
  error "PORT_HOLD_GRADE is not set (for example 1250mhz)"
}
set grade $::env(PORT_HOLD_GRADE)

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $fast_libs {
  read_liberty $lib
}
read_db [file join $build_dir eco.odb]

# ============================================================================
# Both modes on the extracted layout
# ============================================================================

# The source constraints, or the hand-off SDCs of the grade where a folder
# of them is given
read_spef -name final [file join $build_dir final.spef]
set mode_sdc [dict create func $sdc_file shift [file join $root constraints shift.sdc]]
set sdc_source "source constraints"
if {[info exists ::env(PORT_HOLD_SDC_DIR)]} {
  set sdc_dir [file normalize $::env(PORT_HOLD_SDC_DIR)]
  set mode_sdc [dict create func [file join $sdc_dir ${design}_func_$grade.sdc] \
    shift [file join $sdc_dir ${design}_shift_$grade.sdc]]
  set sdc_source "hand-off SDCs"
}
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef final
}

# Port budgets refer to the clock pins that the extracted tree gives them,
# as in sign-off
set ::clock_tree_built 1
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

set_mode func
set core_period [get_property [get_clocks core_clk] period]
set core_grade [format "%dmhz" [expr {round(1.0e6 / $core_period)}]]
if {$core_grade ne $grade} {
  error "core_clk period $core_period ps is grade $core_grade, not $grade"
}

# ============================================================================
# Worst hold path of each group
# ============================================================================

set groups [list \
  "vin_* inputs"      -from [get_ports vin_*] \
  "m_axi_* inputs"    -from [get_ports -filter "direction == input" m_axi_*] \
  "scan_in inputs"    -from [get_ports scan_in*] \
  "scan_out outputs"  -to   [get_ports scan_out*] \
  "stat_* outputs"    -to   [get_ports stat_*] \
  "vout_* outputs"    -to   [get_ports vout_*] \
  "m_axi_* outputs"   -to   [get_ports -filter "direction == output" m_axi_*]]

puts [format "Port hold at the fast corner, grade %s (core_clk %.1f ps), %s" $grade $core_period $sdc_source]
puts [format "%-6s %-18s %10s  %-28s %s" Mode Group "Slack (ps)" Startpoint Endpoint]
set failures 0
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  foreach {group side ports} $groups {
    set worst ""
    foreach end [find_timing_paths -path_delay min $side $ports -scenes ${mode}_fast \
                   -sort_by_slack -group_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
      }
    }
    if {$worst eq ""} {
      puts [format "%-6s %-18s %10s" $mode $group "no path"]
      incr failures
      continue
    }
    puts [format "%-6s %-18s %10.2f  %-28s %s" $mode $group {*}$worst]
  }
  puts [format "%-6s %-18s %10.2f" $mode "whole block" [worst_slack -min -scene ${mode}_fast]]
}

if {$failures} {
  error "$failures port groups without a timed hold path"
}
