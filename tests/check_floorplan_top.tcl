# ============================================================================
# check_floorplan_top.tcl : placed top against its floorplan and scan plan
# ============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set database  $build_dir/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}

source flow/platform.tcl
source flow/$design/settings.tcl
source tests/signoff/spare_cells.tcl

set failures 0
proc judge {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc verdict {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan_top: [counted $failures failure]"
    exit 1
  }
  puts "check_floorplan_top: all passed"
  exit 0
}

if {$design ne "pce_top"} {
  judge 0 design "$design is not the top"
  verdict
}
if {![file readable $database]} {
  judge 0 database "$database is missing"
  verdict
}
read_db $database

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A case file damages the layout or the settings on purpose, to show that
# the checks fail.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc counted {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc show_some {lines} {
  foreach line [lrange $lines 0 4] {
    puts "  $line"
  }
}

# ============================================================================
# Plan figures
# ============================================================================

set plan_aspect           5.0
set plan_aspect_band      0.5
set plan_channel_max      10.0
set plan_orient           R0
set plan_track_pitch      0.048
set plan_north_ports      {qry_* res_* ref_* pclk presetn p* rst_n}
set plan_west_ports       {tck trst_n tms tdi tdo scan_*}
set plan_signal_bottom    M2
set plan_signal_top       M7
set plan_power_layers     {M8 M9}
set plan_partition_top    M6
set plan_chains           16
set plan_chain_first      32
set plan_partition_chains 4
set plan_scan_clock       clk
set plan_test_clock       tck
# The APB bridge's reset synchronizer is cleared by rst_n at once, and no
# scan flop of the kit has an asynchronous clear
set plan_unscanned        {u_apb_bridge_u_clk_reset_sync_stage*}

# ============================================================================
# Derived floorplan
# ============================================================================

# Sizes follow the partition's abstract and the settings, in the same steps
# as the floorplan script, so that a change to either shows here.
set partition [$db findMaster $partition_master]
if {$partition eq "NULL"} {
  judge 0 partitions "no master $partition_master in $database"
  verdict
}
set partition_width  [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]

set site NULL
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  judge 0 site "no site $site_name in $database"
  verdict
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set per_side    [expr {$partition_count / 2}]
set slot_step   [snap [expr {$partition_width + $partition_channel}] $plan_track_pitch]
set center_step [snap [expr {$partition_width + 2 * $partition_channel + $center_width}] $plan_track_pitch]
set slot_x      [list [snap $die_margin $plan_track_pitch]]
for {set slot 1} {$slot < $partition_count} {incr slot} {
  set step [expr {$slot == $per_side ? $center_step : $slot_step}]
  lappend slot_x [expr {[lindex $slot_x end] + $step}]
}
set slot_y [snap $die_margin $row_height]

set center_x_low   [expr {[lindex $slot_x [expr {$per_side - 1}]] + $partition_width + $partition_channel}]
set center_x_high  [expr {[lindex $slot_x $per_side] - $partition_channel}]
set corridor_y_low [expr {$slot_y + $partition_height + $partition_channel}]
set plan_die_width  [snap_up [expr {[lindex $slot_x end] + $partition_width + [lindex $slot_x 0]}] $site_width]
set plan_die_height [snap_up [expr {$corridor_y_low + $corridor_height}] $row_height]

puts [format "plan: partition %.3f x %.3f um, die %.3f x %.3f um, center block %.3f to %.3f um" \
  $partition_width $partition_height $plan_die_width $plan_die_height $center_x_low $center_x_high]

# ============================================================================
# Outline
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]

set die_match [expr {$die_x0 == 0 && $die_y0 == 0
  && abs($die_width - $plan_die_width) < 0.001 && abs($die_height - $plan_die_height) < 0.001}]
set core_match [expr {abs([um [$core xMin]] - $core_inset_x) < 0.001 && abs([um [$core yMin]] - $core_inset_y) < 0.001
  && abs([um [$core xMax]] - ($die_width - $core_inset_x)) < 0.001
  && abs([um [$core yMax]] - ($die_height - $core_inset_y)) < 0.001}]
judge [expr {$die_match && $core_match}] die \
  [format "%.3f x %.3f um, core %.3f %.3f to %.3f %.3f um, derived %.3f x %.3f um less %.3f and %.3f um" \
    $die_width $die_height [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
    $plan_die_width $plan_die_height $core_inset_x $core_inset_y]

set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect - $plan_aspect) <= $plan_aspect_band}] outline \
  [format "width to height %.2f : 1, long axis east-west, plan %.0f : 1" $aspect $plan_aspect]

# ============================================================================
# Partitions
# ============================================================================

set partitions {}
for {set index 0} {$index < $partition_count} {incr index} {
  set inst [$block findInst u_sector$index]
  if {$inst ne "NULL" && [$inst getMaster] eq $partition} {
    lappend partitions $inst
  }
}
set instances 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    incr instances
  }
}
judge [expr {[llength $partitions] == $partition_count && $instances == $partition_count}] partitions \
  "$instances instances of $partition_master, [llength $partitions] named u_sector0 to u_sector[expr {$partition_count - 1}]"
if {[llength $partitions] != $partition_count} {
  verdict
}

# Slot, orientation and status of each partition
foreach inst $partitions x $slot_x {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set at_slot [expr {abs([um [$box xMin]] - $x) < 0.001 && abs([um [$box yMin]] - $slot_y) < 0.001}]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  judge [expr {$at_slot && $inside && [$inst getOrient] eq $plan_orient && $status in {FIRM FIXED LOCKED}}] \
    "partition [$inst getName]" \
    [format "%s %s at %.3f %.3f um, slot %.3f %.3f um, %s the die" [$inst getOrient] $status \
      [um [$box xMin]] [um [$box yMin]] $x $slot_y [expr {$inside ? "inside" : "outside"}]]
}

# One row against the south edge, four on each side of the center block
set bottoms {}
set west 0
set east 0
foreach inst $partitions {
  set box [$inst getBBox]
  lappend bottoms [um [$box yMin]]
  if {[um [$box xMax]] <= $center_x_low} {
    incr west
  } elseif {[um [$box xMin]] >= $center_x_high} {
    incr east
  }
}
set bottom_low  [tcl::mathfunc::min {*}$bottoms]
set bottom_high [tcl::mathfunc::max {*}$bottoms]
set south_gap [expr {$bottom_low - $die_y0}]
set center_gap [um [expr {[[[lindex $partitions $per_side] getBBox] xMin] - [[[lindex $partitions [expr {$per_side - 1}]] getBBox] xMax]}]]
judge [expr {$bottom_high - $bottom_low < 0.001 && $south_gap <= $die_margin + $row_height
  && $west == $per_side && $east == $per_side && $center_gap >= $center_width + 2 * $partition_channel - 0.001}] row \
  [format "bottoms %.3f to %.3f um, %.3f um from the south edge, %d west and %d east of the center block, %.3f um between them" \
    $bottom_low $bottom_high $south_gap $west $east $center_gap]

# Channels between neighbours on each side
set channels {}
for {set index 1} {$index < $partition_count} {incr index} {
  if {$index == $per_side} {
    continue
  }
  set gap [um [expr {[[[lindex $partitions $index] getBBox] xMin] - [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]}]]
  lappend channels [format %.3f $gap]
}
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
judge [expr {$narrowest >= 0 && $widest <= $plan_channel_max}] channels \
  "$channels um, limit $plan_channel_max um"

# ============================================================================
# Keep-outs
# ============================================================================

set halos {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend halos [list $box \
    [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}

set over {}
set inside {}
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo outline x0 y0 x1 y1
    if {[overlaps $box {*}[lmap corner {xMin yMin xMax yMax} {$outline $corner}]]} {
      lappend over [format "%s over the partition at x %.3f um" [$inst getName] [um [$outline xMin]]]
      break
    }
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      lappend inside [format "%s in the halo of the partition at x %.3f um" [$inst getName] [um [$outline xMin]]]
      break
    }
  }
}
judge [expr {$unplaced == 0}] placed "$unplaced standard cells unplaced"
show_some $over
judge [expr {[llength $over] == 0}] "cells over partitions" "[llength $over] cells"
show_some $inside
judge [expr {[llength $inside] == 0}] halos \
  "[llength $inside] cells inside the $macro_halo_x x $macro_halo_y um halos"

# ============================================================================
# Utilization
# ============================================================================

# The top's own area is the core less the partitions and their halos, taken
# as a union since neighbouring halos share the channel.
set pieces {}
foreach halo $halos {
  lassign $halo outline x0 y0 x1 y1
  lappend pieces [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
    [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
}
set xs [lsort -integer -unique [concat {*}[lmap piece $pieces {list [lindex $piece 0] [lindex $piece 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap piece $pieces {list [lindex $piece 1] [lindex $piece 3]}]]]
set kept_out 0.0
for {set i 1} {$i < [llength $xs]} {incr i} {
  for {set k 1} {$k < [llength $ys]} {incr k} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i - 1}]]) / 2.0}]
    set y [expr {([lindex $ys $k] + [lindex $ys [expr {$k - 1}]]) / 2.0}]
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set kept_out [expr {$kept_out + [um [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]]
          * [um [expr {[lindex $ys $k] - [lindex $ys [expr {$k - 1}]]}]]}]
        break
      }
    }
  }
}
set own_area [expr {[um [$core dx]] * [um [$core dy]] - $kept_out}]
set utilization [expr {$own_area > 0 ? 100.0 * $cell_area / $own_area : -1}]
judge [expr {$utilization > 0 && $utilization < 100}] utilization \
  [format "%.1f%% of the top's own core (cells and taps %.0f um2 over %.0f um2 outside the partitions and halos), no target" \
    $utilization $cell_area $own_area]

# ============================================================================
# Pins
# ============================================================================

proc pin_group {name} {
  global plan_north_ports plan_west_ports
  if {$name eq "clk"} {
    return clk
  }
  foreach pattern $plan_north_ports {
    if {[string match $pattern $name]} {
      return north
    }
  }
  foreach pattern $plan_west_ports {
    if {[string match $pattern $name]} {
      return west
    }
  }
  return none
}

set third_low  [expr {$die_x0 + $die_width / 3}]
set third_high [expr {$die_x0 + 2 * $die_width / 3}]
foreach group {clk north west} {
  set found($group) 0
  set off($group) {}
  set positions($group) {}
}
set orphans {}
set supply_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend supply_faults "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set group [pin_group $name]
  if {$group eq "none"} {
    lappend orphans $name
    continue
  }
  incr found($group)
  set layer [expr {$group eq "west" ? $test_pin_layer : $stream_pin_layer}]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    lappend off($group) "$name has no pin shape"
    continue
  }
  foreach box $boxes {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set on_layer [expr {[[$box getTechLayer] getName] eq $layer}]
    if {$group eq "west"} {
      lappend positions($group) $y
      if {!$on_layer || [$box xMin] != [$die xMin]} {
        lappend off($group) [format "%s on %s at %.3f %.3f um" $name [[$box getTechLayer] getName] $x $y]
      }
    } else {
      lappend positions($group) $x
      if {!$on_layer || [$box yMax] != [$die yMax] || $x < $third_low || $x > $third_high
          || $x < $center_x_low || $x > $center_x_high} {
        lappend off($group) [format "%s on %s at %.3f %.3f um" $name [[$box getTechLayer] getName] $x $y]
      }
    }
  }
}

proc span {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  format "%.3f to %.3f um" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

show_some $off(north)
judge [expr {$found(north) > 0 && [llength $off(north)] == 0}] "pins north" \
  [format "%d stream, APB and reset pins on %s, x %s, middle third %.3f to %.3f um, center block %.3f to %.3f um, %d off" \
    $found(north) $stream_pin_layer [span $positions(north)] $third_low $third_high $center_x_low $center_x_high \
    [llength $off(north)]]
show_some $off(clk)
judge [expr {$found(clk) == 1 && [llength $off(clk)] == 0}] "pin clk" \
  "north edge on $stream_pin_layer at x [span $positions(clk)], over the center block"
show_some $off(west)
judge [expr {$found(west) > 0 && [llength $off(west)] == 0}] "pins west" \
  "$found(west) TAP and scan pins on $test_pin_layer, y [span $positions(west)], [llength $off(west)] off"
judge [expr {[llength $orphans] == 0}] "pin groups" \
  "[llength $orphans] signal ports in no group[expr {[llength $orphans] ? " ([lrange $orphans 0 4])" : ""}]"
show_some $supply_faults
judge [expr {[llength $supply_faults] == 0}] "supply pins" \
  "[llength $supply_faults] shapes off $supply_pin_layer"

# ============================================================================
# Layers
# ============================================================================

proc level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  $layer getRoutingLevel
}

proc layer_ends {range} {
  set ends [split $range -]
  list [lindex $ends 0] [lindex $ends end]
}

set top_level [level $plan_signal_top]
lassign [layer_ends $signal_layers] signal_low signal_high
judge [expr {[level $signal_low] >= [level $plan_signal_bottom] && [level $signal_high] <= $top_level
  && [level $signal_low] > 0}] "signal layers" \
  "$signal_layers, plan $plan_signal_bottom-$plan_signal_top"
lassign [layer_ends $clock_layers] clock_low clock_high
judge [expr {[level $clock_low] > 0 && [level $clock_high] <= $top_level
  && [level $clock_wire_layer] <= $top_level}] "clock layers" \
  "$clock_layers, estimated on $clock_wire_layer, plan to $plan_signal_top"

# Special wires above the signal layers belong to the supplies alone, and
# signal wires stay below them. Signal nets carry no wires yet at placement,
# but any that do are read.
set mesh_faults 0
set mesh_layers [dict create]
set high_wires 0
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level} {
        continue
      }
      if {$supply && [$layer getName] in $plan_power_layers} {
        dict incr mesh_layers [$layer getName]
      } else {
        incr mesh_faults
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    incr routed
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
judge [expr {$mesh_faults == 0 && $high_wires == 0 && [dict size $mesh_layers] == [llength $plan_power_layers]
  && [level $supply_pin_layer] > $top_level}] "power layers" \
  "supply mesh on [lsort [dict keys $mesh_layers]], supply pins on $supply_pin_layer, $mesh_faults other shapes above $plan_signal_top, $routed signal nets routed, $high_wires signal wire pieces above $plan_signal_top"

# Partition abstract below the top's own layer
set partition_shapes [$partition getObstructions]
foreach mterm [$partition getMTerms] {
  foreach mpin [$mterm getMPins] {
    lappend partition_shapes {*}[$mpin getGeometry]
  }
}
set partition_high 0
set partition_layer none
foreach box $partition_shapes {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $partition_high} {
    set partition_high [$layer getRoutingLevel]
    set partition_layer [$layer getName]
  }
}
judge [expr {$partition_high > 0 && $partition_high <= [level $plan_partition_top]}] "partition layers" \
  "pins and obstructions of $partition_master up to $partition_layer, plan $plan_partition_top"

# ============================================================================
# Netlist tracing
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Cells that invert, by the kit's names
set inverter_masters {INV*}

proc is_inverter {inst} {
  global inverter_masters
  foreach pattern $inverter_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && [llength [inputs_of $inst]] == 1
    && [output_of $inst] ne "NULL"}
}

proc is_buffer {inst} {
  expr {[is_repeater $inst] && ![is_inverter $inst]}
}

# Nets reached from a net forward through buffers
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL" && $next ni $nets} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

# Loads beyond the buffers of a net
proc buffered_loads {net} {
  set loads {}
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$reached getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend loads port:[$bterm getName]
      }
    }
  }
  return $loads
}

# Net behind the buffers that drive a net
proc buffered_source {net} {
  for {set steps 0} {$steps < 64} {incr steps} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[lindex [inputs_of [$driver getInst]] 0] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# Ports that reach a clock net, through clock gates and any logic. A
# sequential cell on the way is a clock gate and is followed through its
# clock pin alone.
proc clock_ports {net} {
  global clock_memo
  if {[info exists clock_memo($net)]} {
    return $clock_memo($net)
  }
  set clock_memo($net) {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$master isBlock]} {
      foreach iterm [inputs_of $inst] {
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$master isSequential] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        lappend ports {*}[clock_ports [$iterm getNet]]
      }
    }
  }
  set clock_memo($net) [lsort -unique $ports]
}

proc register_clocks {inst} {
  foreach iterm [inputs_of $inst] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return [clock_ports [$iterm getNet]]
    }
  }
  return {}
}

# A clock gate is a sequential cell that drives clock pins.
proc is_clock_gate {inst} {
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [buffered_loads [$output getNet]] {
    if {![string match port:* $load] && [[$load getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  $bterm getNet
}

# ============================================================================
# Registers and scan enable
# ============================================================================

# Spare flops stay tied off and off the chains for a later metal-only change.
set scan_flops {}
set clock_gates {}
set unscanned {}
set test_registers 0
set test_scan_flops 0
set spare_flops 0
set listed_unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[is_spare $inst]} {
    incr spare_flops
    continue
  }
  if {[is_clock_gate $inst]} {
    lappend clock_gates $inst
    continue
  }
  set clocks [register_clocks $inst]
  set scan [expr {[$master findMTerm $scan_data_pin] ne "NULL"}]
  if {$scan} {
    lappend scan_flops $inst
  }
  if {$plan_test_clock in $clocks} {
    incr test_registers
    incr test_scan_flops $scan
  } elseif {!$scan && [llength [lmap pattern $plan_unscanned {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} {
    incr listed_unscanned
  } elseif {!$scan && [$master getName] ne $lockup_master} {
    lappend unscanned "[$inst getName] ([$master getName]) on [expr {[llength $clocks] ? $clocks : {no clock}}]"
  }
}
show_some $unscanned
judge [expr {[llength $unscanned] == 0}] "scan flops" \
  "[llength $scan_flops] scan flops, [llength $unscanned] registers neither scanned nor on $plan_test_clock, $spare_flops spare flops and $listed_unscanned listed reset synchronizer flops excepted"
judge [expr {$test_registers > 0 && $test_scan_flops == 0}] "$plan_test_clock registers" \
  "$test_registers registers on $plan_test_clock, $test_scan_flops of them scan flops"

# Scan enable through buffers alone
set enable_net [port_net $scan_enable_port]
set mode_net [port_net $scan_mode_port]
if {$enable_net eq "NULL" || $mode_net eq "NULL"} {
  judge 0 "scan ports" "no net on $scan_enable_port or $scan_mode_port"
  verdict
}
set enable_pins {}
foreach inst [concat $scan_flops $clock_gates] {
  lappend enable_pins [$inst findITerm $scan_enable_pin]
}
foreach inst $partitions {
  lappend enable_pins [$inst findITerm $scan_enable_port]
}
set enable_faults {}
foreach iterm $enable_pins {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [buffered_source [$iterm getNet]] ne $enable_net} {
    lappend enable_faults [expr {$iterm eq "NULL" ? "missing pin" : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  }
}
show_some $enable_faults
judge [expr {[llength $enable_faults] == 0}] "scan enable" \
  "[llength $enable_pins] pins ([llength $scan_flops] scan flops, [llength $clock_gates] clock gates, [llength $partitions] partitions), [llength $enable_faults] not fed from $scan_enable_port by buffers"

set mode_nets [buffered_nets $mode_net]

# Gate behind a scan input port, the one cell past its buffers, which must
# also take scan_mode
proc input_gate {bit} {
  global scan_in_ports mode_nets
  set net [port_net "${scan_in_ports}\[$bit\]"]
  if {$net eq "NULL"} {
    return NULL
  }
  set gates [lsort -unique [lmap load [buffered_loads $net] {
    expr {[string match port:* $load] ? "port" : [$load getInst]}
  }]]
  if {[llength $gates] != 1 || [lindex $gates 0] eq "port"} {
    return NULL
  }
  set gate [lindex $gates 0]
  set output [output_of $gate]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [inputs_of $gate] {
    if {[$iterm getNet] in $mode_nets} {
      return $gate
    }
  }
  return NULL
}

# Gate in front of a scan output port, with its data input
proc output_gate {bit} {
  global scan_out_ports mode_nets
  set net [port_net "${scan_out_ports}\[$bit\]"]
  if {$net eq "NULL" || [set net [buffered_source $net]] eq "NULL" || [set driver [driver_of $net]] eq "NULL"} {
    return {NULL NULL}
  }
  set gate [$driver getInst]
  set data {}
  set gated 0
  foreach iterm [inputs_of $gate] {
    if {[$iterm getNet] in $mode_nets} {
      set gated 1
    } else {
      lappend data $iterm
    }
  }
  if {!$gated || [llength $data] != 1 || [[lindex $data 0] getNet] eq "NULL"} {
    return {NULL NULL}
  }
  list $gate [lindex $data 0]
}

# ============================================================================
# Top chains
# ============================================================================

# Next elements behind a net, as {pin inverted}: a scan data pin, a lockup
# latch or the output gate, through the buffers and inverters that repair
# or the stitch may have added.
proc chain_next {net out_gate} {
  global scan_data_pin lockup_master
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {($pin eq $scan_data_pin && [$master isSequential]) || $inst eq $out_gate
          || ([$master getName] eq $lockup_master && $pin eq "D")} {
        lappend found [list $iterm $inverted]
      } elseif {[is_repeater $inst] && [[output_of $inst] getNet] ne "NULL"} {
        lappend queue [list [[output_of $inst] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
      }
    }
  }
  return $found
}

set on_chain [dict create]
set lengths {}
set lockups 0
for {set j 0} {$j < $scan_chain_count} {incr j} {
  set bit [expr {$scan_chain_first + $j}]
  set in_gate [input_gate $bit]
  lassign [output_gate $bit] out_gate tail
  if {$in_gate eq "NULL" || $out_gate eq "NULL"} {
    judge 0 "chain $bit" "no $scan_mode_port gate behind ${scan_in_ports}\[$bit\] or in front of ${scan_out_ports}\[$bit\]"
    lappend lengths 0
    continue
  }
  set net [[output_of $in_gate] getNet]
  set count 0
  set inversions 0
  set last ""
  set fault ""
  while {$fault eq ""} {
    set next [chain_next $net $out_gate]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors after [expr {$last eq {} ? {the input gate} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] iterm inverted
    incr inversions $inverted
    set inst [$iterm getInst]
    if {$inst eq $out_gate} {
      if {$iterm ne $tail} {
        set fault "reaches the output gate on its $scan_mode_port input"
      }
      break
    }
    if {[[$inst getMaster] getName] eq $lockup_master} {
      incr lockups
      set net [[output_of $inst] getNet]
      if {$net eq "NULL"} {
        set fault "[$inst getName] drives nothing"
      }
      continue
    }
    set clocks [register_clocks $inst]
    if {[dict exists $on_chain $inst]} {
      set fault "[$inst getName] met twice"
    } elseif {$plan_test_clock in $clocks} {
      set fault "[$inst getName] is a $plan_test_clock register"
    } elseif {$plan_scan_clock ni $clocks} {
      set fault "[$inst getName] is clocked from [expr {[llength $clocks] ? $clocks : {nothing}}]"
    }
    dict set on_chain $inst $bit
    incr count
    set last $inst
    set net [[$inst findITerm $scan_out_pin] getNet]
    if {$net eq "NULL"} {
      set fault "[$inst getName] has nothing on $scan_out_pin"
    }
  }

  # Every flop shifts through its inverting output.
  set uninverted [expr {($count + $inversions) % 2 == 0}]
  set barred 0
  if {$last ne ""} {
    foreach pattern $scan_no_chain_end {
      if {[string match $pattern [$last getName]]} {
        set barred 1
      }
    }
  }
  if {$fault eq "" && $barred} {
    set fault "ends on the synchronizer stage [$last getName]"
  }
  if {$fault eq "" && !$uninverted} {
    set fault "$count flops and [counted $inversions inverter] invert the chain"
  }
  judge [expr {$fault eq "" && $count > 0}] "chain $bit" \
    [expr {$fault ne "" ? $fault : "$count $plan_scan_clock flops and [counted $inversions inverter] from ${scan_in_ports}\[$bit\] to ${scan_out_ports}\[$bit\], ends on [$last getName]"}]
  lappend lengths $count
}

set ports_in 0
set ports_out 0
foreach bterm [$block getBTerms] {
  if {[string match "${scan_in_ports}\\\[*\\\]" [$bterm getName]]} {
    incr ports_in
  } elseif {[string match "${scan_out_ports}\\\[*\\\]" [$bterm getName]]} {
    incr ports_out
  }
}
set partition_chains 0
foreach mterm [$partition getMTerms] {
  if {[string match "${scan_in_ports}\\\[*\\\]" [$mterm getName]]} {
    incr partition_chains
  }
}
set chain_ports [expr {$partition_count * $plan_partition_chains + $plan_chains}]
judge [expr {$scan_chain_count == $plan_chains && $scan_chain_first == $plan_chain_first
  && $partition_chains == $plan_partition_chains && $ports_in == $chain_ports && $ports_out == $chain_ports}] "chain count" \
  "$scan_chain_count top chains from bit $scan_chain_first, $partition_chains in each partition, $ports_in $scan_in_ports and $ports_out $scan_out_ports ports"
set off_chain [lmap inst $scan_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
set spares_on_chain [lmap inst [dict keys $on_chain] {expr {[is_spare $inst] ? [$inst getName] : [continue]}}]
show_some [concat $off_chain $spares_on_chain]
judge [expr {[llength $off_chain] == 0 && [llength $spares_on_chain] == 0}] "chain cover" \
  "[expr {[llength $scan_flops] - [llength $off_chain]}] of [llength $scan_flops] scan flops on the top chains, [llength $spares_on_chain] spare flops on them"
# The stitch cuts the chains to within one flop of each other. An ECO that
# adds flops to the stitched chains is held to the specification's target
# instead, 1.5 times the mean length.
if {[info exists ::env(CHAIN_BALANCE)] && $::env(CHAIN_BALANCE) eq "mean"} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  judge [expr {[tcl::mathfunc::min {*}$lengths] > 0 && [tcl::mathfunc::max {*}$lengths] <= 1.5 * $mean}] \
    "chain balance" [format "longest %d against 1.5 times the mean of %.1f, lengths %s" \
    [tcl::mathfunc::max {*}$lengths] $mean $lengths]
} else {
  judge [expr {[tcl::mathfunc::min {*}$lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chain balance" "lengths $lengths"
}
judge [expr {[llength $scan_clocks] > 1 || $lockups == 0}] "lockup latches" "$lockups on [llength $scan_clocks] scan clocks"

# ============================================================================
# Partition chains
# ============================================================================

# Chain j of partition s enters on bit 4s + j through the top's gate, and
# leaves on the same bit through another gate, with buffers alone between.
foreach inst $partitions {
  set index [lsearch $partitions $inst]
  set faults {}
  for {set j 0} {$j < $plan_partition_chains} {incr j} {
    set bit [expr {$index * $plan_partition_chains + $j}]
    set chain_in [$inst findITerm "${scan_in_ports}\[$j\]"]
    set chain_out [$inst findITerm "${scan_out_ports}\[$j\]"]
    set in_gate [input_gate $bit]
    lassign [output_gate $bit] out_gate tail
    if {$chain_in eq "NULL" || $chain_out eq "NULL"} {
      lappend faults "no pins of chain $j"
      continue
    }
    if {$in_gate eq "NULL"} {
      lappend faults "no gate behind ${scan_in_ports}\[$bit\]"
    } else {
      set loads [buffered_loads [[output_of $in_gate] getNet]]
      if {$loads ne [list $chain_in]} {
        lappend faults "${scan_in_ports}\[$bit\] reaches [llength $loads] loads, not ${scan_in_ports}\[$j\] alone"
      }
    }
    if {$out_gate eq "NULL"} {
      lappend faults "no gate in front of ${scan_out_ports}\[$bit\]"
    } else {
      set source [buffered_source [$tail getNet]]
      if {$source eq "NULL" || [driver_of $source] ne $chain_out} {
        lappend faults "${scan_out_ports}\[$bit\] does not come from ${scan_out_ports}\[$j\]"
      }
    }
  }
  show_some $faults
  judge [expr {[llength $faults] == 0}] "chains [$inst getName]" \
    [expr {[llength $faults] ? [counted [llength $faults] fault] : \
      "bits [expr {$index * $plan_partition_chains}] to [expr {($index + 1) * $plan_partition_chains - 1}] through the gates to the partition and back"}]
}

# ============================================================================
# Spare cells
# ============================================================================

set spares [spare_survey $block]
set planned_groups [expr {[info exists spare_groups] ? $spare_groups : "none"}]
show_some [concat [dict get $spares strays] [dict get $spares incomplete]]
judge [expr {[dict get $spares groups] > 0 && [dict get $spares groups] == $planned_groups
  && [llength [dict get $spares strays]] == 0 && [llength [dict get $spares incomplete]] == 0}] "spare groups" \
  "[dict get $spares groups] groups of [llength $spare_kinds] kinds, plan $planned_groups, [dict get $spares cells] spare cells, [llength [dict get $spares incomplete]] groups incomplete, [llength [dict get $spares strays]] outside a group"
show_some [dict get $spares loose]
judge [expr {[llength [dict get $spares loose]] == 0}] "spare placement" \
  "[llength [dict get $spares loose]] spare cells not fixed"
show_some [dict get $spares open]
judge [expr {[llength [dict get $spares open]] == 0}] "spare inputs" \
  "[llength [dict get $spares open]] spare inputs not tied to a tie cell of their group"
judge [expr {[dict get $spares groups] > 0 && [dict get $spares farthest] <= $spare_reach}] "spare distance" \
  [expr {[dict get $spares groups] == 0 ? "no spare group for [dict get $spares registers] registers" : \
    [format "%.1f um from %s to the centre of %s, limit %.0f um, %d registers" [dict get $spares farthest] \
      [dict get $spares farthest_register] [dict get $spares farthest_group] $spare_reach [dict get $spares registers]]}]

# ============================================================================
# Verdict
# ============================================================================

verdict
