# ============================================================================
# scan_stitch.tcl  Scan chains by clock and location, scan enable tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Spare flops on their region's gated clock
# ============================================================================

# Each spare flop takes the gated core_clk of the regional gate that clocks
# most of the scan flops within the spare reach of it, as placed, so that a
# later change finds a flop on its own region's clock and enable.
set gated_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] eq "core_clk"} {
    dict set gated_nets [[$inst findITerm GCLK] getNet] [$inst getName]
  }
}
if {[dict size $gated_nets] == 0} {
  error "no gated core_clk net for the spare flops"
}

set reach [expr {$spare_reach * $dbu}]
set sinks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [dict exists $gated_nets $net]} {
    lappend sinks [list {*}[$inst getLocation] $net]
  }
}

set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set votes [dict create]
  set nearest ""
  set nearest_distance ""
  foreach sink $sinks {
    lassign $sink sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $reach} {
      dict incr votes [$net getName]
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$net getName]
      set nearest_distance $distance
    }
  }
  set chosen $nearest
  set most 0
  foreach name [lsort [dict keys $votes]] {
    if {[dict get $votes $name] > $most} {
      set chosen $name
      set most [dict get $votes $name]
    }
  }
  set chosen_net [$block findNet $chosen]
  [$inst findITerm CLK] connect $chosen_net
  puts [format "  %-22s behind %-36s %4d flops in reach" [$inst getName] [dict get $gated_nets $chosen_net] $most]
  incr spare_flops
}
puts "Spare flops on gated clocks: $spare_flops"

# ============================================================================
# Scan flops by clock
# ============================================================================

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops_by_clock $clock $inst
}

# ============================================================================
# Order by location
# ============================================================================

# Rows of bands, each walked in the other direction from the one below
set band [expr {$scan_band * $dbu}]
proc snake_key {inst} {
  global band
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc snake_order {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[snake_key $inst] $inst]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# The first stage of a synchronizer must feed only its second stage
proc sync_first_stage {inst} {
  return [string match {*.stage1*} [$inst getName]]
}

set chains {}
foreach {clock count} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on $clock"
  }
  set ordered [snake_order [dict get $flops_by_clock $clock]]
  set total   [llength $ordered]
  set start   0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {($total - $start) / ($count - $part)}]
    set chain  [lrange $ordered $start [expr {$start + $length - 1}]]
    set start  [expr {$start + $length}]

    # Move the last flop that is no first stage to the tail
    for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![sync_first_stage [lindex $chain $tail]]} {
        break
      }
    }
    if {$tail < 0} {
      error "chain on $clock holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    lappend chains [list $clock $chain]
  }
}

# ============================================================================
# Stitch
# ============================================================================

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL: the tie and its buffers go once unloaded
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set next "NULL"
    set input [$driver getFirstInput]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain_file [open [file join $build_dir scan_chains.txt] w]
puts $chain_file "# Scan chains in shift order, from scan_in to scan_out."
puts $chain_file "# Each flop's QN feeds the next flop's SI, so the data inverts at every flop."
puts $chain_file "# chain INDEX CLOCK LENGTH, then one flop a line by its flat instance name"

set index 0
foreach item $chains {
  lassign $item clock chain
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net  [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_unloaded $old_net
  }
  $out_port connect $previous

  puts $chain_file "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $chain_file [string map {\\ {}} [$inst getName]]
  }
  puts [format "Chain %2d  %-12s %5d flops" $index $clock [llength $chain]]
  incr index
}
close $chain_file

# ============================================================================
# Scan enable tree
# ============================================================================

# Loads are grouped by location under buffers placed at each group's centre,
# level by level, until the port drives few enough
set buffer_master [$db findMaster $scan_enable_cell]
set loads {}
foreach item $chains {
  foreach inst [lindex $item 1] {
    lappend loads [$inst findITerm SE]
  }
}

set level 0
while {[llength $loads] > $scan_enable_load} {
  set pin_of [dict create]
  foreach iterm $loads {
    dict set pin_of [$iterm getInst] $iterm
  }
  set ordered [lmap inst [snake_order [dict keys $pin_of]] {dict get $pin_of $inst}]

  set next_loads {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_load} {
    set group  [lrange $ordered $first [expr {$first + $scan_enable_load - 1}]]
    set name   "scan_enable_${level}_[expr {$first / $scan_enable_load}]"
    set net    [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend next_loads [$buffer findITerm A]
  }
  puts "Scan enable level $level: [llength $next_loads] buffers"
  set loads $next_loads
  incr level
}

set enable_net [port_net scan_en]
foreach iterm $loads {
  $iterm connect $enable_net
}

global_connect
detailed_placement
save_stage scan_stitch
write_verilog -remove_cells [list $tap_master] [file join $build_dir scan_stitch.v]
