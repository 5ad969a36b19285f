# ============================================================================
# cts.tcl  Planned core_clk trunk, regional gates and clock trees
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_corners place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Moves an instance so that its centre lands on x y
proc centre_on {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# ============================================================================
# SRAM clock gates
# ============================================================================

# A gate whose output reaches only macro clock pins goes to the free row site
# nearest the mean of those pins and stays there, so the tree builder takes
# the gate and its output net as the sink's delay. Pins that face a blocked
# strip have no row beside them, so the site is found by query over the rows
# rather than by moving the gate onto the pins.
proc macro_sink_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Nearest site of a row segment where a cell of width w at x fits clear of
# the obstacles, searched outwards from the site closest to x
proc free_site_in_row {row x width obstacles} {
  set box   [$row getBBox]
  set pitch [[$row getSite] getWidth]
  set x0    [$box xMin]
  set x1    [expr {[$box xMax] - $width}]
  if {$x1 < $x0} {
    return ""
  }
  set start [expr {$x0 + round(double(min(max($x, $x0), $x1) - $x0) / $pitch) * $pitch}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set row_obstacles {}
  foreach obstacle $obstacles {
    if {[lindex $obstacle 1] < $y1 && $y0 < [lindex $obstacle 3]} {
      lappend row_obstacles $obstacle
    }
  }
  set limit [expr {($x1 - $x0) / $pitch + 1}]
  for {set step 0} {$step <= $limit} {incr step} {
    foreach candidate [list [expr {$start - $step * $pitch}] [expr {$start + $step * $pitch}]] {
      if {$candidate < $x0 || $candidate > $x1} {
        continue
      }
      set cell [list $candidate $y0 [expr {$candidate + $width}] $y1]
      set clear 1
      foreach obstacle $row_obstacles {
        if {[boxes_overlap $cell $obstacle]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

set macro_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [llength [macro_sink_pins $inst]] > 0} {
    lappend macro_gates $inst
  }
}

# Macros with their halos, blockages and cells that placement may not move
set halo [expr {int($macro_halo * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} \
            || [string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts "SRAM clock gates: [llength $macro_gates]"
foreach gate $macro_gates {
  set sum_x 0.0
  set sum_y 0.0
  set pins [macro_sink_pins $gate]
  foreach iterm $pins {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $pins]}]
  set target_y [expr {$sum_y / [llength $pins]}]

  set master [$gate getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($centre_y - $target_y) > 60 * $dbu} {
      continue
    }
    set x [free_site_in_row $row [expr {int($target_x - $width / 2)}] $width $obstacles]
    if {$x eq ""} {
      continue
    }
    set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($centre_y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "no free row site within 60 um of the clock pins of [$gate getName]"
  }
  lassign $best distance x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts [format "  %-58s %d pins, site %8.3f %8.3f um, %6.3f um from their mean" [$gate getName] \
    [llength $pins] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / $dbu}]]
}

# ============================================================================
# Regional gates
# ============================================================================

set clock_bterm [$block findBTerm core_clk]
set clock_net   [$clock_bterm getNet]

set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
puts "Regional gates on core_clk: [llength $gates]"

# Each gate goes to the centre of the registers and macro clock pins that it
# drives, and the enable flop with its output inverter goes beside it
foreach gate $gates {
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  centre_on $gate $centre_x $centre_y

  set place_x [expr {$centre_x - [[$gate getMaster] getWidth] / 2}]
  set inst [driver_of [[$gate findITerm ENA] getNet]]
  while {$inst ne ""} {
    set width [[$inst getMaster] getWidth]
    set place_x [expr {$place_x - $width - $enable_gap * $dbu}]
    centre_on $inst [expr {$place_x + $width / 2}] $centre_y
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst getFirstInput]
    set inst [expr {$input eq "NULL" ? "" : [driver_of [$input getNet]]}]
  }
  puts [format "  %-40s %5d sinks, centre %8.3f %8.3f um" [$gate getName] $sinks \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
}

# ============================================================================
# Trunk
# ============================================================================

# The clock pin of a dont_touch instance cannot be reconnected, and the spare
# flops on ungated core_clk move below the branch point and every spare flop
# joins a tree, so they are freed until the trees stand
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# Buffers run south from the clock pin in even steps to the branch point, level
# with the mean of the gates, and the trunk nets are left out of the tree build
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_y   [expr {[$pin_box yMin] - 2 * $row_height * $dbu}]
set branch_y 0.0
foreach gate $gates {
  set box [$gate getBBox]
  set branch_y [expr {$branch_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $gates]}]
}
set segments [expr {max(1, int(ceil(($top_y - $branch_y) / ($trunk_step * $dbu))))}]

set trunk_master [$db findMaster $trunk_cell]
set trunk_nets   {}
set upstream     $clock_net
set loads        [$clock_net getITerms]
foreach iterm $loads {
  $iterm disconnect
}
for {set index 0} {$index <= $segments} {incr index} {
  set y [expr {$top_y - $index * ($top_y - $branch_y) / $segments}]
  set name [expr {$index == $segments ? "clock_branch" : "clock_trunk_$index"}]
  set buffer [odb::dbInst_create $block $trunk_master ${name}_buffer]
  centre_on $buffer $trunk_x $y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  if {$index < $segments} {
    lappend trunk_nets $name
  }
  puts [format "  %-24s %8.3f %8.3f um" [$buffer getName] [expr {$trunk_x / $dbu}] [expr {$y / $dbu}]]
  set upstream $net
}
foreach iterm $loads {
  $iterm connect $upstream
}

detailed_placement

# The gates and the trunk stay where they were put, and the tree is built around them
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
foreach name [concat $trunk_nets clock_branch] {
  set buffer [$block findInst ${name}_buffer]
  $buffer setPlacementStatus FIRM
  set_dont_touch [$buffer getName]
}

# The trunk is wide and widely spaced on the upper layers, where it is routed
create_ndr -name clock_trunk -width [dict get $trunk_ndr width] -spacing [dict get $trunk_ndr spacing]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# ============================================================================
# Clock trees
# ============================================================================

# The builder balances every gated branch, macro clock pins included, against
# the ungated leaves below the branch point
set skip_nets [concat [$clock_net getName] $trunk_nets]

# A gate that drives one macro clock pin from beside it can be left without
# a buffer. Where the rows around such gates are full, legalization pushed
# their buffers up to 44 um away, and the wire out and back cost the LUT
# banks up to 30 ps of insertion delay.
if {!$single_pin_gate_buffered} {
  foreach gate $macro_gates {
    if {[llength [macro_sink_pins $gate]] == 1} {
      lappend skip_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
}
set_cts_config -skip_nets $skip_nets
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells {*}$cts_args
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the tree that now stands
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Spare flops on their branches at the legal places
# ============================================================================

# Legalization after repair and the tree can move a flop tens of microns
# from where the trial legalization of scan stitching put it, out of reach
# of its branch's spare flops. Spare flops that a branch can give up are
# moved onto such a branch of the same clock, at the leaf of its nearest
# flop, so the scan chains keep their clocks.
proc clock_branch {iterm} {
  set net  [$iterm getNet]
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$gate eq "" ? [$bterm getName] : $gate}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set gate [regsub {^u_clock_ctrl\.u_([a-z]+)_gate\.u_icg$} [$driver getName] {\1}]
      set net  [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set places_file [file join $build_dir spare_places_cts.txt]
set places      [open $places_file w]
puts $places "# flop NAME BRANCH X Y and spare NAME GROUP X Y, cell centres in um after the tree"
set branch_leaves [dict create]
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[$master isBlock] || $clock_pin eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    puts $places [format "spare %s %s %.3f %.3f" [$inst getName] $group $x $y]
    continue
  }
  set branch [clock_branch $clock_pin]
  if {$branch eq ""} {
    error "flop [$inst getName] is on no clock branch"
  }
  dict lappend branch_leaves $branch [list $x $y [$clock_pin getNet]]
  puts $places [format "flop %s %s %.3f %.3f" [string map {" " _} [$inst getName]] $branch $x $y]
}
close $places

set stitch_file [file join $build_dir spare_branches_stitch.txt]
set branch_file [file join $build_dir spare_branches.txt]
puts [exec python3 [file join $root scripts spare_branches.py] --keep $stitch_file --places $places_file \
  --reach [expr {$spare_reach - $spare_margin}] --least $spare_branch_least --out $branch_file]

set handle [open $branch_file r]
set rehomed 0
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] ne "spare" || [lindex $line 4] ne "placed"} {
    continue
  }
  lassign [lrange $line 1 end] name group branch role
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  foreach leaf [dict get $branch_leaves $branch] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set iterm [$inst findITerm CLK]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [lindex $best 1]
  $inst setDoNotTouch 1
  incr rehomed
}
close $handle
puts "Spare flops moved onto another branch after the tree: $rehomed"

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report_dir [file join $build_dir reports]
file mkdir $report_dir

foreach corner {slow fast} {
  puts "Clock tree, $corner corner:"
  report_clock_latency -corner $corner
  puts "Setup and hold, $corner corner:"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Regional enables, captured at the gate's own clock arrival
set enable_pins [get_pins [lmap gate $gates {string cat [$gate getName] /ENA}]]
report_checks -path_delay max -to $enable_pins -group_path_count [llength $gates] -endpoint_path_count 1 \
  -format full_clock_expanded -corner slow > [file join $report_dir cts_enables.rpt]
puts "Regional enables, slow corner:"
report_checks -path_delay max -to $enable_pins -group_path_count [llength $gates] -endpoint_path_count 1 \
  -format end -corner slow

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow \
  -fields {fanout capacitance slew} -format full_clock_expanded > [file join $report_dir cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -corner fast \
  -format full_clock_expanded > [file join $report_dir cts_hold.rpt]

save_stage cts
