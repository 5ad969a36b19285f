# ============================================================================
# clock_report.tcl  core_clk tree targets on the routed layout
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

set sinks [clock_sinks $clock_net 0 ""]
set arrivals {}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  lappend arrivals [list [late_arrival $iterm] [string map {\\ {}} [pin_name $iterm]]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0]   earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

set macro_pins [llength [lsearch -all -inline -regexp $arrivals {u_macro/}]]
puts "  [llength $arrivals] clock pins on core_clk, $macro_pins of them on macros"
verdict "insertion delay" [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps at %s (limit %.0f)" $latest $latest_pin $insertion_limit]
verdict "skew" [expr {$skew <= $skew_limit}] \
  [format "%.1f ps, earliest %.1f ps at %s (limit %.0f)" $skew $earliest $earliest_pin $skew_limit]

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
  set port_arrivals {}
  set port_spares 0
  set port_macros 0
  foreach sink [clock_sinks [$bterm getNet] 0 ""] {
    set iterm [lindex $sink 0]
    set inst  [$iterm getInst]
    lappend port_arrivals [list [late_arrival $iterm] [string map {\\ {}} [pin_name $iterm]]]
    if {[string match spare_* [$inst getName]]} {
      incr port_spares
    }
    if {[[$inst getMaster] isBlock]} {
      incr port_macros
    }
  }
  set port_arrivals [lsort -real -index 0 $port_arrivals]
  lassign [lindex $port_arrivals 0]   port_earliest port_earliest_pin
  lassign [lindex $port_arrivals end] port_latest port_latest_pin
  puts [format "  %-34s %-4s %d clock pins, %d of them spare flops, %d on macros" "$port sinks" "" \
    [llength $port_arrivals] $port_spares $port_macros]
  puts [format "  %-34s %-4s %.1f ps at %s" "$port insertion delay" "" $port_latest $port_latest_pin]
  puts [format "  %-34s %-4s %.1f ps, earliest %.1f ps at %s" "$port skew" "" \
    [expr {$port_latest - $port_earliest}] $port_earliest $port_earliest_pin]
}

# ============================================================================
# Regional gates
# ============================================================================

set regions [dict create]
set deepest 0
set gated   0
set flops   0
set spare_gated   0
set spare_ungated 0
foreach sink $sinks {
  lassign $sink iterm levels gate
  set deepest [expr {max($deepest, $levels)}]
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
verdict "gating levels" [expr {$deepest <= $gating_level_limit}] \
  "at most $deepest to any clock pin (limit $gating_level_limit)"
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
report_checks -path_delay max -to [get_pins [lmap gate [dict keys $regions] {string cat [$gate getName] /ENA}]] \
  -group_path_count [dict size $regions] -endpoint_path_count 1 -format full_clock_expanded

puts "Clock report: $failures misses"
if {$failures} {
  exit 1
}
