# ============================================================================
# check_handoff.tcl  Hand-off views read back against the netlist
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir [file join $build_dir handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir [file normalize $::env(HANDOFF_DIR)]
}
set netlist_file [file join $handoff_dir $design.v]
set lef_file     [file join $handoff_dir $design.lef]
set lib_files    [dict create slow [file join $handoff_dir ${design}_slow.lib] \
                              fast [file join $handoff_dir ${design}_fast.lib]]
set def_file     [file join $build_dir final.def]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

foreach file [list $netlist_file $lef_file {*}[dict values $lib_files] $def_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$failures} {
  puts "HANDOFF CHECK FAIL: $failures faults"
  exit 1
}

# Bits grouped by port: port -> {direction DIR bits {INDEX ...}}, where a
# scalar port has the single index -1
proc add_bit {ports_name name direction} {
  upvar $ports_name ports
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  set direction [string tolower $direction]
  if {[dict exists $ports $name direction] && [dict get $ports $name direction] ne $direction} {
    set direction mixed
  }
  set bits {}
  if {[dict exists $ports $name bits]} {
    set bits [dict get $ports $name bits]
  }
  dict set ports $name direction $direction
  dict set ports $name bits [lappend bits $index]
}

# ============================================================================
# Netlist ports
# ============================================================================

set netlist {}
set file [open $netlist_file r]
set text [read $file]
close $file
foreach {all direction msb lsb name} [regexp -all -line -inline \
    {^\s*(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?([^\s;]+)\s*;} $text] {
  if {$msb eq ""} {
    add_bit netlist $name $direction
  } else {
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      add_bit netlist "$name\[$index\]" $direction
    }
  }
}
unset text
if {![dict size $netlist]} {
  fail "no ports found in $netlist_file"
}

# ============================================================================
# LEF abstract
# ============================================================================

read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef_file has no macro $design"
  puts "HANDOFF CHECK FAIL: $failures faults"
  exit 1
}

set lef_pins {}
set pin_layers {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name  [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getSigType] $name
    if {![llength $layers]} {
      fail "LEF supply pin $name has no shape"
    }
    continue
  }
  if {![llength $layers]} {
    fail "LEF pin $name has no shape"
  }
  add_bit lef_pins $name [$mterm getIoType]
  set base [regsub {\[[0-9]+\]$} $name ""]
  foreach layer $layers {
    if {![dict exists $pin_layers $base] || $layer ni [dict get $pin_layers $base]} {
      dict lappend pin_layers $base $layer
    }
  }
}
foreach use {POWER GROUND} {
  if {![dict exists $supplies $use]} {
    fail "LEF has no $use pin"
  }
}

puts [format "LEF %s: %.3f x %.3f um, %d signal pins, supplies %s" $design \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [expr {[llength [$master getMTerms]] - [dict size $supplies]}] [join [dict values $supplies] ", "]]

# ============================================================================
# Liberty models
# ============================================================================

set lib_pins {}
dict for {corner lib_file} $lib_files {
  set file [open $lib_file r]
  set head [read $file 4096]
  close $file
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library]} {
    fail "$lib_file has no library group"
    dict set lib_pins $corner {}
    continue
  }
  read_liberty $lib_file
  set cell [get_lib_cells -quiet $library/$design]
  if {![llength $cell]} {
    fail "$lib_file has no cell $design"
    dict set lib_pins $corner {}
    continue
  }
  set ports {}
  foreach pin [get_lib_pins -of_objects $cell] {
    add_bit ports [get_name $pin] [get_property $pin direction]
  }
  dict set lib_pins $corner $ports
  puts "Liberty $library: [llength [get_lib_pins -of_objects $cell]] pins"
}

# ============================================================================
# Ports against the netlist
# ============================================================================

# Width and direction of a port in one view, or what is wrong with it
proc port_shape {ports name} {
  if {![dict exists $ports $name]} {
    return missing
  }
  set bits [lsort -integer [dict get $ports $name bits]]
  set width [llength $bits]
  if {$bits ne "-1"} {
    for {set index 0} {$index < $width} {incr index} {
      if {[lindex $bits $index] != $index} {
        return "gap"
      }
    }
  }
  return "[dict get $ports $name direction] $width"
}

set views [dict create LEF $lef_pins slow [dict get $lib_pins slow] fast [dict get $lib_pins fast]]
set names [lsort -unique [concat [dict keys $netlist] {*}[lmap ports [dict values $views] {dict keys $ports}]]]

puts [format "%-20s %-8s %6s  %-8s %-8s %-8s  %s" Port Dir Width LEF slow fast "LEF layers"]
foreach name $names {
  set expected [port_shape $netlist $name]
  if {$expected eq "missing"} {
    set direction "-"
    set width     "-"
  } else {
    lassign $expected direction width
  }
  set marks {}
  dict for {view ports} $views {
    set found [port_shape $ports $name]
    if {$expected eq "missing"} {
      fail "$view port $name is not in the netlist"
      lappend marks extra
    } elseif {$found ne $expected} {
      fail "$view port $name is '$found', the netlist has '$expected'"
      lappend marks [lindex $found 0]
    } else {
      lappend marks ok
    }
  }
  set layers [expr {[dict exists $pin_layers $name] ? [join [dict get $pin_layers $name] " "] : "-"}]
  puts [format "%-20s %-8s %6s  %-8s %-8s %-8s  %s" $name $direction $width {*}$marks $layers]
}

# ============================================================================
# Keep-out
# ============================================================================

# The final DEF's layer blockages are the keep-out. The abstract must leave
# them open on every layer that they block.
set file [open $def_file r]
set origin {0 0}
set keepouts {}
set dbu_per_micron 1000
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> dbu_per_micron
  regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \)} $line -> origin_x origin_y
  if {[regexp {^\s*- LAYER (\S+) RECT \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line \
        -> layer x0 y0 x1 y1]} {
    lappend keepouts [list $layer [expr {double($x0 - $origin_x) / $dbu_per_micron}] \
      [expr {double($y0 - $origin_y) / $dbu_per_micron}] [expr {double($x1 - $origin_x) / $dbu_per_micron}] \
      [expr {double($y1 - $origin_y) / $dbu_per_micron}]]
  }
  if {[string match "END BLOCKAGES*" $line]} {
    break
  }
}
close $file

set keepout_layers_found [lsort -unique [lmap keepout $keepouts {lindex $keepout 0}]]
if {$keepout_layers_found ne [lsort $keepout_layers]} {
  fail "final DEF blocks [join $keepout_layers_found ,] for the keep-out, the floorplan names [join $keepout_layers ,]"
}

foreach keepout $keepouts {
  lassign $keepout layer x0 y0 x1 y1
  set covering 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    set bx0 [ord::dbu_to_microns [$box xMin]]
    set by0 [ord::dbu_to_microns [$box yMin]]
    set bx1 [ord::dbu_to_microns [$box xMax]]
    set by1 [ord::dbu_to_microns [$box yMax]]
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      incr covering
    }
  }
  if {$covering} {
    fail [format "LEF obstructs the keep-out on %s with %d shapes" $layer $covering]
  } else {
    puts [format "Keep-out open on %s: %.3f %.3f %.3f %.3f um" $layer $x0 $y0 $x1 $y1]
  }
}

if {$failures} {
  puts "HANDOFF CHECK FAIL: $failures faults"
  exit 1
}
puts "HANDOFF CHECK PASS: [llength $names] ports in the netlist, LEF and both Liberty models, keep-out open"
