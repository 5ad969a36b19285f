# ============================================================================
# endpoint_slack.tcl  Failing endpoints of one clock on a placed stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(SLACK_STAGE)] ? $::env(SLACK_STAGE) : "place"}]
set clock [expr {[info exists ::env(SLACK_CLOCK)] ? $::env(SLACK_CLOCK) : "core_clk"}]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

open_stage $stage
estimate_parasitics -placement

# One line an endpoint: slack, endpoint, startpoint, logic depth
set out [open [file join $build_dir reports endpoints_$stage.txt] w]
set paths [find_timing_paths -path_delay max -path_group $clock \
             -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
foreach path $paths {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $out [format "%.2f %s %s %d" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] $depth]
}
close $out
puts "endpoints under $limit ps on $clock: [llength $paths]"
