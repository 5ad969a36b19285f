# ============================================================================
# check_floorplan.tcl  Floorplan, pin, keep-out and scan chain targets
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The placed database by default, any stage by name
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}

set_thread_count $threads
read_libraries
read_db [file join $build_dir $stage.odb]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
set checked  0
proc verdict {item passed figure} {
  global failures checked
  incr checked
  if {!$passed} {
    incr failures
  }
  puts [format "  %-26s %-4s %s" $item [expr {$passed ? "ok" : "FAIL"}] $figure]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Overlap area of two boxes in um2, zero where they only touch
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 1e-6 || $height <= 1e-6} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc layer_level {layer} {
  if {[regexp {^M([0-9]+)$} [$layer getName] -> level]} {
    return $level
  }
  return 0
}

puts "Floorplan check of $stage.odb"

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set aspect [expr {max($die_w, $die_h) / min($die_w, $die_h)}]
verdict "aspect ratio" [expr {$aspect <= $aspect_limit}] \
  [format "%.3f (die %.3f x %.3f um, limit %.2f)" $aspect $die_w $die_h $aspect_limit]

# The keep-out as the specification places it on this die
set keepout_x [expr {$die_x0 + [lindex $keepout_centre 0] * $die_w}]
set keepout_y [expr {$die_y0 + [lindex $keepout_centre 1] * $die_h}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
                  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]

set macros {}
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core core_x0 core_y0 core_x1 core_y1
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_size ** 2}]

set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
  verdict "utilization at floorplan" 0 "the database holds no floorplan cell area"
} else {
  set start_cells [$property getValue]
  set start_util  [expr {($start_cells + $macro_area) / $free_area}]
  verdict "utilization at floorplan" [expr {abs($start_util - $core_utilization) <= 0.01}] \
    [format "%.1f %% (cells %.0f um2, macros %.0f um2, target %.0f %%)" \
       [expr {100 * $start_util}] $start_cells $macro_area [expr {100 * $core_utilization}]]
}
puts [format "  %-26s      %.1f %% (cells, taps and macros over the core less the keep-out)" \
  "utilization now" [expr {100 * ($cell_area + $macro_area) / $free_area}]]

# ============================================================================
# Macros
# ============================================================================

set expected_macros 22
verdict "macro count" [expr {[llength $macros] == $expected_macros}] \
  "[llength $macros] of $expected_macros"

set turned {}
set loose  {}
set outside {}
set in_keepout {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "$name [$inst getPlacementStatus]"
  }
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend outside $name
  }
  if {[overlap $box $keepout] > 0} {
    lappend in_keepout $name
  }
}
verdict "macro orientation" [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? [join $turned ", "] : "R0 and MY only, none turned"}]
verdict "macros fixed" [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? [join $loose ", "] : "all FIRM or LOCKED"}]
verdict "macros inside the core" [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? [join $outside ", "] : "none over the die edge"}]
verdict "macros off the keep-out" [expr {[llength $in_keepout] == 0}] \
  [expr {[llength $in_keepout] ? [join $in_keepout ", "] : "none"}]

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box_i [box_um [[lindex $macros $i] getBBox]]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set area [overlap $box_i [box_um [[lindex $macros $j] getBBox]]]
    if {$area > 0} {
      lappend overlaps [format "%s and %s (%.2f um2)" \
        [[lindex $macros $i] getName] [[lindex $macros $j] getName] $area]
    }
  }
}
verdict "macro overlaps" [expr {[llength $overlaps] == 0}] \
  [expr {[llength $overlaps] ? [join $overlaps ", "] : "none"}]

# ============================================================================
# Keep-out
# ============================================================================

# The floorplan puts it on the site and row grid, so the blockage found there is the keep-out
set blocked 0
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[overlap $box $keepout] >= $keepout_size ** 2 - 1.0 && ![$blockage isSoft]} {
    set keepout $box
    set blocked 1
  }
}
verdict "keep-out placement block" $blocked [format "%.3f %.3f %.3f %.3f um" {*}$keepout]

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlap [box_um $box] $keepout] >= $keepout_size ** 2 - 1.0} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing [lmap layer $keepout_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
verdict "keep-out routing block" [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "no blockage on [join $missing {, }]" : "on [join $keepout_layers {, }]"}]

set cells_inside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlap [box_um [$inst getBBox]] $keepout] > 0} {
    lappend cells_inside [$inst getName]
  }
}
verdict "cells in the keep-out" [expr {[llength $cells_inside] == 0}] \
  "[llength $cells_inside] [lrange $cells_inside 0 4]"

# Supply wires and vias, and pins, on M1 to M4
set shapes_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[layer_level $layer] <= 4 && [overlap [box_um $sbox] $keepout] > 0} {
        incr shapes_inside
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_level [$box getTechLayer]] <= 4 && [overlap [box_um $box] $keepout] > 0} {
        incr shapes_inside
      }
    }
  }
}
verdict "M1 to M4 in the keep-out" [expr {$shapes_inside == 0}] "$shapes_inside shapes"

# ============================================================================
# Short rows
# ============================================================================

# A row shorter than the floorplan's least that ends at a macro halo or the
# keep-out is an island too short for taps
set short_limit $short_row_length
set fences [list $keepout]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend fences [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                       [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

proc at_fence {x y fences} {
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {$x >= $x0 - 0.06 && $x <= $x1 + 0.06 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set short_rows {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  if {$x1 - $x0 < $short_limit && ([at_fence $x0 $y $fences] || [at_fence $x1 $y $fences])} {
    lappend short_rows [format "%.3f-%.3f at y %.3f" $x0 $x1 $y0]
  }
}
set short_figure [format "%d rows under %.1f um beside a macro or the keep-out" [llength $short_rows] $short_limit]
if {[llength $short_rows]} {
  append short_figure ": [join [lrange $short_rows 0 2] {, }]"
}
verdict "short rows" [expr {[llength $short_rows] == 0}] $short_figure

# ============================================================================
# Layers
# ============================================================================

set top_level [string range $max_route_layer 1 end]
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set highest [expr {max($highest, [layer_level [$sbox getTechLayer]])}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [layer_level [$box getTechLayer]])}]
    }
  }
}
set route_top [$block getMaxRoutingLayer]
set route_note ""
if {$route_top > 0} {
  set route_note ", signal routing up to [[$tech findRoutingLayer $route_top] getName]"
  set highest [expr {max($highest, [layer_level [$tech findRoutingLayer $route_top]])}]
}
verdict "routing layers" [expr {$highest <= $top_level}] "highest M$highest in grid and pins$route_note"

# ============================================================================
# Pins
# ============================================================================

set wrong_side {}
set unplaced   {}
set sides_seen [dict create left 0 right 0 bottom 0 top 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced $name
    continue
  }
  lassign [box_um [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
  set side ""
  if {$x0 < $die_x0 - 1e-3 || $y0 < $die_y0 - 1e-3 || $x1 > $die_x1 + 1e-3 || $y1 > $die_y1 + 1e-3} {
    set side outside
  } elseif {abs($x0 - $die_x0) < 1e-3} {
    set side left
  } elseif {abs($x1 - $die_x1) < 1e-3} {
    set side right
  } elseif {abs($y0 - $die_y0) < 1e-3} {
    set side bottom
  } elseif {abs($y1 - $die_y1) < 1e-3} {
    set side top
  }
  if {$side ne $expected} {
    lappend wrong_side "$name on '$side', wanted '$expected'"
  } else {
    dict incr sides_seen $side
  }
  if {$name eq "core_clk"} {
    set clock_x [expr {($x0 + $x1) / 2}]
  }
}
verdict "pins placed" [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "[llength $unplaced] unplaced: [lrange $unplaced 0 4]" : "all"}]
verdict "pin sides" [expr {[llength $wrong_side] == 0}] \
  [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 4] {, }] : [join [lmap {side count} $sides_seen {list $side $count}] {, }]}]
set centre_x [expr {($die_x0 + $die_x1) / 2}]
verdict "core_clk at north centre" [expr {[info exists clock_x] && abs($clock_x - $centre_x) <= 1.0}] \
  [expr {[info exists clock_x] ? [format "x %.3f um, centre %.3f um" $clock_x $centre_x] : "no pin"}]

# Pin order along each edge against the frame whose order the pins took
if {$pin_order_frame ne ""} {
  set handle [open [file join $root $pin_order_frame] r]
  set text [read $handle]
  close $handle
  set frame_place [dict create]
  foreach {match name px py} [regexp -all -inline {\n\s*-\s+(\S+)\s+\+\s+NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $text] {
    dict set frame_place [string map {\\ {}} $name] [list $px $py]
  }
  set disorder {}
  foreach side {left right bottom top} {
    set here {}
    set there {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
        continue
      }
      lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
      set edge [expr {abs($x0 - $die_x0) < 1e-3 ? "left" : abs($x1 - $die_x1) < 1e-3 ? "right" : abs($y0 - $die_y0) < 1e-3 ? "bottom" : "top"}]
      if {$edge ne $side || ![dict exists $frame_place $name]} {
        continue
      }
      lassign [dict get $frame_place $name] px py
      lappend here  [list $name [expr {$side in {left right} ? $y0 : $x0}]]
      lappend there [list $name [expr {$side in {left right} ? $py : $px}]]
    }
    set order_here  [lmap item [lsort -real -index 1 $here] {lindex $item 0}]
    set order_there [lmap item [lsort -real -index 1 $there] {lindex $item 0}]
    if {$order_here ne $order_there} {
      lappend disorder $side
    }
  }
  verdict "pin order" [expr {[llength $disorder] == 0}] \
    [expr {[llength $disorder] ? "differs from $pin_order_frame on [join $disorder {, }]" : "as in $pin_order_frame on every edge"}]
}

# ============================================================================
# Scan chains
# ============================================================================

# The scan inputs and scan outputs that a net reaches through buffers and inverters,
# each with the number of inverters on the way
proc scan_targets {net} {
  set inputs  {}
  set outputs {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend outputs [list [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs [list $inst $inversions]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return [list $inputs $outputs]
}

set chain_stages {scan_stitch place cts route eco}
if {$stage ni $chain_stages} {
  puts "  scan chains                     not stitched before [lindex $chain_stages 0]"
} else {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set chain_faults {}
  set chains {}
  set chained 0
  set per_clock [dict create]
  for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set chain {}
    set ended 0
    set odd_links 0
    while {$net ne "NULL" && [llength $chain] <= $scan_flops} {
      lassign [scan_targets $net] inputs outputs
      if {[llength $inputs] > 1} {
        lappend chain_faults "chain $index forks after [llength $chain] flops"
        break
      }
      if {[llength $inputs] == 0} {
        foreach output $outputs {
          lassign $output port inversions
          if {$port eq "scan_out\[$index\]"} {
            set ended 1
            set odd_links [expr {$odd_links + $inversions % 2}]
          }
        }
        break
      }
      lassign [lindex $inputs 0] inst inversions
      set odd_links [expr {$odd_links + $inversions % 2}]
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
      lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    }

    # The shift simulation counts one inversion a flop, so repair may add only inverter pairs
    if {$odd_links} {
      lappend chain_faults "chain $index has $odd_links links through an odd number of inverters"
    }
    set clocks [lsort -unique [lmap inst $chain {clock_port [$inst findITerm CLK]}]]
    if {[llength $clocks] != 1} {
      lappend chain_faults "chain $index mixes clocks: $clocks"
    }
    if {[llength $chain] && [string match {*.stage1*} [[lindex $chain end] getName]]} {
      lappend chain_faults "chain $index ends on a synchronizer's first stage"
    }
    dict lappend per_clock [lindex $clocks 0] [llength $chain]
    lappend chains [lmap inst $chain {string map {\\ {}} [$inst getName]}]
    incr chained [llength $chain]
  }

  verdict "scan chains" [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "16 from scan_in to scan_out"}]
  verdict "scan flops chained" [expr {$chained == $scan_flops}] "$chained of $scan_flops"

  set spread_faults {}
  foreach {clock count} $scan_chains {
    set lengths [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : {}}]
    if {[llength $lengths] != $count} {
      lappend spread_faults "$clock has [llength $lengths] chains, wants $count"
    } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      lappend spread_faults "$clock lengths $lengths"
    }
    puts [format "  %-26s      %-12s %s" "chain lengths" $clock $lengths]
  }
  verdict "chains by clock" [expr {[llength $spread_faults] == 0}] \
    [expr {[llength $spread_faults] ? [join $spread_faults {; }] : "13 core_clk, one each on the others, balanced"}]

  set enable_net [[$block findBTerm scan_en] getNet]
  set enable_loads [expr {$enable_net eq "NULL" ? 0 : [llength [$enable_net getITerms]]}]
  verdict "scan enable tree" [expr {$enable_loads > 0 && $enable_loads <= $scan_enable_load}] \
    "scan_en drives $enable_loads pins, at most $scan_enable_load"

  # The order that the shift simulation reads must be the stitched one
  set listed {}
  set chain_path [file join $build_dir scan_chains.txt]
  if {[file exists $chain_path]} {
    set file [open $chain_path]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^chain ([0-9]+)} $line -> index]} {
        lappend listed {}
      } elseif {$line ne "" && ![string match "#*" $line]} {
        lset listed end [concat [lindex $listed end] [list $line]]
      }
    }
    close $file
  }
  verdict "chain file" [expr {$listed eq $chains}] \
    [expr {$listed eq $chains ? "scan_chains.txt matches the layout" : "scan_chains.txt differs from the layout"}]
}

# ============================================================================
# Verdict
# ============================================================================

puts "Floorplan check: $checked items, $failures failed"
if {$failures} {
  exit 1
}
