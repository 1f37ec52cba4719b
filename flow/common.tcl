# Flow settings for both levels

set_thread_count 4
suppress_message STA 1212

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $::env(BUILD_ROOT)/lib
set build_dir $::env(BUILD_DIR)
set level $::env(LEVEL)

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeram_256x64.lef
set sram_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# Library groups by corner
set liberty_groups {AO_VT_CORNER_nldm_211120 INVBUF_VT_CORNER_nldm_220122 OA_VT_CORNER_nldm_211120 SIMPLE_VT_CORNER_nldm_211120 SEQ_VT_CORNER_nldm_220123}
set threshold_flavors {LVT SLVT}

# Cells the flow never places
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

proc corner_libraries {corner} {
  global liberty_groups threshold_flavors library_dir
  set files {}
  foreach flavor $threshold_flavors {
    foreach group $liberty_groups {
      set name [string map [list VT $flavor CORNER $corner] $group]
      lappend files $library_dir/asap7sc7p5t_$name.lib
    }
  }
  return $files
}

proc read_physical {} {
  global tech_lef cell_lefs sram_lef level
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  if {$level eq "ciu_top"} {
    read_lef $::env(TILE_LEF)
  }
}

proc read_timing {corner} {
  global sram_liberty level
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }

  # The SRAM ships with a typical view only
  read_liberty $sram_liberty
  if {$level eq "ciu_top"} {
    read_liberty $::env(TILE_LIB_$corner)
  }
}

# Hold repair with the kit's delay cells HB1xp67 to HB4xp67, which the
# dont-use list bars with the other *xp* cells. With BUFx2 alone the repair
# put chains of up to 13 cells on each input bit at the top, which the
# detailed router could not finish, and took 1.5 points of the tile's
# utilization.
proc repair_hold {args} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}

# Setup repair. The repair can string dozens of single-load buffers on one
# net (a chain of 46 in run tile-20, 48 on the worst path of a trial), so
# chains of ten or more of its buffers are taken out again afterwards.
proc repair_setup {parasitics args} {
  repair_timing -setup {*}$args
  set chains 0
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![chain_buffer $inst] || [chain_buffer [chain_driver $inst]]} {
      continue
    }
    set chain {}
    set member $inst
    while {$member ne "NULL" && [chain_buffer $member]} {
      lappend chain [$member getName]
      set member [chain_load $member]
    }
    if {[llength $chain] >= 10} {
      incr chains
      lappend names {*}$chain
    }
  }
  # remove_buffers strips every buffer when its argument matches nothing
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    estimate_parasitics -$parasitics
  }
  puts "repair_setup: [llength $names] buffers in $chains chains removed"
}

# A buffer of the setup repair, its driver when it is the driver's only
# load, and its only load
proc chain_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match rebuffer* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}
proc chain_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
          return [expr {[chain_load $driver] eq $inst ? $driver : "NULL"}]
        }
      }
    }
  }
  return NULL
}
proc chain_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
      }
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [$other getInst]
        }
      }
      return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
    }
  }
  return NULL
}

proc load_stage {stage corner} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing $corner
}

# Read both corners, for hold repair at FF
proc read_corners {} {
  global sram_liberty level
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $sram_liberty
    if {$level eq "ciu_top"} {
      read_liberty -corner $corner $::env(TILE_LIB_$corner)
    }
  }
}

proc load_stage_corners {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_corners
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "saved $build_dir/$stage.odb"
}

proc set_parasitics {} {
  global platform_dir level
  source $platform_dir/setRC.tcl

  # Tiles route on M2 to M6, the top up to M7. The top's clock nets span the
  # die, so they stay on M4 to M7, near the M5 resistance that its tree is
  # built for.
  if {$level eq "ciu_tile"} {
    set_routing_layers -signal M2-M6 -clock M2-M6
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }

  # M8 and M9 carry no resistance in the kit's setting, which stops the
  # drop analysis, so take the figures of the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Constraints once the clock tree is built: propagated clocks, and scan_en
# left free so that repair sees the shift paths too
proc read_tree_constraints {} {
  global dont_use_cells
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_parasitics
  set_dont_use $dont_use_cells
}
