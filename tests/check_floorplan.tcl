# ============================================================================
# check_floorplan.tcl : placed partition against its floorplan and scan plan
# ============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set layout    $build_dir/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
}

source flow/platform.tcl
source flow/$design/settings.tcl
source tests/signoff/spare_cells.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A case file damages the layout on purpose, to show that the checks fail.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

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

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ============================================================================
# Plan figures
# ============================================================================

set plan_utilization 62.0
set plan_tolerance   3.0
set plan_aspect      [expr {2.0 / 3.0}]
set plan_banks       8
set plan_pin_layer   M5
set plan_supply      M6
set plan_top_layer   M6
set plan_chains      4
set plan_skew        60

# ============================================================================
# Outline and utilization
# ============================================================================

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
judge [expr {abs($die_w / $die_h - $plan_aspect) < 0.03}] outline \
  [format "%.2f x %.2f um, width to height %.3f" $die_w $die_h [expr {$die_w / $die_h}]]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {$unplaced == 0}] placed "$unplaced instances unplaced"
judge [expr {abs($utilization - $plan_utilization) <= $plan_tolerance}] utilization \
  [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), plan %.0f%%" \
    $utilization $cell_area $macro_area $core_area $plan_utilization]

# ============================================================================
# Banks
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
judge [expr {[llength $banks] == $plan_banks}] banks "[llength $banks] instances of $bank_master"

set die_middle [expr {$die_w / 2}]
set read_low [expr {$die_h / 2 - 40.0}]
set read_high [expr {$die_h / 2 + 40.0}]
foreach inst $banks {
  set box [$inst getBBox]
  set x_low [um [$box xMin]]
  set x_high [um [$box xMax]]
  set west [expr {($x_low + $x_high) / 2 < $die_middle}]

  # Pin edge against the centre
  set pin_x {}
  set read_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pin_x [um $x]
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      lappend read_y [um $y]
    }
  }
  set pin_low [tcl::mathfunc::min {*}$pin_x]
  set pin_high [tcl::mathfunc::max {*}$pin_x]
  if {$west} {
    set facing [expr {$pin_low > $x_high - 0.5}]
    set flush [expr {$x_low < 0.01 || abs($x_low - [um [[$inst getMaster] getWidth]] - $bank_channel) < 0.01}]
  } else {
    set facing [expr {$pin_high < $x_low + 0.5}]
    set flush [expr {abs($x_high - $die_w) < 0.01 || abs($die_w - $x_high - [um [[$inst getMaster] getWidth]] - $bank_channel) < 0.01}]
  }
  judge $facing "orientation [$inst getName]" "[$inst getOrient], pins on the [expr {$west ? {east} : {west}}] edge wanted"
  judge $flush "column [$inst getName]" [format "x %.3f to %.3f um" $x_low $x_high]
  set y_low [tcl::mathfunc::min {*}$read_y]
  set y_high [tcl::mathfunc::max {*}$read_y]
  judge [expr {$y_low >= $read_low && $y_high <= $read_high}] "read pins [$inst getName]" \
    [format "y %.1f to %.1f um, middle 80 um is %.1f to %.1f" $y_low $y_high $read_low $read_high]
}

# ============================================================================
# Keep-outs
# ============================================================================

set keepouts {}
foreach inst $banks {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}
set channels 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([um [$box getDX]] - $bank_channel) < 0.01} {
    incr channels
  }
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
judge [expr {$channels == 2}] "pin channels" "$channels blockages of $bank_channel um width"

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the keep-out $keepout"
      }
      break
    }
  }
}
judge [expr {$intruders == 0}] keep-outs "$intruders cells inside bank halos or pin channels"

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set top [um [$box yMax]]
      if {$kind in {POWER GROUND}} {
        if {$layer ne $plan_supply} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      if {$layer ne $plan_pin_layer || abs($top - $die_h) > 0.01} {
        lappend misplaced "$name on $layer at y $top"
      } elseif {[string match sq_* $name] && $x >= $die_middle} {
        lappend misplaced "$name at x $x, east half"
      } elseif {[string match sr_* $name] && $x <= $die_middle} {
        lappend misplaced "$name at x $x, west half"
      } elseif {$name eq "clk" && abs($x - $die_middle) > $pin_pitch} {
        lappend misplaced "clk at x $x"
      }
    }
  }
}
foreach line [lrange $misplaced 0 4] {
  puts "  $line"
}
judge [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] pins off the plan (signals on $plan_pin_layer at the north edge, supplies on $plan_supply)"

# ============================================================================
# Layers and settings
# ============================================================================

proc top_layer {range} {
  lindex [split $range -] end
}
set tech [ord::get_db_tech]
set limit [[$tech findLayer $plan_top_layer] getRoutingLevel]
judge [expr {[[$tech findLayer [top_layer $signal_layers]] getRoutingLevel] <= $limit}] "signal layers" $signal_layers
judge [expr {[[$tech findLayer [top_layer $clock_layers]] getRoutingLevel] <= $limit}] "clock layers" $clock_layers
judge [expr {$supply_pin_layer eq $plan_supply}] "supply pin layer" $supply_pin_layer
judge [expr {$cts_max_skew <= $plan_skew}] "skew aim" "$cts_max_skew ps, limit $plan_skew ps"

# Signal wires by layer, read from the NETS section of the layout
set high_wires 0
set in_nets 0
set file [open $layout]
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\w+)} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
      incr high_wires
    }
  }
}
close $file
judge [expr {$high_wires == 0}] "routing layers" "$high_wires signal wire pieces above $plan_top_layer"

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1}
}

# Next chain element behind a net: a scan data pin, a lockup latch or the
# output gate, through buffers and inverters that repair may have added.
proc chain_next {net out_gate} {
  global scan_data_pin lockup_master
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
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
      set master [[$inst getMaster] getName]
      if {$pin eq $scan_data_pin || $inst eq $out_gate || ($master eq $lockup_master && $pin eq "D")} {
        lappend found $iterm
      } elseif {[single_input $inst] && ![[$inst getMaster] isSequential]} {
        lappend nets [[driver_of_inst $inst] getNet]
      }
    }
  }
  return $found
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set mode_net [[$block findBTerm $scan_mode_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Every register but the clock gates and the spare flops is a scan flop.
# Spare flops stay tied off and off the chains for a later metal-only change.
set scan_flops {}
set unscanned {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[is_spare $inst]} {
    incr spare_flops
  } elseif {[$master findMTerm $scan_data_pin] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master getName] ne $lockup_master && ![drives_clock $inst]} {
    lappend unscanned $inst
  }
}
foreach inst [lrange $unscanned 0 4] {
  puts "  [$inst getName] ([[$inst getMaster] getName]) has no $scan_data_pin pin"
}
judge [expr {[llength $unscanned] == 0}] "scan flops" \
  "[llength $scan_flops] scan flops, [llength $unscanned] registers without a scan input, $spare_flops spare flops excepted"

# Scan enable through buffers alone
set enable_faults 0
foreach inst $scan_flops {
  set net [[$inst findITerm $scan_enable_pin] getNet]
  set steps 0
  while {$net ne "NULL" && $net ne $enable_net && $steps < 64} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![single_input [$driver getInst]]} {
      set net NULL
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    incr steps
  }
  if {$net ne $enable_net} {
    incr enable_faults
  }
}
judge [expr {$enable_faults == 0}] "scan enable" "$enable_faults scan flops not fed from $scan_enable_port by buffers"

# Port buffers and repair may stand between a port and its gate.
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [single_input $inst] && ![[$inst getMaster] isSequential]} {
        lappend nets [[driver_of_inst $inst] getNet]
      }
    }
  }
  return $nets
}
set mode_nets [buffered_nets $mode_net]

set on_chain [dict create]
set lengths {}
set lockups 0
for {set j 0} {$j < $scan_chain_count} {incr j} {
  set bit [expr {$scan_chain_first + $j}]
  set in_nets [buffered_nets [[$block findBTerm "${scan_in_ports}\[$bit\]"] getNet]]
  set out_gate [[driver_of [[$block findBTerm "${scan_out_ports}\[$bit\]"] getNet]] getInst]
  while {[single_input $out_gate] && ![[$out_gate getMaster] isSequential]} {
    foreach iterm [$out_gate getITerms] {
      if {[$iterm isInputSignal]} {
        set out_gate [[driver_of [$iterm getNet]] getInst]
      }
    }
  }
  set head NULL
  foreach in_net $in_nets {
    foreach iterm [$in_net getITerms] {
      set gate [$iterm getInst]
      foreach other [$gate getITerms] {
        if {[$other isInputSignal] && [$other getNet] in $mode_nets && $gate ne $out_gate} {
          set head [[driver_of_inst $gate] getNet]
        }
      }
    }
  }
  if {$head eq "NULL"} {
    judge 0 "chain $bit" "no scan_mode gate behind ${scan_in_ports}\[$bit\]"
    lappend lengths 0
    continue
  }
  set count 0
  set last ""
  set net $head
  set fault ""
  while {1} {
    set next [chain_next $net $out_gate]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors after [expr {$last eq {} ? {the input gate} : [$last getName]}]"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {$inst eq $out_gate} {
      break
    }
    if {[[$inst getMaster] getName] eq $lockup_master} {
      incr lockups
    } else {
      if {[dict exists $on_chain $inst]} {
        set fault "[$inst getName] met twice"
        break
      }
      dict set on_chain $inst $j
      incr count
      set last $inst
    }
    set net [[$inst findITerm $scan_out_pin] getNet]
    if {$net eq "NULL"} {
      set net [[driver_of_inst $inst] getNet]
    }
  }
  set barred 0
  if {$last ne ""} {
    foreach pattern $scan_no_chain_end {
      if {[string match $pattern [$last getName]]} {
        set barred 1
      }
    }
  }
  judge [expr {$fault eq "" && !$barred}] "chain $bit" \
    [expr {$fault ne "" ? $fault : "$count flops, ends on [expr {$last eq {} ? {nothing} : [$last getName]}]"}]
  lappend lengths $count
}
judge [expr {$scan_chain_count == $plan_chains}] "chain count" "$scan_chain_count chains"
set off_chain [lmap inst $scan_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
set spares_on_chain [lmap inst [dict keys $on_chain] {expr {[is_spare $inst] ? [$inst getName] : [continue]}}]
foreach name [lrange [concat $off_chain $spares_on_chain] 0 4] {
  puts "  $name"
}
judge [expr {[llength $off_chain] == 0 && [llength $spares_on_chain] == 0}] "chain cover" \
  "[expr {[llength $scan_flops] - [llength $off_chain]}] of [llength $scan_flops] scan flops on chains, [llength $spares_on_chain] spare flops on chains"
judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain balance" "lengths $lengths"
judge [expr {[llength $scan_clocks] > 1 || $lockups == 0}] "lockup latches" "$lockups on [llength $scan_clocks] scan clocks"

# ============================================================================
# Spare cells
# ============================================================================

set spares [spare_survey $block]
set planned_groups [expr {[info exists spare_groups] ? $spare_groups : "none"}]
foreach line [lrange [concat [dict get $spares strays] [dict get $spares incomplete]] 0 4] {
  puts "  $line"
}
judge [expr {[dict get $spares groups] > 0 && [dict get $spares groups] == $planned_groups
  && [llength [dict get $spares strays]] == 0 && [llength [dict get $spares incomplete]] == 0}] "spare groups" \
  "[dict get $spares groups] groups of [llength $spare_kinds] kinds, plan $planned_groups, [dict get $spares cells] spare cells, [llength [dict get $spares incomplete]] groups incomplete, [llength [dict get $spares strays]] outside a group"
foreach line [lrange [dict get $spares loose] 0 4] {
  puts "  $line"
}
judge [expr {[llength [dict get $spares loose]] == 0}] "spare placement" \
  "[llength [dict get $spares loose]] spare cells not fixed"
foreach line [lrange [dict get $spares open] 0 4] {
  puts "  $line"
}
judge [expr {[llength [dict get $spares open]] == 0}] "spare inputs" \
  "[llength [dict get $spares open]] spare inputs not tied to a tie cell of their group"
judge [expr {[dict get $spares groups] > 0 && [dict get $spares farthest] <= $spare_reach}] "spare distance" \
  [expr {[dict get $spares groups] == 0 ? "no spare group for [dict get $spares registers] registers" : \
    [format "%.1f um from %s to the centre of %s, limit %.0f um, %d registers" [dict get $spares farthest] \
      [dict get $spares farthest_register] [dict get $spares farthest_group] $spare_reach [dict get $spares registers]]}]

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
