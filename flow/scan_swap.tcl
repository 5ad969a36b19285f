# ============================================================================
# scan_swap.tcl  Plain flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage spares

set db    [ord::get_db]
set block [ord::get_db_block]

# Synthesis maps every data and control flop to DFFHQN, and the reset synchronizers'
# own flops to a cell with an asynchronous reset, which has no scan twin and stays.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> plain vt]} {
    if {[string match DFFASRHQN* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    } elseif {[string match spare_* [$inst getName]] && [string match SDFH* $master_name]} {
      # Spare flops are placed as scan flops
    } elseif {[regexp {^(DFF|ASYNC|SDF|DHL|DLL)} $master_name]} {
      error "register [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  if {![dict exists $scan_flop_map $plain]} {
    error "no scan twin for $master_name ([$inst getName])"
  }
  set twin [$db findMaster [dict get $scan_flop_map $plain]_$vt]

  # The twin has two more pins, so it replaces the flop under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

puts "Scan swap: $swapped flops swapped, [llength $kept] other registers kept"
foreach line $kept {
  puts "  kept $line"
}

# The new scan pins stay open until the chains are stitched after placement
global_connect

save_stage scan_swap
