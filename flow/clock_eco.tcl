# Clock ECO on the routed tile
#
# Two edits on the extracted wires, after the threshold-flavor swaps:
# 1. Registers whose clock pin reads over ECO_CLOCK_PIN_SLEW ps of slew at SS
#    move to the nearest leaf buffer of the same clock root, where one stands
#    at under half the distance of their own. The tree builder leaves a few
#    leaves with loads spread along the die's edge (run tile-21: one BUFx8
#    leaf with 29 registers over 88 um, 71.1 ps at TT against the limit of
#    60), and the clock-slew limit binds at TT, which the flow does not time.
#    That leaf read 85.2 ps at SS for 71.1 ps at TT, so the default of 70 ps
#    at SS stands for about 58 ps at TT. A leaf takes 33 registers at most.
#    Those with no such leaf go on a new BUFx8 leaf at their centre, on
#    their old leaf's net: in run tile-22's first trial the nine registers
#    that stayed on the leaf above read 66.8 ps at TT once the leaf's net
#    was routed again.
# 2. Port registers clocked more than ECO_PORT_EARLY ps before the mean of
#    the registers at SS get a BUFx2 in front of their clock pin, one
#    more while they stay early. The tree builder hangs a few registers
#    directly on an upper-level buffer (run tile-21: 57.1 ps before the mean,
#    against the port-skew limit of 5% of the period, 55.6 ps).
# The new cells are legalized with every other cell held, and the changed
# nets alone get new guides and wires. A hold repair here as well put eight
# delay cells among routed wires, and the detailed route of run tile-22's
# first trial then stopped on a scan input without an access point
# (DRT-1231).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_common.tcl
load_stage_corners eco
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_tree_constraints

proc env_number {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set pin_slew_limit [env_number ECO_CLOCK_PIN_SLEW 70]
set port_early [env_number ECO_PORT_EARLY 40]

eco_read_extracted
eco_report_slack clock_eco "extracted, before"

# Register clock pins, and the clock arrival of a pin at a corner in ps
proc register_clock_pins {block} {
  set iterms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL"} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}
proc arrival {iterm corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
}
proc pin_slew {iterm} {
  sta::worst_slack_cmd max
  set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  if {![string is double -strict $slew]} {
    error "clock_eco: no slew at [[$iterm getInst] getName]"
  }
  return $slew
}
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}
# The net above a clock net's buffers: a clock gate's output or the port's
# net
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {![is_buffer $driver]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock_eco: no root within 100 buffers above [$net getName]"
}

set pins_before [eco_net_pins $block]
set cells_before [eco_cells $block]
global_route -start_incremental
set clock_pins [register_clock_pins $block]

# 1. Move registers whose clock slew is over the limit, to leaves: buffers
# that drive register clock pins alone
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}
set leaves [dict create]
foreach iterm $clock_pins {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {[is_buffer $driver] && [leaf_net $net] && ![dict exists $leaves [$driver getName]]} {
    dict set leaves [$driver getName] [list $net [clock_root $net] [centre $driver] \
      [llength [$net getITerms]]]
  }
}
set moves {}
set stranded [dict create]
foreach iterm $clock_pins {
  set slew [pin_slew $iterm]
  if {$slew <= $pin_slew_limit} {
    continue
  }
  set net [$iterm getNet]
  set driver [net_driver $net]
  set name [[$iterm getInst] getName]
  if {![is_buffer $driver]} {
    error "clock_eco: $name reads $slew ps of clock slew, and its clock net has no buffer to move from"
  }
  set place [centre $iterm]
  set own [distance $place [centre $driver]]
  set root [clock_root $net]
  set best {}
  set best_distance [expr {$own / 2}]
  dict for {leaf data} $leaves {
    lassign $data leaf_net leaf_root leaf_place leaf_pins
    if {$leaf eq [$driver getName] || $leaf_root ne $root || $leaf_pins > 33} {
      continue
    }
    set there [distance $place $leaf_place]
    if {$there < $best_distance} {
      set best $leaf
      set best_distance $there
    }
  }
  if {$best eq ""} {
    puts [format "clock_eco: %s reads %.1f ps of clock slew at SS on %s, and no leaf of %s stands within half its %.1f um: to a split leaf" \
      $name $slew [$driver getName] $root [expr {double($own) / $units}]]
    dict lappend stranded [$driver getName] $iterm
    continue
  }
  lappend moves [list $iterm $best]
  set data [dict get $leaves $best]
  dict set leaves $best [lreplace $data 3 3 [expr {[lindex $data 3] + 1}]]
  puts [format "clock_eco: %s reads %.1f ps of clock slew at SS on %s, %.1f um away; to %s, %.1f um away" \
    $name $slew [$driver getName] [expr {double($own) / $units}] $best [expr {double($best_distance) / $units}]]
}

# 2. Port registers: those whose data pin a port's net reaches through
# buffers and inverters alone, or whose output reaches a port so. The mean is that of every
# register, the clock gates left out.
proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]}]
}
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo] > 0} {
      set todo [lassign $todo net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst]} {
          if {$pin in {D Q QN}} {
            dict set registers [$inst getName] 1
          }
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set other [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
          if {$other ne "NULL"} {
            lappend todo $other
          }
        }
      }
    }
  }
  return [dict keys $registers]
}
set port_pins {}
foreach name [port_registers $block] {
  lappend port_pins [[$block findInst $name] findITerm CLK]
}
set all_pins {}
foreach iterm $clock_pins {
  if {[is_register [$iterm getInst]]} {
    lappend all_pins $iterm
  }
}
proc register_mean {all_pins port_pins label} {
  set sum 0.0
  foreach iterm $all_pins {
    set sum [expr {$sum + [arrival $iterm SS]}]
  }
  set mean [expr {$sum / [llength $all_pins]}]
  set times {}
  foreach iterm $port_pins {
    lappend times [arrival $iterm SS]
  }
  puts [format "clock_eco: %s: %d registers at SS, mean %.1f ps; %d port registers from %.1f to %.1f ps" $label \
    [llength $all_pins] $mean [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $mean
}
set mean [register_mean $all_pins $port_pins "extracted"]

# Make the moves, then the delay buffers
foreach move $moves {
  lassign $move iterm leaf
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set old [get_nets -of_objects $pin]
  set new [get_nets [[lindex [dict get $leaves $leaf] 0] getName]]
  disconnect_pin $old $pin
  connect_pin $new $pin
}
# Registers left over the limit, with no leaf near them, get a BUFx8 of
# their own at their centre, on their leaf's net
set splits 0
dict for {driver iterms} $stranded {
  set pins {}
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [centre $iterm] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {$xs / [llength $iterms] / $units}]
  set y [expr {$ys / [llength $iterms] / $units}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -buffer_name clk_eco_split_$splits \
    -net_name clk_eco_split_${splits}_net -location [list $x $y]
  puts [format "clock_eco: %d registers of %s to the split leaf clk_eco_split_%d at (%.1f, %.1f)" \
    [llength $pins] $driver $splits $x $y]
  incr splits
}
eco_read_extracted

# A split leaf clocks its registers later, which costs their inputs hold
# (run tile-22's second trial: -4.4 ps at FF from hit_in_data[14], and
# -4.0 ps on a scan hop). Their data and scan inputs alone are repaired, to
# ECO_SPLIT_HOLD_MARGIN ps, since the new nets are not extracted yet; every
# other net is held.
if {$splits > 0} {
  set open_nets [dict create]
  dict for {driver iterms} $stranded {
    foreach iterm $iterms {
      foreach pin {D SI} {
        set data [[$iterm getInst] findITerm $pin]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
          dict set open_nets [[$data getNet] getName] 1
        }
      }
    }
  }
  set held {}
  foreach net [get_nets -hierarchical *] {
    if {![dict exists $open_nets [[sta::sta_to_db_net $net] getName]]} {
      lappend held $net
    }
  }
  set_dont_touch $held
  repair_hold -hold_margin [env_number ECO_SPLIT_HOLD_MARGIN 20]
  unset_dont_touch $held
  eco_report_slack clock_eco "after the hold repair of [dict size $open_nets] input nets of split-leaf registers"
}
set delays 0
for {set round 0} {$round < 3} {incr round} {
  set early {}
  foreach iterm $port_pins {
    set time [arrival $iterm SS]
    if {$time < $mean - $port_early} {
      lappend early [list $iterm $time]
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach item $early {
    lassign $item iterm time
    set name [[$iterm getInst] getName]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
      -buffer_name clk_eco_delay_$delays -net_name clk_eco_delay_${delays}_net \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 0.27}]]
    puts [format "clock_eco: %s clocked at %.1f ps at SS, %.1f ps before the mean: clk_eco_delay_%d in front" \
      $name $time [expr {$mean - $time}] $delays]
    incr delays
  }
  eco_read_extracted
}
register_mean $all_pins $port_pins "after the moves, $splits split leaves and $delays delay buffers, moved and new nets unextracted"
eco_report_slack clock_eco "after the clock edits, moved and new nets unextracted"

report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/clock_eco_estimated_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/clock_eco_estimated_hold.rpt

eco_legalize $block $cells_before
eco_route_changed $block $pins_before $cells_before clock_eco 1
save_stage eco
