# ============================================================================
# spares.tcl  Spare-cell groups, placed and fixed ahead of global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Plan
# ============================================================================

# The plan is drawn on the floorplan's rows, taps and blockages
set plan_file [file join $build_dir spare_plan.txt]
set cell_list {}
foreach {master count} $spare_cells {
  lappend cell_list $master:$count
}
set command [list python3 [file join $root scripts spare_plan.py] --def [file join $build_dir pdn.def]]
foreach lef $cell_lefs {
  lappend command --lef $lef
}
lappend command --cells [join $cell_list ,] --flop $spare_flop --suffix $spare_suffix --tie $spare_tie \
  --rows $spare_rows --plan-reach $spare_plan_reach --reach $spare_reach --margin $spare_margin \
  --out $plan_file
puts [exec {*}$command]

# ============================================================================
# Cells
# ============================================================================

# Ties first, so that each cell finds its row's tie net
set plan [open $plan_file r]
set cells {}
foreach line [split [read $plan] "\n"] {
  if {[lindex $line 0] eq "cell"} {
    lappend cells [lrange $line 1 end]
  }
}
close $plan
set cells [concat [lsearch -all -inline -index 3 $cells tie] [lsearch -all -inline -not -index 3 $cells tie]]

set counts   [dict create]
set tie_nets {}
set held     {}
foreach item $cells {
  lassign $item group name master_name role x y orient tie
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "an instance $name is already in the design"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict incr counts $role

  if {$role eq "tie"} {
    set net [odb::dbNet_create $block ${name}_lo]
    [$inst findITerm L] connect $net
    lappend tie_nets $net
    lappend held $inst
    continue
  }
  set net [$block findNet ${tie}_lo]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    # A flop's clock and scan pins are wired when the chains are stitched
    if {$role eq "flop" && [$mterm getName] ne "D"} {
      continue
    }
    $iterm connect $net
  }
  # Flops stay free of dont_touch until the clock tree is built, since the
  # tree builder cannot reconnect the clock pin of a dont_touch instance
  if {$role eq "gate"} {
    lappend held $inst
  }
}

# Gates, ties and tie nets are kept from repair, resizing, buffering and
# sweeps through to the final database, once their pins are wired
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

global_connect
puts [format "Spares: %d gates, %d flops, %d ties placed and fixed" \
  [dict get $counts gate] [dict get $counts flop] [dict get $counts tie]]

save_stage spares
