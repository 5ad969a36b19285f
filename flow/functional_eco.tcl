# ============================================================================
# functional_eco.tcl  Changed cones patched into the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_corners start

set db    [ord::get_db]
set block [ord::get_db_block]

source [file join $build_dir cones.tcl]

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ============================================================================
# Start state
# ============================================================================

# Everything placed now is a start cell. Fillers are taken out for the new
# cells and put back after routing.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set fill_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
puts "ECO start: [dict size $start_cells] instances, $fill_count of them fillers"

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

remove_fillers
global_route -start_incremental

# ============================================================================
# New cells and nets
# ============================================================================

if {[llength $eco_flops]} {
  error "the change adds flops ([join $eco_flops {, }]), which this ECO does not stitch into a chain"
}

# Nets whose pins change, for the router
set touched_nets {}

# The database net that a patch reference names
proc patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
      return $net
    }
    pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$name/$pin is not connected in the database"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
  }
  error "unknown reference $kind"
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

foreach connection $eco_connections {
  lassign $connection name pin kind
  set net [patch_net $kind {*}[lrange $connection 3 end]]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched_nets [$net getName] 1
}

# ============================================================================
# Cone ends moved to the new logic
# ============================================================================

set old_nets {}
foreach sink $eco_sinks {
  lassign $sink name pin kind
  if {$name eq "port"} {
    error "a changed output port ($pin) is not handled"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $kind {*}[lrange $sink 3 end]]
  lappend old_nets $old_net
  dict set touched_nets [$old_net getName] 1
}
puts "ECO: [llength $new_cells] cells and [llength $eco_sinks] cone ends connected"

# ============================================================================
# Flop outputs kept free of new loads
# ============================================================================

# A flop's QN that already drives an inverter gets no new load, because one
# more pin on an x1 flop's output cost the blend product's paths 6 to 10 ps.
# A new inverter on such a QN is merged into the old one, and any other new
# gate reads the old inverter through a new one.
proc flop_inverter {net} {
  global start_cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      return ""
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $start_cells [$inst getName]]
        && [regexp {^INVx[0-9]+_} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

set merged    0
set isolating {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco_* [$net getName]]} {
      continue
    }
    set old_inverter [flop_inverter $net]
    if {$old_inverter eq ""} {
      continue
    }
    set old_output [[$old_inverter findITerm Y] getNet]
    if {[regexp {^INVx[0-9]+_} [[$inst getMaster] getName]]} {
      set new_output [[$inst findITerm Y] getNet]
      foreach load [$new_output getITerms] {
        if {[$load isInputSignal]} {
          set load_inst [$load getInst]
          set load_pin  [[$load getMTerm] getName]
          $load disconnect
          [$load_inst findITerm $load_pin] connect $old_output
        }
      }
      dict set merged_cells [$inst getName] 1
      incr merged
    } else {
      set key [$net getName]
      if {![dict exists $isolating $key]} {
        set name "eco_cell_isolate_[dict size $isolating]"
        set buffer [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] $name]
        set buffer_net [odb::dbNet_create $block "eco_net_isolate_[dict size $isolating]"]
        [$buffer findITerm A] connect $old_output
        [$buffer findITerm Y] connect $buffer_net
        dict set isolating $key $buffer
        dict set touched_nets [$old_output getName] 1
        dict set touched_nets [$buffer_net getName] 1
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect [[[dict get $isolating $key] findITerm Y] getNet]
    }
    dict set touched_nets [$old_output getName] 1
  }
}

# Merged inverters and their output nets go
set kept_cells {}
foreach inst $new_cells {
  if {[info exists merged_cells] && [dict exists $merged_cells [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0} {
      dict unset touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
  } else {
    lappend kept_cells $inst
  }
}
set new_cells [concat $kept_cells [dict values $isolating]]

# A flop output that no new gate reads any more keeps its wires
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [flop_inverter $net] eq ""} {
    continue
  }
  set gained 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set gained 1
    }
  }
  if {!$gained} {
    dict unset touched_nets $name
  }
}
puts "ECO: $merged new inverters merged into old ones, [dict size $isolating] flop outputs read through their inverters"

# ============================================================================
# Dead logic
# ============================================================================

# A logic cell whose outputs drive nothing is removed, and so in turn are the
# cells that only it read. Registers, macros, the clock tree, taps, ports and
# the spare cells (open outputs by design, and dont_touch) are never removed.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return 0
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|SDF|ICG|ASYNC|DHL|DLL|TAP|FILLER|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

set removed {}
set candidates $old_nets
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    if {[catch {$net getName}]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![removable $inst]} {
        continue
      }
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
      foreach input $inputs {
        dict set touched_nets [$input getName] 1
      }
      lappend next {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  set candidates $next
}
puts "ECO: [llength $removed] dead cells removed"
foreach line $removed {
  puts "  removed $line"
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the start cells that it connects to,
# and a cell that meets only new cells at the mean of those, so that the
# legalizer moves it a short way.
proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
set targets {}
for {set round 0} {$round < 8 && [dict size $placed] < [llength $new_cells]} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $start_cells $name] || [dict exists $placed $name]} {
          lassign [pin_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set targets [$inst getName] [list $x $y]
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] < [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [dict size $placed]}] new cells meet no placed cell"
}

# Start cells are locked, so only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts [format "ECO: new cells legalized, largest move %.2f um" $displacement]

# ============================================================================
# Routing
# ============================================================================

# Wires of nets whose pins changed are taken out, so that the router routes
# them again from their new guides
set rerouted 0
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route"

global_route -end_incremental

set drc_report [file join $report_dir functional_eco_drc.rpt]
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

set file [open $drc_report r]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
  error "$violations router violations remain after the functional ECO, see $drc_report"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# The post-route repair reads this as the routed stage
save_stage route

# ============================================================================
# Figures
# ============================================================================

set end_cells {}
foreach inst [$block getInsts] {
  dict set end_cells [$inst getName] 1
}
set fill_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
puts "ECO figures:"
puts [format "  %-28s %8d" "logic cells added" [llength $new_cells]]
puts [format "  %-28s %8d" "logic cells removed" [llength $removed]]
puts [format "  %-28s %8d" "nets routed again" $rerouted]
puts [format "  %-28s %8d" "fillers before" $fill_count]
puts [format "  %-28s %8d" "fillers after" $fill_after]
