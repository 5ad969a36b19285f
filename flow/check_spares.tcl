# ============================================================================
# check_spares.tcl  Spare cells as planned, and the reach of their groups
# ============================================================================

# On the final database (eco.odb by default, any stage by CHECK_STAGE):
#  - every planned spare cell is present, of its planned master (unsized), at
#    its planned place and orientation (unmoved), fixed and dont_touch;
#  - every gate input and flop D pin is on its row's tie net, driven by a tie
#    cell, every gate output is open, and no tie net has another load;
#  - every spare flop is on the clock branch that spare_branches.txt assigns
#    it (a regional gate's clock or a clock port), takes scan_en and a scan
#    input, and stands in a chain of its own clock in scan_chains.txt;
#  - no spare_* instance is outside the plan;
#  - every logic cell (taps, fillers, tie cells and the clock trunk aside)
#    lies within the reach of the centre of a group whose cells all passed;
#  - every clock branch with flops has at least spare_branch_least spare
#    flops that passed, and every flop of it lies within the reach of one
#    (the scattered branch within its own figure); a branch below a clock
#    gate that drives only SRAM clock pins needs none, and is listed by name.
# SPARE_DROP_GROUP=NAME removes one group's cells and tie nets first, and
# SPARE_WRONG_GROUP=NAME with SPARE_WRONG_BRANCH=BRANCH moves one group's
# spare flops onto another branch's clock: the check must then fail.
# SPARE_EDITS=FILE names the spare edits of a
# metal-only change: each used spare must then carry exactly those
# connections (other inputs on its tie), and a group that gave cells is no
# longer whole. The last line is SPARE CHECK PASS or FAIL.

source [file join [file dirname [info script]] settings.tcl]

set stage eco
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}

set_thread_count $threads
read_libraries
read_db [file join $build_dir $stage.odb]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {item passed figure} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "  %-28s %-4s %s" $item [expr {$passed ? "ok" : "FAIL"}] $figure]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Plan and chains
# ============================================================================

set plan_file [file join $build_dir spare_plan.txt]
if {![file exists $plan_file]} {
  error "no spare plan $plan_file"
}
set handle [open $plan_file r]
set groups [dict create]
set planned [dict create]
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    group {
      dict set groups [lindex $line 1] [lrange $line 2 3]
    }
    cell {
      lassign [lrange $line 1 end] group name master role x y orient tie
      dict set planned $name [dict create group $group master $master role $role x $x y $y \
        orient $orient tie $tie]
    }
  }
}
close $handle
if {[dict size $groups] == 0 || [dict size $planned] == 0} {
  error "the spare plan $plan_file holds no group or no cell"
}

set chain_file [file join $build_dir scan_chains.txt]
if {![file exists $chain_file]} {
  error "no chain list $chain_file"
}
set handle [open $chain_file r]
set in_chain [dict create]
set chain_clock ""
foreach line [split [read $handle] "\n"] {
  if {[string match "chain *" $line]} {
    set chain_clock [lindex $line 2]
  } elseif {$line ne "" && ![string match "#*" $line]} {
    dict set in_chain $line $chain_clock
  }
}
close $handle

set branch_file [file join $build_dir spare_branches.txt]
if {![file exists $branch_file]} {
  error "no spare branch list $branch_file"
}
set handle [open $branch_file r]
set assigned [dict create]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "spare"} {
    dict set assigned [lindex $line 1] [lindex $line 3]
  }
}
close $handle

# ============================================================================
# Spares used by a metal-only change
# ============================================================================

set used [dict create]
if {[info exists ::env(SPARE_EDITS)] && $::env(SPARE_EDITS) ne ""} {
  source $::env(SPARE_EDITS)
  foreach edit $spare_edits {
    lassign $edit inst_name pin_name net_name
    if {[dict exists $planned $inst_name]} {
      dict set used $inst_name $pin_name $net_name
    }
  }
  if {[dict size $used] == 0} {
    error "the edits in $::env(SPARE_EDITS) use no planned spare"
  }
}

# ============================================================================
# The fault: one group removed
# ============================================================================

if {[info exists ::env(SPARE_DROP_GROUP)] && $::env(SPARE_DROP_GROUP) ne ""} {
  set dropped $::env(SPARE_DROP_GROUP)
  if {![dict exists $groups $dropped]} {
    error "no group $dropped in the plan"
  }
  set removed {}
  dict for {name cell} $planned {
    set inst [$block findInst $name]
    if {[dict get $cell group] eq $dropped && $inst ne "NULL"} {
      lappend removed $inst
      $inst setDoNotTouch 0
    }
  }
  foreach inst $removed {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  set removed [llength $removed]
  puts "Fault: group $dropped removed ($removed cells)"
}

# ============================================================================
# Spare cells
# ============================================================================

# Follows a clock pin back through buffers, inverters and clock gates,
# counting the gates on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gates 0
  set gate_name ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates $gate_name]
      }
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      incr gates
      set gate_name [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gates $gate_name]
}

# A regional gate's clock by its region, or the clock port where no gate
# drives the pin; empty where the pin reaches neither
proc clock_branch {iterm} {
  lassign [clock_source $iterm] source gates gate_name
  if {$source eq "" || $gates > 1} {
    return ""
  }
  if {$gates == 1} {
    return [regsub {^u_clock_ctrl\.u_([a-z]+)_gate\.u_icg$} $gate_name {\1}]
  }
  return $source
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Flops by clock branch, spare cells and clock gates aside: {name x y}
set branch_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[$master isBlock] || $clock_pin eq "NULL" || [string match ICG* [$master getName]] \
      || [string match spare_* [$inst getName]]} {
    continue
  }
  dict lappend branch_flops [clock_branch $clock_pin] [list [$inst getName] {*}[centre $inst]]
}

# Clock gates whose output reaches only SRAM clock pins, through buffers,
# inverters and further gates. Such a branch has no logic for a spare flop to
# join, so it takes none. A flop on it would be judged as a branch of its own.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
      continue
    }
    if {$next ne "NULL"} {
      lappend loads {*}[clock_loads $next]
    }
  }
  return $loads
}

set sram_branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set macros {}
  set others 0
  foreach iterm [clock_loads [[$inst findITerm GCLK] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr others
    }
  }
  if {[llength $macros] && $others == 0} {
    set above [clock_branch [$inst findITerm CLK]]
    lappend sram_branches [list [string map {\\ {}} [$inst getName]] $above [string map {\\ {}} $macros]]
  }
}
set sram_branches [lsort -dictionary -index 0 $sram_branches]

# ============================================================================
# The fault: one group's spare flops on a wrong branch
# ============================================================================

if {[info exists ::env(SPARE_WRONG_GROUP)] && $::env(SPARE_WRONG_GROUP) ne ""} {
  set wrong_group  $::env(SPARE_WRONG_GROUP)
  set wrong_branch $::env(SPARE_WRONG_BRANCH)
  if {![dict exists $branch_flops $wrong_branch]} {
    error "no branch $wrong_branch"
  }
  set moved 0
  dict for {name cell} $planned {
    set inst [$block findInst $name]
    if {[dict get $cell group] ne $wrong_group || [dict get $cell role] ne "flop" || $inst eq "NULL"} {
      continue
    }
    # The leaf net of the branch's nearest flop
    lassign [centre $inst] x y
    set nearest ""
    foreach flop [dict get $branch_flops $wrong_branch] {
      lassign $flop flop_name fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest eq "" || $d < [lindex $nearest 0]} {
        set nearest [list $d $flop_name]
      }
    }
    set net [[[$block findInst [lindex $nearest 1]] findITerm CLK] getNet]
    $inst setDoNotTouch 0
    [$inst findITerm CLK] connect $net
    $inst setDoNotTouch 1
    incr moved
  }
  if {$moved == 0} {
    error "group $wrong_group has no spare flop"
  }
  puts "Fault: the $moved spare flops of group $wrong_group moved onto branch $wrong_branch"
}

# Follows an input back through buffers and inverter pairs to a port, and
# gives the port's name where the inversions pair up
proc buffered_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend result $iterm
    }
  }
  return $result
}

set problems [dict create]
proc problem {kind text} {
  global problems
  dict lappend problems $kind $text
}

set intact_cells [dict create]
set used_cells   [dict create]
set flop_branch  [dict create]
dict for {name cell} $planned {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    problem missing $name
    continue
  }
  set ok 1
  if {[[$inst getMaster] getName] ne [dict get $cell master]} {
    problem resized "$name is [[$inst getMaster] getName], planned [dict get $cell master]"
    set ok 0
  }
  lassign [$inst getLocation] x y
  if {$x != [dict get $cell x] || $y != [dict get $cell y] || [$inst getOrient] ne [dict get $cell orient]} {
    problem moved "$name at [um $x] [um $y] [$inst getOrient], planned\
      [um [dict get $cell x]] [um [dict get $cell y]] [dict get $cell orient]"
    set ok 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    problem unfixed "$name is [$inst getPlacementStatus]"
    set ok 0
  }
  if {![$inst isDoNotTouch]} {
    problem touchable $name
    set ok 0
  }

  set tie_inst [$block findInst [dict get $cell tie]]
  set tie_net  "NULL"
  if {$tie_inst ne "NULL"} {
    set tie_net [[$tie_inst findITerm L] getNet]
  }

  switch -- [dict get $cell role] {
    tie {
      if {$tie_net eq "NULL"} {
        problem untied "$name drives no net"
        set ok 0
      } else {
        foreach iterm [$tie_net getITerms] {
          set load [[$iterm getInst] getName]
          if {$load ne $name && (![dict exists $planned $load] || [dict get $planned $load tie] ne $name)} {
            problem untied "$name drives $load/[[$iterm getMTerm] getName], which is not its row's spare"
            set ok 0
          }
        }
        if {[llength [$tie_net getBTerms]] > 0} {
          problem untied "$name drives a port"
          set ok 0
        }
        if {![$tie_net isDoNotTouch]} {
          problem touchable "net [$tie_net getName]"
          set ok 0
        }
      }
    }
    gate {
      if {[dict exists $used $name]} {
        foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
          set pin_name [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
          if {[dict exists $used $name $pin_name]} {
            if {$net_name ne [dict get $used $name $pin_name]} {
              problem rewired "$name/$pin_name is on '$net_name', the change gives [dict get $used $name $pin_name]"
              set ok 0
            }
          } elseif {[$iterm isOutputSignal] || $tie_net eq "NULL" || $net ne $tie_net} {
            problem rewired "$name/$pin_name is on '$net_name', not on its tie"
            set ok 0
          }
        }
        if {$ok} {
          dict set used_cells $name 1
        }
        continue
      }
      foreach iterm [signal_iterms $inst INPUT] {
        if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
          problem untied "$name/[[$iterm getMTerm] getName] is not on its tie"
          set ok 0
        }
      }
      foreach iterm [signal_iterms $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
          problem connected "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
          set ok 0
        }
      }
    }
    flop {
      if {[dict exists $used $name]} {
        problem rewired "$name is a spare flop, which this check does not judge in use"
        set ok 0
      }
      set d [$inst findITerm D]
      if {$tie_net eq "NULL" || [$d getNet] ne $tie_net} {
        problem untied "$name/D is not on its tie"
        set ok 0
      }
      lassign [clock_source [$inst findITerm CLK]] source gates gate_name
      set branch [clock_branch [$inst findITerm CLK]]
      dict set flop_branch $name $branch
      if {$branch eq ""} {
        problem clock "$name is clocked from '$source' through $gates gates"
        set ok 0
      } elseif {![dict exists $assigned $name] || [dict get $assigned $name] ne $branch} {
        problem branch "$name is on branch $branch, assigned\
          [expr {[dict exists $assigned $name] ? [dict get $assigned $name] : "none"}]"
        set ok 0
      }
      if {[buffered_port [$inst findITerm SE]] ne "scan_en"} {
        problem scan "$name/SE does not come from scan_en"
        set ok 0
      }
      if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
        problem scan "$name is not stitched"
        set ok 0
      }
      if {![dict exists $in_chain $name]} {
        problem scan "$name is in no chain of scan_chains.txt"
        set ok 0
      } elseif {[dict get $in_chain $name] ne $source} {
        problem scan "$name is clocked from '$source' in a chain of [dict get $in_chain $name]"
        set ok 0
      }
    }
  }
  if {$ok} {
    dict set intact_cells $name 1
  }
}

set strays {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    lappend strays [$inst getName]
  }
}

# ============================================================================
# Groups and reach
# ============================================================================

# A group is whole when every planned cell of it passed unused, and serves
# when its other cells passed and those it gave passed as the change's; its
# centre is that of its cells as they stand
set complete {}
set serving {}
set given {}
set incomplete {}
dict for {group centre} $groups {
  set x0 ""; set y0 ""; set x1 ""; set y1 ""
  set whole 1
  set gave 0
  dict for {name cell} $planned {
    if {[dict get $cell group] ne $group} {
      continue
    }
    if {[dict exists $used_cells $name]} {
      set gave 1
    } elseif {![dict exists $intact_cells $name]} {
      set whole 0
      continue
    }
    set box [[$block findInst $name] getBBox]
    set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
    set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
    set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
  }
  if {!$whole} {
    lappend incomplete $group
    continue
  }
  set centre [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {!$gave} {
    lappend complete $centre
    lappend serving $centre
  } else {
    lappend serving $centre
    lappend given $group
  }
}

# Nearest group of a list to a point, and its distance
proc nearest_group {groups cx cy} {
  set nearest ""
  set distance ""
  foreach group $groups {
    lassign $group group_name gx gy
    set d [expr {abs($cx - $gx) + abs($cy - $gy)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set nearest $group_name
    }
  }
  return [list $nearest $distance]
}

set reach [expr {$spare_reach * $dbu}]
set logic 0
set logic_area 0.0
set spare_count 0
set spare_area 0.0
set beyond {}
set worst 0.0
set worst_cell ""
set served [dict create]
set whole_beyond 0
set whole_worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $master_name] \
      || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* $name]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  incr logic
  if {[string match TIE* $master_name] || [regexp {^clock_(trunk_[0-9]+|branch)_buffer$} $name]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [nearest_group $serving $cx $cy] nearest distance
  if {[llength $given]} {
    lassign [nearest_group $complete $cx $cy] whole_nearest whole_distance
    if {$whole_distance eq "" || $whole_distance > $reach} {
      incr whole_beyond
    }
    if {$whole_distance ne "" && $whole_distance > $whole_worst} {
      set whole_worst $whole_distance
    }
  }
  if {$distance eq "" || $distance > $reach} {
    lappend beyond $name
  } else {
    dict incr served $nearest
  }
  if {$distance ne "" && $distance > $worst} {
    set worst $distance
    set worst_cell $name
  }
}

# ============================================================================
# Clock branches
# ============================================================================

# Spare flops that passed, by branch and by group
set branch_spares [dict create]
set group_branches [dict create]
dict for {name branch} $flop_branch {
  if {![dict exists $intact_cells $name]} {
    continue
  }
  dict lappend branch_spares $branch [list $name {*}[centre [$block findInst $name]]]
  dict lappend group_branches [dict get $planned $name group] $branch
}

# Worst distance from a flop of each branch to the nearest spare flop of it
set branch_results {}
foreach branch [lsort [dict keys $branch_flops]] {
  set spares [expr {[dict exists $branch_spares $branch] ? [dict get $branch_spares $branch] : {}}]
  set limit [expr {$branch eq $spare_scattered_branch ? $spare_scattered_reach : $spare_reach}]
  set far ""
  set far_flop ""
  set outside 0
  foreach flop [dict get $branch_flops $branch] {
    lassign $flop flop_name fx fy
    set nearest ""
    foreach spare $spares {
      lassign $spare spare_name sx sy
      set d [expr {abs($fx - $sx) + abs($fy - $sy)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest eq "" || $nearest > $limit * $dbu} {
      incr outside
    }
    if {$nearest ne "" && ($far eq "" || $nearest > $far)} {
      set far $nearest
      set far_flop $flop_name
    }
  }
  lappend branch_results [list $branch [llength [dict get $branch_flops $branch]] $spares $far $far_flop \
    $outside $limit]
}

# Row area, for utilization
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# ============================================================================
# Verdicts
# ============================================================================

puts "Spare check of $stage.odb against [file tail $plan_file]:"
foreach kind {missing resized moved unfixed touchable untied connected rewired clock branch scan} {
  set list [expr {[dict exists $problems $kind] ? [dict get $problems $kind] : {}}]
  verdict "cells $kind" [expr {[llength $list] == 0}] \
    "[llength $list][expr {[llength $list] ? ", first: [lindex $list 0]" : ""}]"
}
verdict "cells outside the plan" [expr {[llength $strays] == 0}] \
  "[llength $strays][expr {[llength $strays] ? ", first: [lindex $strays 0]" : ""}]"
verdict "groups complete" [expr {[llength $incomplete] == 0}] \
  "[llength $complete] of [dict size $groups] whole[expr {[llength $given] ? ", [llength $given] gave cells: [join $given { }]" : ""}][expr {[llength $incomplete] ? ", not: [join $incomplete { }]" : ""}]"
if {[dict size $used]} {
  verdict "spares used" [expr {[dict size $used_cells] == [dict size $used]}] \
    "[dict size $used_cells] of [dict size $used] as the change gives: [join [lsort [dict keys $used_cells]] { }]"
}
verdict "reach" [expr {[llength $beyond] == 0 && [llength $serving] > 0}] \
  [format "%d logic cells, worst %.2f um (%s), %d beyond %.1f um" \
    [expr {$logic}] [um $worst] $worst_cell [llength $beyond] $spare_reach]

foreach result $branch_results {
  lassign $result branch count spares far far_flop outside limit
  set name [expr {$branch eq "" ? "(no branch)" : $branch}]
  set scattered [expr {$branch eq $spare_scattered_branch ? ", scattered" : ""}]
  set figure "-"
  if {$far ne ""} {
    set figure [format "%.2f um (%s)" [um $far] [string map {\\ {}} $far_flop]]
  }
  verdict "branch $name" [expr {$branch ne "" && [llength $spares] >= $spare_branch_least && $outside == 0}] \
    [format "%d flops, %d spare flops, worst %s, %d beyond %.1f um%s" $count [llength $spares] \
      $figure $outside $limit $scattered]
}

puts "Branches that drive only SRAM clock pins, which need no spare flop: [llength $sram_branches]"
foreach branch $sram_branches {
  lassign $branch gate_name above pins
  puts [format "  %-62s below %-12s %s" $gate_name [expr {$above eq "" ? "(no branch)" : $above}] [join $pins { }]]
}

if {[llength $given]} {
  puts [format "Reach of the whole groups alone: worst %.2f um, %d logic cells beyond %.1f um" \
    [um $whole_worst] $whole_beyond $spare_reach]
}
set share [expr {100.0 * $spare_count / ($spare_count + $logic)}]
lassign $spare_share_range share_low share_high
verdict "spare share" [expr {$share >= $share_low && $share <= $share_high}] \
  [format "%.2f %% of the %d standard cells (%.1f to %.1f %%)" $share [expr {$spare_count + $logic}] \
    $share_low $share_high]
puts [format "Spare cells: %d in %d groups, %.2f um2; %.2f %% of the %d standard cells by count, %.2f %% by area" \
  $spare_count [dict size $groups] $spare_area $share \
  [expr {$spare_count + $logic}] [expr {100.0 * $spare_area / ($spare_area + $logic_area)}]]
puts [format "Utilization of the rows (%.1f um2): %.2f %% with the spares, %.2f %% without" \
  $row_area [expr {100.0 * ($logic_area + $spare_area) / $row_area}] [expr {100.0 * $logic_area / $row_area}]]
puts "Spare flops by branch (group: count):"
foreach result $branch_results {
  lassign $result branch count spares
  set by_group [dict create]
  foreach spare $spares {
    regexp {^(spare_g[0-9]+)_} [lindex $spare 0] -> group_name
    dict incr by_group $group_name
  }
  set listed {}
  dict for {group_name number} $by_group {
    lappend listed "$group_name:$number"
  }
  puts [format "  %-12s %3d  %s" $branch [llength $spares] [join [lsort $listed] { }]]
}
puts "Groups (centre in um, spare flops by branch, logic cells nearest):"
foreach group $serving {
  lassign $group group_name gx gy
  set listed {}
  if {[dict exists $group_branches $group_name]} {
    set branches [dict get $group_branches $group_name]
    foreach branch [lsort -unique $branches] {
      lappend listed "$branch:[llength [lsearch -all -exact $branches $branch]]"
    }
  }
  puts [format "  group %-10s %8.3f %8.3f  %-30s %5d" $group_name [um $gx] [um $gy] \
    [expr {[llength $listed] ? [join $listed ,] : "-"}] \
    [expr {[dict exists $served $group_name] ? [dict get $served $group_name] : 0}]]
}
set loads [lsort -integer [dict values $served]]
if {[llength $loads] > 0} {
  puts [format "Logic cells nearest each group: %d to %d" [lindex $loads 0] [lindex $loads end]]
}

if {$failures == 0} {
  puts "SPARE CHECK PASS"
} else {
  puts "SPARE CHECK FAIL: $failures items"
}
