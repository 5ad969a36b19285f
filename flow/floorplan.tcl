# ============================================================================
# floorplan.tcl  Outline, keep-out, macros, taps and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_libraries
read_verilog [file join $build_dir synth.v]
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor(double($value) / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil(double($value) / $step - 1e-6) * $step}]
}

# ============================================================================
# Outline from the synthesized area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $core_utilization + $keepout_size ** 2}]

# The west column of both prefetch pairs sets the height, the area the width
set prefetch_master [[ord::get_db] findMaster fakeram_256x128]
set prefetch_w [um [$prefetch_master getWidth]]
set prefetch_h [um [$prefetch_master getHeight]]
set core_h [snap_up [expr {2 * $prefetch_h + $prefetch_gap}] $outline_step_y]
set core_w [snap_up [expr {$core_area / $core_h}] $outline_step_x]

# The outline was fixed at RTL freeze; the derivation above is still printed
if {[info exists frozen_core_width]} {
  puts [format "Floorplan: derived core width %.3f um, frozen at %.3f um" $core_w $frozen_core_width]
  set core_w $frozen_core_width
}
set die_w  [expr {$core_w + 2 * $core_margin}]
set die_h  [expr {$core_h + 2 * $core_margin}]
set aspect [expr {max($die_w, $die_h) / min($die_w, $die_h)}]

# Kept in the database, for the floorplan check after placement
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h $aspect]
if {$aspect > $aspect_limit} {
  error "aspect ratio $aspect is over $aspect_limit"
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_w}]
set core_y1 [expr {$core_margin + $core_h}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source [file join $platform openRoad make_tracks.tcl]

# ============================================================================
# Keep-out
# ============================================================================

set keepout_x0 [snap [expr {[lindex $keepout_centre 0] * $die_w - $keepout_size / 2}] $macro_step_x]
set keepout_y0 [snap [expr {[lindex $keepout_centre 1] * $die_h - $keepout_size / 2}] $row_height]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

create_blockage -region $keepout
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
    [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]
}

# Rows crossing a region are split around it, so that no rail, tap or cell lands inside
proc cut_rows_in {x0 y0 x1 y1} {
  global block core_x0 macro_step_x
  set cut_x0 [ord::microns_to_dbu $x0]
  set cut_x1 [ord::microns_to_dbu [expr {$core_x0 + [snap_up [expr {$x1 - $core_x0}] $macro_step_x]}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $y1 || [um [$box yMax]] <= $y0 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
      continue
    }
    set site   [$row getSite]
    set site_w [$site getWidth]
    set orient [$row getOrient]
    set name   [$row getName]
    set row_y  [$box yMin]
    set left_sites  [expr {($cut_x0 - [$box xMin]) / $site_w}]
    set right_x     [expr {max($cut_x1, [$box xMin])}]
    set right_sites [expr {([$box xMax] - $right_x) / $site_w}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $row_y $orient HORIZONTAL $left_sites $site_w
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_w
    }
  }
}

# The rows along the keep-out's top and bottom edges go too, since their rails lie on the edge
cut_rows_in $keepout_x0 [expr {$keepout_y0 - $row_height}] $keepout_x1 [expr {$keepout_y1 + $row_height}]

# ============================================================================
# Macro pins and the M5 tracks
# ============================================================================

# The macros' M4 pins stand in one column on an edge. A column centred on an
# M5 track gets its V4 landings stacked on that track and shorted together, so
# every macro is moved along the site grid, within one common period of sites
# and tracks, to where its pin column lies farthest from the M5 tracks.
set m5_tracks   [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_start [lindex $m5_tracks 0]
set track_pitch [expr {[lindex $m5_tracks 1] - $track_start}]
set site_step   [ord::microns_to_dbu $macro_step_x]
set grid_start  [ord::microns_to_dbu $core_x0]

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set common_period [expr {$site_step * $track_pitch / [gcd $site_step $track_pitch]}]

# Centre of a master's signal pin column on M4, from its west edge as placed
proc pin_column {master orient} {
  set x_min ""
  set x_max ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set x_min [expr {$x_min eq "" ? [$box xMin] : min($x_min, [$box xMin])}]
        set x_max [expr {$x_max eq "" ? [$box xMax] : max($x_max, [$box xMax])}]
      }
    }
  }
  set centre [expr {($x_min + $x_max) / 2}]
  return [expr {$orient eq "MY" ? [$master getWidth] - $centre : $centre}]
}

proc track_clearance {x} {
  global track_start track_pitch
  set offset [expr {($x - $track_start) % $track_pitch}]
  return [expr {min($offset, $track_pitch - $offset)}]
}

# A group is one macro, or a back-to-back pair abutted west to east, as
# {name orient} items. Returns the west edge in um nearest x in the direction
# given (1 east, -1 west, 0 either) that clears every pin column of the group.
proc clear_of_tracks {group x direction} {
  global block site_step grid_start common_period
  set steps [expr {$common_period / $site_step}]
  set x [expr {[ord::microns_to_dbu $x] - $grid_start}]
  switch -- $direction {
    1       {set start [expr {$grid_start + int(ceil(double($x) / $site_step)) * $site_step}]}
    -1      {set start [expr {$grid_start + int(floor(double($x) / $site_step)) * $site_step}]}
    default {set start [expr {$grid_start + int(round(double($x) / $site_step)) * $site_step}]}
  }
  set moves {}
  for {set k 0} {$k < $steps} {incr k} {
    if {$direction == 0} {
      lappend moves [expr {$k % 2 ? -($k + 1) / 2 : $k / 2}]
    } else {
      lappend moves [expr {$direction * $k}]
    }
  }
  set best_x ""
  set best_clearance -1
  foreach move $moves {
    set west [expr {$start + $move * $site_step}]
    set offset 0
    set clearance ""
    foreach item $group {
      lassign $item name orient
      set master [[$block findInst $name] getMaster]
      set pin_x [expr {$west + $offset + [pin_column $master $orient]}]
      set here [track_clearance $pin_x]
      set clearance [expr {$clearance eq "" ? $here : min($clearance, $here)}]
      incr offset [$master getWidth]
    }
    if {$clearance > $best_clearance} {
      set best_clearance $clearance
      set best_x $west
    }
  }
  return [ord::dbu_to_microns $best_x]
}

# ============================================================================
# Macros
# ============================================================================

# Each group is found by its master, in the order of its instance names
proc find_macros {master_name count} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "found [llength $names] $master_name macros, expected $count"
  }
  return [lsort -dictionary $names]
}

# The two pixel FIFOs share a master, and are told apart by the clock of their pins
proc find_fifo {pin clock} {
  global block
  foreach name [find_macros fakeregfile_128x64 2] {
    if {[clock_port [[$block findInst $name] findITerm $pin]] eq $clock} {
      return $name
    }
  }
  error "no pixel FIFO macro with $pin on $clock"
}

set lut_banks [find_macros fakeram7_256x32 12]
set prefetch  [find_macros fakeram_256x128 4]
set axi_fifos [find_macros fakeregfile_64x64 4]
set vin_fifo  [find_fifo wclk pix_in_clk]
set vout_fifo [find_fifo rclk pix_out_clk]

# MY puts the pins, which the LEF has on the west edge, on the east edge.
# The members of a group are abutted exactly, so that their obstructions
# meet without a gap narrower than the spacing rules.
set placed {}
proc put_group {group x y} {
  global block placed macro_step_y macro_halo
  set y [snap_down $y $macro_step_y]
  foreach item $group {
    lassign $item name orient
    set inst [$block findInst $name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    lappend placed [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set pin_x [expr {[$box xMin] + [pin_column [$inst getMaster] $orient]}]
    puts [format "  %-60s %-3s %8.3f %8.3f  pins %8.3f, %2d nm off M5" $name $orient \
      [um [$box xMin]] [um [$box yMin]] [um $pin_x] [track_clearance $pin_x]]
    set x [um [$box xMax]]
  }
}

proc macro_size {name} {
  global block
  set master [[$block findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

puts "Macros:"

# Prefetch, N-1 pair flush south-west, N-2 pair flush north-west, pins east
set north_y [snap_down [expr {$core_y1 - $prefetch_h}] $macro_step_y]
set west_x  [clear_of_tracks [list [list [lindex $prefetch 0] MY]] $core_x0 1]
set east_x  [clear_of_tracks [list [list [lindex $prefetch 1] MY]] [expr {$core_x0 + $prefetch_w + $prefetch_channel}] 0]

# A channel wide enough for rows is held at its width from the west macro
if {$prefetch_channel >= $narrow_strip && $east_x - $west_x - $prefetch_w < $prefetch_channel} {
  set east_x [clear_of_tracks [list [list [lindex $prefetch 1] MY]] [expr {$west_x + $prefetch_w + $prefetch_channel}] 1]
}
put_group [list [list [lindex $prefetch 0] MY]] $west_x $core_y0
put_group [list [list [lindex $prefetch 1] MY]] $east_x $core_y0
put_group [list [list [lindex $prefetch 2] MY]] $west_x $north_y
put_group [list [list [lindex $prefetch 3] MY]] $east_x $north_y
set prefetch_east [expr {$east_x + $prefetch_w}]

# Input FIFO flush north, its east edge over the keep-out's, pins west
lassign [macro_size $vin_fifo] fifo_w fifo_h
set vin_group [list [list $vin_fifo R0]]
set vin_x [clear_of_tracks $vin_group [expr {$keepout_x1 - $fifo_w}] -1]
set vin_y [snap_down [expr {$core_y1 - $fifo_h}] $macro_step_y]
put_group $vin_group $vin_x $vin_y

# LUT banks flush north-east, one column pair per channel, pins facing inside each
# pair. Neighbouring channels stand back to back. The channels take what the trunk
# channel east of the keep-out leaves, up to their own width. Each group is laid
# out from the east edge, and then cleared of the tracks on its own, so that the
# moves do not add up along the row. The west column moves only east, to keep
# the trunk channel whole.
lassign [macro_size [lindex $lut_banks 0]] bank_w bank_h
set room        [expr {$core_x1 - $keepout_x1 - $trunk_channel - 6 * $bank_w}]
set lut_channel [snap_down [expr {min($lut_channel, $room / 3)}] $macro_step_x]
if {$lut_channel < $lut_channel_least} {
  error "LUT bank channels of $lut_channel um are too narrow for their pins"
}
set lut_n_y [snap_down [expr {$core_y1 - $bank_h}] $macro_step_y]
set lut_s_y [snap_down [expr {$lut_n_y - $bank_h}] $macro_step_y]

proc bank {channel corner} {
  global lut_banks
  return [lindex $lut_banks [expr {4 * $channel + [lsearch {north_west north_east south_west south_east} $corner]}]]
}

set lut_groups {}
set nominal [expr {$core_x1 - $bank_w}]
set group [list [list [bank 2 north_east] R0]]
lappend lut_groups [list 2 east [clear_of_tracks $group $nominal -1]]
foreach channel {1 0} {
  set nominal [expr {$nominal - $lut_channel - 2 * $bank_w}]
  set group [list [list [bank $channel north_east] R0] [list [bank [expr {$channel + 1}] north_west] MY]]
  lappend lut_groups [list $channel pair [clear_of_tracks $group $nominal 0]]
}
set nominal [expr {$nominal - $lut_channel - $bank_w}]
set group [list [list [bank 0 north_west] MY]]
set lut_x [clear_of_tracks $group $nominal 1]
lappend lut_groups [list 0 west $lut_x]
puts [format "LUT bank channels %.3f um, trunk channel %.3f um" $lut_channel [expr {$lut_x - $keepout_x1}]]

foreach item $lut_groups {
  lassign $item channel kind x
  foreach {row y} [list north $lut_n_y south $lut_s_y] {
    switch $kind {
      east {set group [list [list [bank $channel ${row}_east] R0]]}
      west {set group [list [list [bank $channel ${row}_west] MY]]}
      pair {set group [list [list [bank $channel ${row}_east] R0] [list [bank [expr {$channel + 1}] ${row}_west] MY]]}
    }
    put_group $group $x $y
  }
}

# AXI FIFOs flush south under the keep-out, two back-to-back pairs stacked
lassign [macro_size [lindex $axi_fifos 0]] axi_w axi_h
set lower_group [list [list [lindex $axi_fifos 0] R0] [list [lindex $axi_fifos 1] MY]]
set upper_group [list [list [lindex $axi_fifos 2] R0] [list [lindex $axi_fifos 3] MY]]
if {$axi_prefetch_clearance eq ""} {
  set axi_x [clear_of_tracks $lower_group [expr {($keepout_x0 + $keepout_x1) / 2 - $axi_w}] 0]
} else {
  set axi_x [clear_of_tracks $lower_group [expr {$prefetch_east + $axi_prefetch_clearance}] 1]
}
set axi_y $core_y0
set axi_upper_y [snap_up [expr {$axi_y + $axi_h}] $macro_step_y]
put_group $lower_group $axi_x $axi_y
put_group $upper_group $axi_x $axi_upper_y
set axi_centre [expr {$axi_x + $axi_w}]

# Output FIFO on the east edge, centred in the band under the LUT banks, pins west
lassign [macro_size $vout_fifo] fifo_w fifo_h
set vout_group [list [list $vout_fifo R0]]
set vout_x [clear_of_tracks $vout_group [expr {$core_x1 - $fifo_w}] -1]
set vout_y [snap [expr {($core_y0 + $lut_s_y - $fifo_h) / 2}] $macro_step_y]
put_group $vout_group $vout_x $vout_y

# ============================================================================
# Narrow strips
# ============================================================================

# A strip under 14 um beside a macro gets rows too short for taps, so it takes no cells
set obstacles [concat $placed [list [concat keepout $keepout]]]

proc overlap {a0 a1 b0 b1} {
  return [expr {min($a1, $b1) - max($a0, $b0)}]
}

# A strip narrower than a site takes no cell anyway, and each is seen from both sides.
# Its rows go as well, or the taps in them would sit under the blockage.
set strips {}
proc block_strip {x0 y0 x1 y1} {
  global strips macro_step_x
  set region [list $x0 $y0 $x1 $y1]
  if {$x1 - $x0 < $macro_step_x || $y1 - $y0 < $macro_step_x || $region in $strips} {
    return
  }
  lappend strips $region
  create_blockage -region $region
  cut_rows_in {*}$region
  puts [format "  strip %8.3f %8.3f %8.3f %8.3f" {*}$region]
}

puts "Blocked strips:"
foreach macro $placed {
  lassign $macro name x0 y0 x1 y1
  set west  [list [expr {$x0 - $core_x0}] $core_x0 $y0 $y1]
  set east  [list [expr {$core_x1 - $x1}] $core_x1 $y0 $y1]
  set south [list [expr {$y0 - $core_y0}] $core_y0 $x0 $x1]
  set north [list [expr {$core_y1 - $y1}] $core_y1 $x0 $x1]
  foreach other $obstacles {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name eq $name} {
      continue
    }
    if {[overlap $y0 $y1 $oy0 $oy1] > 0} {
      if {$ox1 <= $x0 && $x0 - $ox1 < [lindex $west 0]} {
        set west [list [expr {$x0 - $ox1}] $ox1 [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]]
      }
      if {$ox0 >= $x1 && $ox0 - $x1 < [lindex $east 0]} {
        set east [list [expr {$ox0 - $x1}] $ox0 [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]]
      }
    }
    if {[overlap $x0 $x1 $ox0 $ox1] > 0} {
      if {$oy1 <= $y0 && $y0 - $oy1 < [lindex $south 0]} {
        set south [list [expr {$y0 - $oy1}] $oy1 [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]]
      }
      if {$oy0 >= $y1 && $oy0 - $y1 < [lindex $north 0]} {
        set north [list [expr {$oy0 - $y1}] $oy0 [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]]
      }
    }
  }
  if {[lindex $west 0] < $narrow_strip} {
    block_strip [lindex $west 1] [lindex $west 2] $x0 [lindex $west 3]
  }
  if {[lindex $east 0] < $narrow_strip} {
    block_strip $x1 [lindex $east 2] [lindex $east 1] [lindex $east 3]
  }
  if {[lindex $south 0] < $narrow_strip} {
    block_strip [lindex $south 2] [lindex $south 1] [lindex $south 3] $y0
  }
  if {[lindex $north 0] < $narrow_strip} {
    block_strip [lindex $north 2] $y1 [lindex $north 3] [lindex $north 1]
  }
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Short rows
# ============================================================================

# Taps cut the rows at the macro halos, which can leave islands between a
# halo and the keep-out or a blocked strip that the strip rule does not see
proc touches {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 0.06 && $x <= $x1 + 0.06 && $y > $y0 - 1e-3 && $y < $y1 + 1e-3} {
      return 1
    }
  }
  return 0
}

# KEEP_SHORT_ROWS leaves them, for the floorplan check's fault run
if {![info exists ::env(KEEP_SHORT_ROWS)]} {
  set fences [concat [list $keepout] $strips]
  foreach macro $placed {
    lassign $macro name x0 y0 x1 y1
    lappend fences [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                         [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
  puts "Short rows:"
  set short_rows 0
  foreach row [$block getRows] {
    lassign [list [um [[$row getBBox] xMin]] [um [[$row getBBox] yMin]] \
                  [um [[$row getBBox] xMax]] [um [[$row getBBox] yMax]]] x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    if {$x1 - $x0 >= $short_row_length || !([touches $x0 $y $fences] || [touches $x1 $y $fences])} {
      continue
    }
    set row_box [$row getBBox]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst getMaster] ne "NULL" && [string match TAPCELL* [[$inst getMaster] getName]] \
          && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] \
          && [$box yMin] == [$row_box yMin]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    create_blockage -region [list $x0 $y0 $x1 $y1]
    incr short_rows
    puts [format "  row %8.3f %8.3f %8.3f %8.3f" $x0 $y0 $x1 $y1]
  }
  puts "Short rows removed: $short_rows"
}

# ============================================================================
# Pins
# ============================================================================

proc ports_matching {args} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Video in, west, in the channel between the prefetch pairs or over the
# prefetch column into the band north of the keep-out
if {$video_in_band eq "north_of_keepout"} {
  set video_in_y [expr {($keepout_y1 + $core_y1) / 2}]
} else {
  set video_in_y [expr {($core_y0 + $prefetch_h + $north_y) / 2}]
}
set_io_pin_constraint -pin_names [ports_matching {*}[dict get $pin_sides left]] \
  -region left:[expr {$video_in_y - $video_in_span / 2}]-[expr {$video_in_y + $video_in_span / 2}]

# Panel out, east, beside the output FIFO
set video_out_y [expr {$vout_y + $fifo_h + 1.0}]
set_io_pin_constraint -pin_names [ports_matching {*}[dict get $pin_sides right]] \
  -region right:$video_out_y-[expr {$video_out_y + $video_out_span}]

# AXI, south, centred on the AXI FIFOs
set_io_pin_constraint -pin_names [ports_matching {*}[dict get $pin_sides bottom]] \
  -region bottom:[expr {$axi_centre - $axi_span / 2}]-[expr {$axi_centre + $axi_span / 2}]

# Clock at the north-edge centre, scan and status north between the west column and the input FIFO
place_pin -pin_name core_clk -layer [lindex $pin_layers_v 0] -location [list [expr {$die_w / 2}] $die_h] \
  -force_to_die_boundary
set north_pins [lsearch -all -inline -not -exact [ports_matching {*}[dict get $pin_sides top]] core_clk]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$prefetch_east + $north_margin}]-[expr {$vin_x - $north_margin}]

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

# ============================================================================
# Pin order of a frame
# ============================================================================

# The placer's pin places on each edge are handed to the ports in the order
# that the frame's pins have along that edge, so a new outline keeps the
# chip's pin order. The clock pin keeps its own place.
proc edge_of {box} {
  global die_w die_h
  lassign $box x0 y0 x1 y1
  if {$x0 <= 1e-3} {return left}
  if {$x1 >= $die_w - 1e-3} {return right}
  if {$y0 <= 1e-3} {return bottom}
  return top
}

proc along_edge {side box} {
  lassign $box x0 y0 x1 y1
  return [expr {$side in {left right} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
}

if {$pin_frame eq "" && $pin_order_frame ne ""} {
  set frame_order [dict create]
  set handle [open [file join $root $pin_order_frame] r]
  set text [read $handle]
  close $handle
  regexp {\nPINS [0-9]+ ;\n(.*)\nEND PINS} $text -> section
  foreach statement [split [string map {";\n" "\x01"} $section] "\x01"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name] || [regexp {USE (POWER|GROUND)} $statement]} {
      continue
    }
    if {![regexp {\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
            $statement -> bx0 by0 bx1 by1 status px py]} {
      error "unread frame pin: $statement"
    }
    set name [string map {\\ {}} $name]
    set frame_box [list [expr {$px + $bx0}] [expr {$py + $by0}] [expr {$px + $bx1}] [expr {$py + $by1}]]
    dict set frame_order $name $frame_box
  }

  foreach side {left right bottom top} {
    set ports {}
    set slots {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} {
        continue
      }
      set bpin [lindex [$bterm getBPins] 0]
      set box [$bpin getBBox]
      set here [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {[edge_of $here] ne $side} {
        continue
      }
      if {![dict exists $frame_order $name]} {
        error "port $name has no pin in $pin_order_frame"
      }
      lassign [dict get $frame_order $name] gx0 gy0 gx1 gy1
      set frame_place [expr {$side in {left right} ? ($gy0 + $gy1) / 2.0 : ($gx0 + $gx1) / 2.0}]
      lappend ports [list $frame_place $bterm]
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      lappend slots [list [along_edge $side $here] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ports [lsort -real -index 0 $ports]
    set slots [lsort -real -index 0 $slots]
    foreach port $ports slot $slots {
      set bterm [lindex $port 1]
      lassign $slot place layer x0 y0 x1 y1
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus PLACED
    }
    puts "Pins: [llength $ports] on the $side edge in the order of $pin_order_frame"
  }
}

# ============================================================================
# Pins of the released frame
# ============================================================================

# The pin placer follows the netlist, so a new netlist moves pins. The chip's
# floorplan holds the released block's pins, so those are put back exactly,
# each port by name, and a port that the frame lacks, or a frame pin with no
# port, stops the stage.
proc frame_pins {def_file} {
  set handle [open $def_file r]
  set text [read $handle]
  close $handle
  if {![regexp {\nPINS [0-9]+ ;\n(.*)\nEND PINS} $text -> section]} {
    error "$def_file has no PINS section"
  }
  set pins [dict create]
  foreach statement [split [string map {";\n" "\x01"} $section] "\x01"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name]} {
      continue
    }
    if {[regexp {USE (POWER|GROUND)} $statement]} {
      continue
    }
    set statement [string trimright [string trim $statement] " ;"]
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
            $statement -> layer x0 y0 x1 y1 status px py]} {
      error "unread frame pin: $statement"
    }
    dict set pins [string map {\\ {}} $name] [list $layer [expr {$px + $x0}] [expr {$py + $y0}] \
      [expr {$px + $x1}] [expr {$py + $y1}] $status]
  }
  return $pins
}

if {$pin_frame ne ""} {
  set pins [frame_pins [file join $root $pin_frame]]
  set moved 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name]} {
      error "port $name has no pin in $pin_frame"
    }
    lassign [dict get $pins $name] layer_name x0 y0 x1 y1 status
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set old_box ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set old_box [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    if {$old_box ne [list $layer_name $x0 $y0 $x1 $y1]} {
      incr moved
    }
    dict unset pins $name
  }
  if {[dict size $pins] > 0} {
    error "frame pins with no port: [dict keys $pins]"
  }
  puts "Pins: [llength [$block getBTerms]] ports take the pins of $pin_frame, $moved of them moved from the pin placer's"
}

save_stage floorplan
