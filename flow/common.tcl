set level $::env(LEVEL)
set level_dir flow/$::env(LEVEL_DIR)
set build $::env(BUILD)
set platform $::env(PLATFORM)

source $level_dir/settings.tcl

# LIBRARIES
proc flow_liberty_files {corner} {
  set files {}
  foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $::env(LEVEL_MACROS) {
    lappend files $::platform/lib/NLDM/$macro.lib
  }
  foreach block [flow_blocks] {
    lappend files [flow_block_view [lindex $block 2] $corner]
  }
  return $files
}

# HARDENED BLOCKS
# LEVEL_BLOCKS holds NAME=LEF:LIB for each, with the slow corner's view. The
# other corners' views lie beside it with the corner in place of SS, and the
# GDS beside the LEF.
proc flow_blocks {} {
  set blocks {}
  foreach entry $::env(LEVEL_BLOCKS) {
    if {![regexp {^([^=]+)=([^:]+):(.+)$} $entry -> name lef lib]} {
      error "LEVEL_BLOCKS: $entry is not NAME=LEF:LIB"
    }
    lappend blocks [list $name $lef $lib]
  }
  return $blocks
}

proc flow_block_view {lib corner} {
  set view [string map [list _SS.lib _$corner.lib] $lib]
  if {![file exists $view]} {
    error "no $corner view $view of a hardened block"
  }
  return $view
}

# One corner reads the slow libraries alone. With several, the first is the
# one that setup is repaired at, and hold is repaired at all.
proc flow_read_views {{corners SS}} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(LEVEL_MACROS) {
    read_lef $::platform/lef/$macro.lef
  }
  foreach block [flow_blocks] {
    read_lef [lindex $block 1]
  }
  if {[llength $corners] == 1} {
    foreach lib [flow_liberty_files $corners] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [flow_liberty_files $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  flow_dont_use
}

# The layout steps keep to the synthesis list, but may size scan flops and use
# the hold buffers, which the kit's list bars with the other small cells.
proc flow_dont_use {} {
  set barred {}
  foreach pattern $::env(SYNTH_DONT_USE) {
    if {$pattern ne "SDF*"} {
      lappend barred $pattern
    }
  }
  lappend barred SDFL*
  set_dont_use $barred
  unset_dont_use HB*
}

# CONSTRAINTS
# The flow leaves scan_en free, so that shift paths are timed and get hold
# repair too. Sign-off holds it by case analysis in each mode. A level may
# name other test ports to free in free_test_ports.
# Once the clock tree stands, the port budgets are read a second time, against
# the register nearest the tree's mean arrival. That register is chosen from
# the parasitics at hand, so the second read comes after estimation or
# extraction. The first read sets no reference pin, which keeps the second
# from replacing one.
proc flow_read_sdc {{clock_tree_built 0}} {
  set ::clock_tree_built $clock_tree_built
  read_sdc $::env(FLOW_SDC)
  set free_ports [expr {[info exists ::free_test_ports] ? $::free_test_ports : $::scan_enable_port}]
  unset_case_analysis [get_ports $free_ports]
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  flow_hook parasitics
}

# DESIGN RULES
# repair_design passes over a net held constant by case analysis. A level
# names in repair_held_ports the ports held at 0 whose nets still need buffers
# (at the top, scan_mode, which selects the root clock and opens every scan
# output gate); they are freed for the repair and held again after it.
# The wires of nets held constant are not estimated, so the estimate is made
# again once they are free.
proc flow_repair_design {} {
  set held [expr {[info exists ::repair_held_ports] ? $::repair_held_ports : {}}]
  if {[llength $held]} {
    unset_case_analysis [get_ports $held]
    estimate_parasitics -placement
  }
  repair_design
  if {[llength $held]} {
    set_case_analysis 0 [get_ports $held]
    estimate_parasitics -placement
  }
}

# SETUP REPAIR
# Buffer removal can take out a port's own buffer: route run 26 lost the one
# of host_in_data[325] in the placement repair. Where a level sets
# keep_port_buffers, the buffers on port nets are held through the repair,
# and a second repair, which removes no buffer, may then size them.
proc flow_port_buffers {} {
  set names {}
  foreach bterm [[flow_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getInst] isDoNotTouch]} continue
      if {![$master isBlock] && [string match BUF* [$master getName]]} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  return $names
}

proc flow_repair_setup {} {
  if {![info exists ::keep_port_buffers] || !$::keep_port_buffers} {
    repair_timing -setup
    return
  }
  set names [flow_port_buffers]
  if {![llength $names]} {
    repair_timing -setup
    return
  }
  set buffers [get_cells $names]
  puts "repair: [llength $buffers] port buffers held through buffer removal"
  set_dont_touch $buffers
  repair_timing -setup
  unset_dont_touch $buffers
  repair_timing -setup -skip_buffer_removal
}

# CHECKPOINTS
proc flow_load {stage {corners SS}} {
  flow_read_views $corners
  read_db $::build/$stage.odb
  flow_read_sdc
}

proc flow_save {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# HOOKS
proc flow_level_source {name} {
  set file $::level_dir/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

proc flow_hook {name} {
  set file $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# QUERIES
proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc flow_dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
