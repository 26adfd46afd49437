# ============================================================================
# function.tcl : event counters added to the routed 1.0 top
# ============================================================================

source flow/setup.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cones of the new and changed registers, from the synthesized netlists
source $build_dir/eco_patch.tcl

proc plain_name {name} {
  return [regsub -all {[\[\].$]} [string map {\\ {}} $name] _]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [plain_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell [plain_name $name] for $name"
  }
  return $inst
}

proc is_fill {inst} {
  foreach pattern $::fill_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------
# Every 1.0 cell but fill is locked in place, and after the edit kept from
# repair. Fill may give way to new cells, and fill comes back at the end.
set frozen {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  lappend frozen [$inst getName]
}
puts "eco: [llength $frozen] cells of 1.0 locked"

# Steps that only the layout tool has stand in its hooks, and each one that
# the ECO needs must be there.
proc required_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || ![file exists [file join $::env(FLOW_HOOKS) $name.tcl]]} {
    error "eco: no hook $name"
  }
  flow_hook $name
}

# Clock arrivals of the 1.0 flops, on the extracted 1.0 layout
required_hook eco1_extract

# The router's edit session opens ahead of the edits.
required_hook eco1_open

# ----------------------------------------------------------------------------
# Boundary nets
# ----------------------------------------------------------------------------
# A port's buffer stays the only cell on its net, so new logic joins the
# inner side of an input's buffer and the driving side of an output's.
proc port_side_net {net} {
  set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] == 1 && [string match BUF* [[[[lindex $inputs 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $inputs 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  error "eco: [$net getName] has no port buffer"
}

# A new register's output net is made with the register.
set new_register_names [dict create]
foreach entry $eco_registers_new {
  dict set new_register_names [lindex $entry 0] 1
}

set net_map [dict create]
foreach entry $eco_boundary {
  lassign $entry name kind where pin
  switch $kind {
    register {
      if {[dict exists $new_register_names $where]} {
        continue
      }
      set iterm [[find_cell $where] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco1_[plain_name $where]_$pin]
        $iterm connect $net
      }
      dict set net_map $name $net
    }
    port {
      set bterm [$block findBTerm $where]
      if {$bterm eq "NULL"} {
        error "eco: no port $where"
      }
      dict set net_map $name [port_side_net [$bterm getNet]]
    }
    clock {
    }
    default {
      error "eco: boundary kind $kind"
    }
  }
}

proc patch_net {name} {
  global net_map block
  if {![dict exists $net_map $name]} {
    dict set net_map $name [odb::dbNet_create $block eco1_[plain_name $name]]
  }
  return [dict get $net_map $name]
}

# ----------------------------------------------------------------------------
# Cone cells and new registers
# ----------------------------------------------------------------------------
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco1_[plain_name $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend new_cells $inst
}

# New flops are built as their scan twins.
set new_flops {}
foreach entry $eco_registers_new {
  lassign $entry name master_name pins
  set scan_name ""
  foreach {pattern replacement} $scan_flop_map {
    if {[regsub $pattern $master_name $replacement scan_name]} {
      break
    }
    set scan_name ""
  }
  if {$scan_name eq ""} {
    error "eco: $name ($master_name) has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] [plain_name $name]]
  foreach {pin net} $pins {
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [patch_net $net]
    }
  }
  lappend new_cells $inst
  lappend new_flops $inst
}

# Changed registers take their new data input.
set old_data_nets {}
foreach entry $eco_targets {
  lassign $entry name pin net
  set inst [$block findInst [plain_name $name]]
  if {$inst eq "NULL" || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set iterm [$inst findITerm $pin]
  lappend old_data_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net]
}
puts "eco: [llength $new_cells] cells added, [llength $old_data_nets] register inputs moved"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Cells left without a load are removed, back to the registers, and with them
# their nets.
set removed {}
set work [lmap net $old_data_nets {$net getName}]
while {[llength $work]} {
  set next {}
  foreach name [lsort -unique $work] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] == 0} {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && $input ne $net && [$iterm isInputSignal]} {
        lappend next [$input getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set work $next
}
puts "eco: [llength $removed] cells of the old cones removed"
set record [open $build_dir/eco_removed.txt w]
puts $record [join $removed \n]
close $record

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the drivers of its inputs and the
# loads of its output, new cells taking the places of the round before.
# Cells on the query and result ports start at the port's pin.
proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set eco_port_cells {qry_valid res_ready}
set port_nets [dict create]
foreach port $eco_port_cells {
  set bterm [$block findBTerm $port]
  dict set port_nets [[port_side_net [$bterm getNet]] getName] [port_center $bterm]
}
set position [dict create]
set pinned [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $port_nets [$net getName]]} {
      dict set pinned $inst [dict get $port_nets [$net getName]]
    }
  }
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $pinned $inst]} {
      dict set position $inst [dict get $pinned $inst]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others {}
      if {[$iterm isInputSignal]} {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
          lappend others [$driver getInst]
        }
        foreach bterm [$net getBTerms] {
          lassign [port_center $bterm] x y
          lappend xs $x
          lappend ys $y
        }
      } else {
        foreach load [lrange [$net getITerms] 0 8] {
          if {[$load getInst] ne $inst} {
            lappend others [$load getInst]
          }
        }
      }
      foreach other $others {
        if {[dict exists $position $other]} {
          lassign [dict get $position $other] x y
        } elseif {[lsearch -exact $new_cells $other] >= 0} {
          continue
        } else {
          lassign [inst_center $other] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                   [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
# Spread
# The new cells would crowd into the few microns round their connections
# and leave no room to route there. Each takes a bin of 10 um near its place
# instead, and a bin takes new cells up to a share of its free area, the area
# of its fill.
set bin [expr {10 * $dbu}]
set bin_share 0.25
set room [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lassign [inst_center $inst] x y
    set master [$inst getMaster]
    dict incr room "[expr {$x / $bin}] [expr {$y / $bin}]" \
      [expr {round($bin_share * [$master getWidth] * [$master getHeight] / double($dbu))}]
  }
}

proc take_bin {x y area} {
  global room bin
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  for {set ring 0} {$ring < 40} {incr ring} {
    set best ""
    set best_distance 1e18
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $room $key] || [dict get $room $key] < $area} {
          continue
        }
        set distance [expr {abs($dx) + abs($dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $key
        }
      }
    }
    if {$best ne ""} {
      dict incr room $best [expr {-$area}]
      lassign $best bin_column bin_row
      return [list [expr {$bin_column * $bin + $bin / 2}] [expr {$bin_row * $bin + $bin / 2}]]
    }
  }
  error "eco: no free bin within 40 bins"
}

foreach inst $new_cells {
  if {![dict exists $position $inst]} {
    error "eco: no place for [$inst getName]"
  }
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  set area [expr {round([$master getWidth] * [$master getHeight] / double($dbu))}]
  if {![dict exists $pinned $inst]} {
    lassign [take_bin $x $y $area] x y
    dict set position $inst [list $x $y]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock of the new flops
# ----------------------------------------------------------------------------
# Each new flop joins the leaf net of the nearest flop that the free-running
# clk reaches through buffers alone. Leaf nets that clock registers behind
# the query and result ports take no new flop, since those registers hold
# the top's narrowest hold margins.
set clock_port [$block findBTerm clk]
set clock_root [$clock_port getNet]
set free_leaf [dict create]

proc leaf_is_free {net} {
  global free_leaf clock_root
  if {[dict exists $free_leaf $net]} {
    return [dict get $free_leaf $net]
  }
  set current $net
  set free 0
  while {1} {
    if {$current eq $clock_root} {
      set free 1
      break
    }
    set driver [net_driver $current]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
      break
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set current $input
  }
  dict set free_leaf $net $free
  return $free
}

set barred_leaves [dict create]
foreach port $eco_port_cells {
  set work [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          dict set barred_leaves [$clock_pin getNet] 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
  }
}
puts "eco: [dict size $barred_leaves] clock leaf nets barred behind the query and result ports"

# Leaves that the free clk reaches, each with the slow corner's arrival at
# one of its flops
set candidates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_flops $inst] >= 0 || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $barred_leaves $net] || ![leaf_is_free $net]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lappend candidates [list {*}[inst_center $inst] $net $arrival]
}

proc nearest {x y entries} {
  set best ""
  set best_distance 1e18
  foreach entry $entries {
    lassign $entry ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $entry
    }
  }
  return $best
}

proc by_distance {x y entries} {
  set ranked [lmap entry $entries {
    lassign $entry ex ey
    list [expr {abs($ex - $x) + abs($ey - $y)}] $entry
  }]
  return [lmap pair [lsort -real -index 0 $ranked] {lindex $pair 1}]
}

# The register file's new flops are cut by place into groups of a leaf's
# size and span, so that each leaf wire stays short for the clock slew. Each group gets a leaf buffer of its own, a copy of the nearest
# leaf buffer whose flops arrive within a few picoseconds of the changed
# read data registers, beside it on the same input net. No two copies share
# an input net, so that each 1.0 branch gains one buffer input and a stub,
# and its leaves keep their arrivals. The counters, which feed one another
# and the read data registers, share those registers' timing. The event flops by
# the ports join the nearest leaf whose arrival lies near that of their
# eight nearest flops, one flop a leaf.
set group_limit 24
set group_span [expr {40 * $dbu}]
set arrival_window 10.0
set leaf_copy_master BUFx16f_ASAP7_75t_R
set copy_reach 0.35
set read_arrivals {}
foreach name $eco_registers_changed {
  if {[string match u_regfile.* $name]} {
    lappend read_arrivals [get_property [get_pins [plain_name $name]/CLK] arrival_max_rise]
  }
}
set read_arrivals [lsort -real $read_arrivals]
set read_arrival [lindex $read_arrivals [expr {[llength $read_arrivals] / 2}]]
puts [format "eco: read data registers arrive from %.1f to %.1f ps, median %.1f ps" \
  [lindex $read_arrivals 0] [lindex $read_arrivals end] $read_arrival]

proc split_group {flops limit} {
  global position group_span
  set xs [lmap flop $flops {lindex [dict get $position $flop] 0}]
  set ys [lmap flop $flops {lindex [dict get $position $flop] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $flops] <= $limit && $width + $height <= $group_span || [llength $flops] < 2} {
    return [list $flops]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ranked [lsort -command [list apply {{axis a b} {
    global position
    expr {[lindex [dict get $position $a] $axis] - [lindex [dict get $position $b] $axis]}
  }} $axis] $flops]
  set half [expr {[llength $ranked] / 2}]
  return [concat [split_group [lrange $ranked 0 [expr {$half - 1}]] $limit] \
                 [split_group [lrange $ranked $half end] $limit]]
}

set register_file_flops [lmap flop $new_flops {expr {[string match u_regfile_* [$flop getName]] ? $flop : [continue]}}]
set event_flops [lmap flop $new_flops {expr {[string match u_regfile_* [$flop getName]] ? [continue] : $flop}}]

# Groups as {template leaf net, flops}
set clock_groups {}
set used_templates [dict create]
set used_parents [dict create]
set group_index 0
foreach group [split_group $register_file_flops $group_limit] {
  set xs [lmap flop $group {lindex [dict get $position $flop] 0}]
  set ys [lmap flop $group {lindex [dict get $position $flop] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set template ""
  foreach entry [by_distance $x $y $candidates] {
    lassign $entry -> -> net arrival
    if {abs($arrival - $read_arrival) > $arrival_window || [dict exists $used_templates $net]} {
      continue
    }
    set parent ""
    foreach iterm [[[net_driver $net] getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [[$iterm getNet] getName]
      }
    }
    if {![dict exists $used_parents $parent]} {
      set template $net
      dict set used_parents $parent 1
      break
    }
  }
  if {$template eq ""} {
    error "eco: no leaf buffer to copy for a group at $x $y"
  }
  dict set used_templates $template 1
  set driver [[net_driver $template] getInst]

  # The copy drives its group from beside the template, over a longer leaf
  # wire than the template's, so it is taken at least as strong as the
  # leaf copy master to keep the clock slew of its flops in bounds.
  set master [$driver getMaster]
  set strong [$db findMaster $leaf_copy_master]
  if {[$master getWidth] < [$strong getWidth]} {
    set master $strong
  }
  set buffer [odb::dbInst_create $block $master eco1_clkbuf_leaf_$group_index]
  set leaf [odb::dbNet_create $block eco1_clknet_leaf_$group_index]
  $leaf setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $leaf
    }
  }
  lassign [$driver getLocation] template_x template_y
  $buffer setLocation [expr {round($template_x + ($x - $template_x) * $copy_reach)}] \
    [expr {round($template_y + ($y - $template_y) * $copy_reach)}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf
  }
  lappend clock_groups [list $template $group]
  puts "eco: leaf buffer [$buffer getName], a copy of [$driver getName], takes [llength $group] new flops"
  incr group_index
}

foreach flop $event_flops {
  lassign [dict get $position $flop] x y
  set ranked [by_distance $x $y $candidates]
  set near [lsort -real [lmap entry [lrange $ranked 0 7] {lindex $entry 3}]]
  set median [lindex $near 4]
  set leaf ""
  foreach entry $ranked {
    lassign $entry -> -> net arrival
    if {abs($arrival - $median) <= $arrival_window && ![dict exists $used_templates $net]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "eco: no clock leaf for [$flop getName]"
  }
  dict set used_templates $leaf 1
  [$flop findITerm CLK] connect $leaf
  lappend clock_groups [list $leaf [list $flop]]
  puts "eco: clock leaf [$leaf getName] takes [$flop getName]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each clock group is stitched in as one stretch of a chain, behind the
# nearest chain flop of its template leaf, and takes that flop's scan
# enable net. Each chain then keeps the stitch's end rule: an odd length
# ends on an inverter, so no chain inverts.
source flow/eco/scan_insert.tcl

# ----------------------------------------------------------------------------
# Place and route the edit
# ----------------------------------------------------------------------------
set kept 0
foreach name $frozen {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "eco: $kept cells of 1.0 kept from repair"

# Nets that join 1.0 cells alone are kept too, so that repair buffers only
# the new logic and the 1.0 nets that carry new loads.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set kept_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "eco: $kept_nets nets of 1.0 kept from repair"

# The copied cones come unsized from synthesis: they are placed and routed
# globally, then sized and buffered for setup with the 1.0 cells held, and
# then routed in detail. Hold waits for the extracted layout, since the
# estimates of the 1.0 wires show hold misses that its extraction does not.
required_hook eco1_place
puts "eco: edit placed, $eco_result"
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
required_hook eco1_route
puts "eco: edit routed, $eco_result"

# Hold on the extracted edit
# Only the ends that miss the margin are mended. Padding every end that
# meets it narrowly would put hundreds of buffers on 1.0 paths that the edit
# left as they were.
required_hook eco1_hold
required_hook eco1_route
puts "eco: hold mended, $eco_result"
global_route -end_incremental

# The router's edit session stops after a few rounds. Markers that it
# leaves are routed out by a pass over the whole layout.
if {[dict get $eco_result violations] > 0} {
  detailed_route -output_drc $build_dir/5_route_drc.rpt
}
check_placement
required_hook eco1_check

write_checkpoint 5_route
report_stage 5_route
