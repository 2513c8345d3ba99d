source flow/common.tcl
flow_load 2_2_pdn

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and Vt, whose QN has the same
# polarity. The synchronizers' DFFASRHQN flops have no scan twin and stay out
# of the chains, since no scan flop of the kit has an asynchronous reset.
# SRAMs, hardened blocks and clock gates are sequential masters too, and are
# passed over.
# The scan flop has two more pins, which odb's swapMaster refuses, so each
# flop is rebuilt under its own name with its nets and place.
proc swap_to_twin {inst twin} {
  set block [flow_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $new setLocation {*}$location
    $new setOrient $orient
    $new setPlacementStatus $status
  }
}

set db [ord::get_db]
set swapped 0
set plain {}
foreach inst [[flow_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan_swap: [$inst getName] ($name) has no twin"
    }
    swap_to_twin $inst $twin
    incr swapped
  } elseif {[[$inst getMaster] isBlock] || [string match ICG* $name]} {
    continue
  } elseif {[[$inst getMaster] isSequential] && ![string match SDFH* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
global_connect

# The inserted clock gates open in shift.
source flow/clock_gates.tcl
clock_gates_join_test_enable $scan_enable_port

puts "scan_swap: $swapped flops swapped, [llength $plain] flops left without scan"
foreach entry $plain {
  puts "scan_swap: not swapped $entry"
}
foreach entry $plain {
  if {![string match "*DFFASRHQN*" $entry]} {
    error "scan_swap: a flop other than a synchronizer has no scan twin: $entry"
  }
}

flow_save 2_3_scan_swap
