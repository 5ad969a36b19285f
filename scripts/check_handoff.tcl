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

# Every core_clk grade ships both modes' SDC. The grades and their core
# periods come as grade:period pairs (1250mhz:800.0).
set grades {}
if {[info exists ::env(HANDOFF_GRADES)]} {
  foreach pair $::env(HANDOFF_GRADES) {
    lassign [split $pair :] grade period
    dict set grades $grade $period
  }
}
if {![dict size $grades]} {
  fail "HANDOFF_GRADES names no grade"
}
set sdc_files {}
dict for {grade period} $grades {
  foreach mode {func shift} {
    dict set sdc_files ${mode}_$grade [file join $handoff_dir ${design}_${mode}_$grade.sdc]
  }
}

foreach file [list $netlist_file $lef_file {*}[dict values $lib_files] {*}[dict values $sdc_files] $def_file] {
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
# Constraints against the netlist
# ============================================================================

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design

# The source constraints of each mode, at the default core period, are the
# reference for what every shipped SDC must constrain
set references [dict create func $sdc_file shift [file join $root constraints shift.sdc]]
dict for {mode sdc} $references {
  read_sdc -mode reference_$mode $sdc
  define_scene reference_$mode -mode reference_$mode -liberty $slow_libs
}
set readable {}
dict for {name sdc} $sdc_files {
  if {[catch {read_sdc -mode $name $sdc} message]} {
    fail "[file tail $sdc] does not read: $message"
    continue
  }
  define_scene $name -mode $name -liberty $slow_libs
  lappend readable $name
}

# Ports that check_setup finds without an input or output delay
proc ports_without {mode option} {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose $option}
  set ports {}
  foreach line [split $text "\n"] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend ports $name
    }
  }
  return [lsort $ports]
}

# Clock name -> {period source ports}
proc clock_table {mode} {
  set_mode $mode
  set clocks {}
  foreach clock [all_clocks] {
    set sources [lsort [lmap pin [$clock sources] {get_full_name $pin}]]
    dict set clocks [get_name $clock] [list [format "%.1f" [get_property $clock period]] $sources]
  }
  return $clocks
}

# Input ports held constant by case analysis, with their values
proc case_table {mode} {
  set_mode $mode
  set values {}
  foreach port [get_ports -filter "direction == input" *] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      dict set values [get_full_name $port] $value
    }
  }
  return $values
}

set expected {}
dict for {mode sdc} $references {
  dict set expected $mode [dict create \
    clocks  [clock_table reference_$mode] \
    inputs  [ports_without reference_$mode -no_input_delay] \
    outputs [ports_without reference_$mode -no_output_delay] \
    cases   [case_table reference_$mode]]
}

puts [format "%-34s %-8s %10s  %-7s %-8s %-8s %-9s %-8s %s" SDC Mode "core_clk" Clocks Inputs Outputs Constants Drivers Bounds]
foreach name $readable {
  lassign [split $name _] mode grade
  set sdc [file tail [dict get $sdc_files $name]]
  set reference [dict get $expected $mode]
  set marks {}

  # Clocks, with the grade's core period in functional mode
  set want_clocks [dict get $reference clocks]
  if {$mode eq "func"} {
    dict set want_clocks core_clk [lreplace [dict get $want_clocks core_clk] 0 0 \
      [format "%.1f" [dict get $grades $grade]]]
  }
  set clocks [clock_table $name]
  if {[lsort -stride 2 -index 0 $clocks] ne [lsort -stride 2 -index 0 $want_clocks]} {
    fail "$sdc has clocks {$clocks}, expected {$want_clocks}"
    lappend marks FAIL
  } else {
    lappend marks ok
  }
  set core_period [expr {[dict exists $clocks core_clk] ? [lindex [dict get $clocks core_clk] 0] : "-"}]

  # Every port constrained as the source constrains it
  set unbounded {}
  foreach {kind option} {inputs -no_input_delay outputs -no_output_delay} {
    set ports [ports_without $name $option]
    if {$ports ne [dict get $reference $kind]} {
      fail "$sdc leaves $kind without a delay: [join $ports {, }], the source only [join [dict get $reference $kind] {, }]"
      lappend marks FAIL
    } else {
      lappend marks ok
    }
    foreach port $ports {
      lappend unbounded $port
    }
  }
  set cases [case_table $name]
  if {[lsort -stride 2 -index 0 $cases] ne [lsort -stride 2 -index 0 [dict get $reference cases]]} {
    fail "$sdc holds {$cases} constant, the source {[dict get $reference cases]}"
    lappend marks FAIL
  } else {
    lappend marks "ok [dict size $cases]"
  }

  # A driving cell tied to one corner's library reads at that corner alone
  set file [open [dict get $sdc_files $name] r]
  set text [read $file]
  close $file
  set tied [regexp -all -line {^set_driving_cell.* -library } $text]
  if {$tied} {
    fail "$sdc ties $tied driving cells to one corner's library"
    lappend marks FAIL
  } else {
    lappend marks ok
  }

  # A port without a delay (the resets) must still be bounded by a maximum delay
  set bounded 0
  foreach port $unbounded {
    set ends [find_timing_paths -path_delay max -from [get_ports $port] -scenes $name -group_path_count 1]
    if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} {
      fail "$sdc gives $port neither a delay nor a bound"
    } else {
      incr bounded
    }
  }
  lappend marks "$bounded/[llength $unbounded]"

  puts [format "%-34s %-8s %10s  %-7s %-8s %-8s %-9s %-8s %s" $sdc $mode $core_period {*}$marks]
}

# ============================================================================
# LEF abstract
# ============================================================================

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
  # Any scene will do, since only the cell's pins are read
  read_liberty -corner reference_func $lib_file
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
puts "HANDOFF CHECK PASS: [llength $names] ports in the netlist, LEF and both Liberty models,\
  [llength $readable] SDCs constrain them as the source does, keep-out open"
