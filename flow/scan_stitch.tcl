# ============================================================================
# scan_stitch.tcl  Scan chains by clock and location, scan enable tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Spare flops by clock branch
# ============================================================================

# A branch is a regional gate's clock, named by its region, or a clock port
# for the flops that no gate drives
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$gate eq "" ? [$bterm getName] : $gate}]
      }
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set gate [regsub {^u_clock_ctrl\.u_([a-z]+)_gate\.u_icg$} [$driver getName] {\1}]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The tree stage moves each enable flop beside its regional gate, at the
# centre of the gate's clock pins, so the cover takes it there
set moved [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [clock_port [$inst findITerm CLK]] ne "core_clk"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [centre_um [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  set driver [$inst findITerm ENA]
  while {$driver ne "NULL" && [$driver getNet] ne "NULL"} {
    set source ""
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
      dict set moved [$source getName] [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
      break
    }
    set driver [$source getFirstInput]
  }
}

# Global placement leaves some flops in the channels between macros, which
# have no rows, and legalization then moves them tens of microns. The cover
# therefore takes each flop where a trial legalization puts it, and the
# global placement is restored afterwards.
set global_places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend global_places [list $inst {*}[$inst getLocation] [$inst getOrient]]
  }
}
detailed_placement

# Flops by branch, and the clock net that most of each branch's flops share
set places_file [file join $build_dir spare_places.txt]
set places [open $places_file w]
puts $places "# flop NAME BRANCH X Y and spare NAME GROUP X Y, cell centres in um after a trial legalization"
set net_votes [dict create]
set spare_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[$master isBlock] || $clock_pin eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts $inst
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    puts $places [format "spare %s %s %.3f %.3f" [$inst getName] $group {*}[centre_um $inst]]
    continue
  }
  set branch [clock_branch $clock_pin]
  if {$branch eq ""} {
    error "flop [$inst getName] is on no clock branch"
  }
  dict incr net_votes [list $branch [[$clock_pin getNet] getName]]
  set place [expr {[dict exists $moved [$inst getName]] ? [dict get $moved [$inst getName]] : [centre_um $inst]}]
  puts $places [format "flop %s %s %.3f %.3f" [string map {" " _} [$inst getName]] $branch {*}$place]
}
close $places
foreach place $global_places {
  lassign $place inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {[dict size $moved] == 0} {
  error "no enable flop found behind the regional gates"
}

set branch_nets [dict create]
set most [dict create]
dict for {key count} $net_votes {
  lassign $key branch name
  if {![dict exists $most $branch] || $count > [dict get $most $branch]} {
    dict set most $branch $count
    dict set branch_nets $branch [$block findNet $name]
  }
}

set branch_file [file join $build_dir spare_branches_stitch.txt]
puts [exec python3 [file join $root scripts spare_branches.py] --places $places_file \
  --reach [expr {$spare_reach - $spare_margin}] --check-reach $spare_reach \
  --least $spare_branch_least --out $branch_file]

set handle [open $branch_file r]
set spare_flops 0
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] ne "spare"} {
    continue
  }
  lassign [lrange $line 1 end] name group branch role
  set inst [$block findInst $name]
  [$inst findITerm CLK] connect [dict get $branch_nets $branch]
  incr spare_flops
}
close $handle
if {$spare_flops != [llength $spare_insts]} {
  error "[llength $spare_insts] spare flops placed, $spare_flops assigned"
}
puts "Spare flops on their branches: $spare_flops"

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
