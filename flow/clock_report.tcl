# ============================================================================
# clock_report.tcl  Clock trees and SRAM clock gates on the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session, as sign-off times them
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "no corner '$corner', only [dict keys $corner_libs]"
}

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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {item passed figure} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "  %-34s %-4s %s" $item [expr {$passed ? "ok" : "FAIL"}] $figure]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Routed length of a net by layer, in database units
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $lengths
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Late arrival, pin name, gating levels and kind (flop or sram) of every
# sink, earliest first
proc sink_arrivals {sinks} {
  set arrivals {}
  foreach sink $sinks {
    lassign $sink iterm levels
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "flop"}]
    lappend arrivals [list [late_arrival $iterm] [string map {\\ {}} [pin_name $iterm]] $levels $kind]
  }
  return [lsort -real -index 0 $arrivals]
}

proc print_span {clock kind arrivals} {
  set own   [lsearch -all -inline -exact -index 3 $arrivals $kind]
  set label [expr {$kind eq "sram" ? "SRAM pins" : "flops"}]
  if {[llength $own] == 0} {
    puts [format "  %-34s %-4s none" "$clock $label" ""]
    return
  }
  lassign [lindex $own 0]   earliest earliest_pin
  lassign [lindex $own end] latest latest_pin
  puts [format "  %-34s %-4s %d, %.1f ps at %s to %.1f ps at %s" "$clock $label" "" [llength $own] \
    $earliest $earliest_pin $latest $latest_pin]
}

# Nets from a gate output down through buffers and inverters
proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      lappend nets {*}[clock_nets $next]
    }
  }
  return $nets
}

# Clock sinks below a net: {iterm gate_count regional_gate} for every register
# and macro clock pin, through buffers, inverters and clock gates
proc clock_sinks {net levels regional} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set next [[$inst findITerm GCLK] getNet]
      set gate [expr {$regional eq "" ? $inst : $regional}]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next [expr {$levels + 1}] $gate]
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next $levels $regional]
      }
    } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm $levels $regional]
    }
  }
  return $sinks
}

puts "Clock report of eco.odb, $corner corner"

# SRAM clock pins by the clock port that they trace back to
set sram_pins [dict create]
set sram_pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict incr sram_pins [clock_port $iterm]
      incr sram_pin_count
    }
  }
}
set all_arrivals {}

# ============================================================================
# Trunk
# ============================================================================

set clock_net [[$block findBTerm core_clk] getNet]
set branch [$block findInst clock_branch_buffer]
if {$branch eq "NULL"} {
  verdict "trunk" 0 "no branch buffer"
} else {
  set trunk_latency [late_arrival [$branch findITerm Y]]
  set stages 0
  set inst $branch
  set trunk_nets {}
  while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    incr stages
    set net  [[$inst getFirstInput] getNet]
    lappend trunk_nets $net
    set inst "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  verdict "trunk" [expr {[llength [$net getBTerms]] > 0}] \
    [format "%d buffers from the core_clk pin, %.1f ps to the branch point" $stages $trunk_latency]

  # Pin access aside, the trunk lies on its own layers
  lassign [split $trunk_layers -] low_layer high_layer
  set on_layers 0
  set total 0
  foreach net $trunk_nets {
    dict for {layer length} [wire_lengths $net] {
      set level [string range $layer 1 end]
      if {$level >= [string range $low_layer 1 end] && $level <= [string range $high_layer 1 end]} {
        incr on_layers $length
      }
      incr total $length
    }
  }
  set share [expr {100.0 * $on_layers / max($total, 1)}]
  verdict "trunk layers" [expr {$share >= $trunk_layer_share}] \
    [format "%.1f %% of %.1f um on %s (limit %.0f %%)" $share [expr {double($total) / $dbu}] $trunk_layers $trunk_layer_share]
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

# SRAM pins behind their own gates count as sinks like the flops
set sinks [clock_sinks $clock_net 0 ""]
set arrivals [sink_arrivals $sinks]
lappend all_arrivals {*}$arrivals
lassign [lindex $arrivals 0]   earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

set macro_pins [llength [lsearch -all -exact -index 3 $arrivals sram]]
set traced [expr {[dict exists $sram_pins core_clk] ? [dict get $sram_pins core_clk] : 0}]
puts "  [llength $arrivals] clock pins on core_clk, $macro_pins of them on macros"
verdict "core_clk SRAM pins as sinks" [expr {$macro_pins == $traced}] \
  "$macro_pins of the $traced SRAM clock pins on core_clk"
verdict "insertion delay" [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps at %s (limit %.0f)" $latest $latest_pin $insertion_limit]
verdict "skew" [expr {$skew <= $skew_limit}] \
  [format "%.1f ps, earliest %.1f ps at %s (limit %.0f)" $skew $earliest $earliest_pin $skew_limit]
print_span core_clk flop $arrivals
print_span core_clk sram $arrivals

# ============================================================================
# Other clocks
# ============================================================================

# No target bounds these trees. Their spare flops are sinks like any other,
# and the figures are compared with the previous layout's.
foreach port {pix_in_clk pix_out_clk mem_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict "$port tree" 0 "no clock net"
    continue
  }
  set port_arrivals [sink_arrivals [clock_sinks [$bterm getNet] 0 ""]]
  lappend all_arrivals {*}$port_arrivals
  set port_spares [llength [lsearch -all -glob -index 1 $port_arrivals spare_*]]
  set port_macros [llength [lsearch -all -exact -index 3 $port_arrivals sram]]
  set traced [expr {[dict exists $sram_pins $port] ? [dict get $sram_pins $port] : 0}]
  lassign [lindex $port_arrivals 0]   port_earliest port_earliest_pin
  lassign [lindex $port_arrivals end] port_latest port_latest_pin
  puts [format "  %-34s %-4s %d clock pins, %d of them spare flops, %d on macros" "$port sinks" "" \
    [llength $port_arrivals] $port_spares $port_macros]
  puts [format "  %-34s %-4s %.1f ps at %s" "$port insertion delay" "" $port_latest $port_latest_pin]
  puts [format "  %-34s %-4s %.1f ps, earliest %.1f ps at %s" "$port skew" "" \
    [expr {$port_latest - $port_earliest}] $port_earliest $port_earliest_pin]
  print_span $port flop $port_arrivals
  print_span $port sram $port_arrivals
  verdict "$port SRAM pins as sinks" [expr {$port_macros == $traced}] \
    "$port_macros of the $traced SRAM clock pins on $port"
}

# ============================================================================
# Regional gates
# ============================================================================

set regions [dict create]
set gated   0
set flops   0
set spare_gated   0
set spare_ungated 0
foreach sink $sinks {
  lassign $sink iterm levels gate
  if {![[[$iterm getInst] getMaster] isBlock]} {
    incr flops
    if {$gate ne ""} {
      incr gated
    }
    if {[string match spare_* [[$iterm getInst] getName]]} {
      incr [expr {$gate ne "" ? "spare_gated" : "spare_ungated"}]
    }
  }
  if {$gate ne ""} {
    dict lappend regions $gate $iterm
  }
}

verdict "regional gates" [expr {[dict size $regions] == $regional_gate_count}] \
  "[dict size $regions] of $regional_gate_count"

# Gating levels on every clock: a flop sits behind its regional gate at
# most, an SRAM pin behind its own gate as well
set level_limits [dict create flop 1 sram $gating_level_limit]
foreach kind {flop sram} {
  set own [lsearch -all -inline -exact -index 3 $all_arrivals $kind]
  set by_level [dict create]
  foreach arrival $own {
    dict incr by_level [lindex $arrival 2]
  }
  set counts {}
  foreach level [lsort -integer [dict keys $by_level]] {
    lappend counts "[dict get $by_level $level] at $level"
  }
  set deepest [expr {[dict size $by_level] ? [tcl::mathfunc::max {*}[dict keys $by_level]] : 0}]
  set limit   [dict get $level_limits $kind]
  verdict "[expr {$kind eq "sram" ? "SRAM pin" : "flop"}] gating levels" [expr {$deepest <= $limit}] \
    "[llength $own] on four clocks: [join $counts {, }] (limit $limit)"
}
set share [expr {100.0 * $gated / max($flops, 1)}]
verdict "flops behind a regional gate" [expr {$share >= $gated_share_limit}] \
  [format "%.1f %% (%d of %d, limit %.0f %%)" $share $gated $flops $gated_share_limit]
puts [format "  %-34s %-4s %d behind a regional gate, %d ungated" "spare flops on core_clk" "" \
  $spare_gated $spare_ungated]

# Each gate against the centre of the clock pins that it drives
dict for {gate iterms} $regions {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $iterms] / $dbu}]
  set centre_y [expr {$sum_y / [llength $iterms] / $dbu}]
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set offset [expr {hypot($gate_x - $centre_x, $gate_y - $centre_y)}]
  verdict "gate placement" [expr {$offset <= $gate_offset_limit}] \
    [format "%s at %.1f %.1f um, %.1f um from %.1f %.1f um, the centre of its %d pins (limit %.0f)" \
       [$gate getName] $gate_x $gate_y $offset $centre_x $centre_y [llength $iterms] $gate_offset_limit]
}

# ============================================================================
# Gate enables
# ============================================================================

# Setup of each enable is checked at the gate's own clock pin, so the path
# loses the difference between leaf and gate arrival
dict for {gate iterms} $regions {
  set name      [$gate getName]
  set slack     [get_property [get_pins $name/ENA] slack_max]
  set gate_time [late_arrival [$gate findITerm CLK]]
  verdict "gate enable setup" [expr {$slack >= 0}] \
    [format "%s slack %.1f ps, gate clock at %.1f ps" $name $slack $gate_time]
}

# ============================================================================
# SRAM clock gates
# ============================================================================

# A gate whose output reaches only SRAM clock pins. Layouts before release
# 5.0 have none, and are reported with MACRO_GATE_COUNT=0.
set macro_gate_count 24
if {[info exists ::env(MACRO_GATE_COUNT)]} {
  set macro_gate_count $::env(MACRO_GATE_COUNT)
}

set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set pins {}
  set flops 0
  foreach sink [clock_sinks $output 0 ""] {
    set iterm [lindex $sink 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    } else {
      incr flops
    }
  }
  if {[llength $pins] && $flops == 0} {
    lappend macro_gates [list [string map {\\ {}} [$inst getName]] $inst $pins]
  }
}
set macro_gates [lsort -dictionary -index 0 $macro_gates]

set gates_by_clock [dict create]
set gated_pins 0
foreach entry $macro_gates {
  lassign $entry name gate pins
  dict incr gates_by_clock [clock_port [$gate findITerm CLK]]
  incr gated_pins [llength $pins]
}
set by_clock [lmap {clock count} $gates_by_clock {string cat "$count on " [expr {$clock eq "" ? "no clock" : $clock}]}]
verdict "SRAM clock gates" \
  [expr {[llength $macro_gates] == $macro_gate_count && ($macro_gate_count == 0 || $gated_pins == $sram_pin_count)}] \
  "[llength $macro_gates] of $macro_gate_count[expr {[llength $by_clock] ? " ([join $by_clock {, }])" : ""}],\
 $gated_pins of the $sram_pin_count SRAM clock pins behind them"

# Enable setup at the gate's own clock pin, as for the regional gates; the
# routed output runs from the gate through its buffer to the SRAM pins
if {[llength $macro_gates]} {
  puts [format "  %-34s %-4s %-62s %-11s %8s %8s %8s %8s %4s %8s" "" "" "SRAM clock gate" "clock" \
    "arrival" "slack" "routed" "M5 up" "pins" "farthest"]
  puts [format "  %-34s %-4s %-62s %-11s %8s %8s %8s %8s %4s %8s" "" "" "" "" "(ps)" "(ps)" "(um)" "(um)" "" "(um)"]
}
foreach entry $macro_gates {
  lassign $entry name gate pins
  set clock [clock_port [$gate findITerm CLK]]
  set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  set gate_time [late_arrival [$gate findITerm CLK]]

  set routed 0
  set upper  0
  foreach net [clock_nets [[$gate findITerm GCLK] getNet]] {
    dict for {layer length} [wire_lengths $net] {
      incr routed $length
      if {[string range $layer 1 end] >= 5} {
        incr upper $length
      }
    }
  }

  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set farthest 0.0
  foreach iterm $pins {
    lassign [pin_xy $iterm] x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }

  set timed [string is double -strict $slack]
  verdict "SRAM gate" [expr {$timed && $slack >= 0 && $routed > 0}] \
    [format "%-62s %-11s %8.1f %8s %8.1f %8.1f %4d %8.1f" $name $clock $gate_time \
       [expr {$timed ? [format %.1f $slack] : "untimed"}] [expr {double($routed) / $dbu}] \
       [expr {double($upper) / $dbu}] [llength $pins] [expr {$farthest / $dbu}]]
}

# ============================================================================
# LUT read clocks
# ============================================================================

# The LUT read is launched by the bank's clock and captured by the corner
# registers, so a bank clocked later than its corner registers loses the
# difference from the one-cycle read
set lut_bank_count 12
set corner_clocks [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_lut_region.u_banks.corners*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict set corner_clocks [string map {\\ {}} [$inst getName]] [late_arrival [$inst findITerm CLK]]
  }
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] \
      && [regexp {^u_lut_region\.u_banks\.g_bank\\\[([0-9]+)\\\]\.u_bank\.u_macro$} [$inst getName] -> index]} {
    lappend banks [list $index [$inst findITerm clk]]
  }
}
set corner_pins [get_pins -of_objects [get_cells {u_lut_region.u_banks.corners*}] -filter "direction == input"]

puts [format "    %-52s %8s %8s %8s %8s %10s %8s" "LUT bank clock pin" "arrival" "corner" \
  "earliest" "latest" "difference" "slack"]
puts [format "    %-52s %8s %8s %8s %8s %10s %8s" "" "(ps)" "flops" "(ps)" "(ps)" "(ps)" "(ps)"]
set worst_lead ""
set unread 0
foreach bank [lsort -integer -index 0 $banks] {
  lassign $bank index iterm
  set bank_time [late_arrival $iterm]
  set captures {}
  set worst_slack ""
  foreach path [find_timing_paths -from [get_pins [pin_name $iterm]] -to $corner_pins -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set capture [regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] {}]
    if {[dict exists $corner_clocks $capture]} {
      lappend captures [dict get $corner_clocks $capture]
    }
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }
  if {[llength $captures] == 0} {
    incr unread
    puts [format "    %-52s %8.1f     none" [string map {\\ {}} [pin_name $iterm]] $bank_time]
    continue
  }
  set captures [lsort -real $captures]
  set lead [expr {$bank_time - [lindex $captures 0]}]
  if {$worst_lead eq "" || $lead > [lindex $worst_lead 0]} {
    set worst_lead [list $lead $index]
  }
  puts [format "    %-52s %8.1f %8d %8.1f %8.1f %10.1f %8.1f" [string map {\\ {}} [pin_name $iterm]] \
    $bank_time [llength $captures] [lindex $captures 0] [lindex $captures end] $lead $worst_slack]
}
set figure "[llength $banks] of $lut_bank_count banks, $unread with no corner register"
if {$worst_lead ne ""} {
  lassign $worst_lead lead index
  append figure [format ", bank clock at most %.1f ps after its earliest corner register (g_bank\[%d\])" $lead $index]
}
verdict "LUT read clocks" [expr {[llength $banks] == $lut_bank_count && $unread == 0}] $figure

# ============================================================================
# Worst enable paths
# ============================================================================

report_checks -path_delay max -to [get_pins [lmap gate [dict keys $regions] {string cat [$gate getName] /ENA}]] \
  -group_path_count [dict size $regions] -endpoint_path_count 1 -format full_clock_expanded
if {[llength $macro_gates]} {
  report_checks -path_delay max \
    -to [get_pins [lmap entry $macro_gates {string cat [[lindex $entry 1] getName] /ENA}]] \
    -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded
}

puts "Clock report: $failures misses"
if {$failures} {
  exit 1
}
