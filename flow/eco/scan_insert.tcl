# ============================================================================
# scan_insert.tcl : new flops stitched into the 1.0 scan chains
# ============================================================================

# 1.0 chains
set chains [dict create]
set chain_file [open $::env(ECO_START_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\d+)} $line -> bit]} {
    dict set chains $bit {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $bit [string trim $line]
  }
}
close $chain_file

proc chain_flops {names} {
  lmap name $names {
    expr {[string match scan_invert_* $name] || [string match scan_lockup_* $name] ? [continue] : $name}
  }
}

# Whether a net is the port's net or a buffered copy of it
proc from_port_net {net port_net} {
  for {set step 0} {$step < 50} {incr step} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# The output gate's data input, as the stitch found it. Port buffers that
# repair added may stand between the gate and the port, and the scan mode
# may reach the gate through buffers.
proc chain_tail_pin {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "$::scan_out_ports\[$bit\]"] getNet]
  set mode_net [[$block findBTerm $::scan_mode_port] getNet]
  for {set step 0} {$step < 50} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] == 2} {
      set data [lmap iterm $inputs {expr {[from_port_net [$iterm getNet] $mode_net] ? [continue] : $iterm}}]
      if {[llength $data] == 1} {
        return [lindex $data 0]
      }
      break
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: no $::scan_mode_port gate ahead of $::scan_out_ports\[$bit\]"
}

# Input pin of the entry that follows an entry of a chain. Hold buffers of
# the shift may stand between the two.
proc next_pin {bit names index} {
  if {$index + 1 >= [llength $names]} {
    return [chain_tail_pin $bit]
  }
  set name [lindex $names [expr {$index + 1}]]
  set next [[ord::get_db_block] findInst $name]
  foreach pin [list $::scan_data_pin A D] {
    set iterm [$next findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "scan: $name has no scan input"
}

# First pin of the path from an entry's output to the pin that follows it,
# through the hold buffers of the shift
proc first_pin {from_net follower} {
  set pin $follower
  for {set step 0} {[$pin getNet] ne $from_net} {incr step} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL" || $step > 500} {
      error "scan: no buffer path from [$from_net getName] to [[$follower getInst] getName]"
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "scan: [[$driver getInst] getName] on the shift path is no buffer"
    }
    set pin [lindex $inputs 0]
  }
  return $pin
}

# Places and clock leaves of the chains' flops
set chain_members {}
set leaf_members [dict create]
dict for {bit names} $chains {
  foreach name [chain_flops $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: chain $bit holds $name, which is not in the layout"
    }
    set entry [list {*}[inst_center $inst] $bit $name]
    lappend chain_members $entry
    dict lappend leaf_members [[$inst findITerm CLK] getNet] $entry
  }
}

# Insert
# A group runs as one stretch, from the chain flop nearest its first flop,
# in the order of a walk to the nearest flop not yet taken. The stretch goes
# ahead of the hold buffers that lead to the entry that followed that flop.
set same_leaf 0
foreach group $clock_groups {
  lassign $group template flops
  lassign [dict get $position [lindex $flops 0]] x y
  if {[dict exists $leaf_members $template]} {
    lassign [nearest $x $y [dict get $leaf_members $template]] -> -> bit name
    incr same_leaf
  } else {
    lassign [nearest $x $y $chain_members] -> -> bit name
  }
  set previous [$block findInst $name]
  lassign [inst_center $previous] x y
  set order {}
  set left $flops
  while {[llength $left]} {
    set next [lindex [nearest $x $y [lmap flop $left {list {*}[dict get $position $flop] $flop}]] 2]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    lassign [dict get $position $next] x y
  }

  set names [dict get $chains $bit]
  set index [lsearch -exact $names $name]
  set previous_net [[$previous findITerm $scan_out_pin] getNet]
  set follower [first_pin $previous_net [next_pin $bit $names $index]]
  set shift_net $previous_net
  foreach flop $order {
    [$flop findITerm $scan_data_pin] connect $shift_net
    [$flop findITerm $scan_enable_pin] connect [[$previous findITerm $scan_enable_pin] getNet]
    set output [$flop findITerm $scan_out_pin]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_$scan_out_pin]
    }
    set shift_net [$output getNet]
  }
  $follower disconnect
  $follower connect $shift_net
  dict set chains $bit [linsert $names [expr {$index + 1}] {*}[lmap flop $order {$flop getName}]]
}

# End rule
set inverters_added 0
set inverters_removed 0
dict for {bit names} $chains {
  set flops [chain_flops $names]
  set inverter [$block findInst scan_invert_$bit]
  set tail [chain_tail_pin $bit]
  if {[llength $flops] % 2 == 1 && $inverter eq "NULL"} {
    set last_net [$tail getNet]
    set inverter [odb::dbInst_create $block [$db findMaster $scan_invert_master] scan_invert_$bit]
    [$inverter findITerm A] connect $last_net
    set net [odb::dbNet_create $block scan_inverted_$bit]
    [$inverter findITerm Y] connect $net
    $tail disconnect
    $tail connect $net
    $inverter setLocation {*}[[$tail getInst] getLocation]
    $inverter setPlacementStatus PLACED
    lappend new_cells $inverter
    dict set chains $bit [list {*}$flops scan_invert_$bit]
    incr inverters_added
  } elseif {[llength $flops] % 2 == 0 && $inverter ne "NULL"} {
    # The inverter's loads, buffers on the way to the port among them, move
    # to its input net.
    set net [[$inverter findITerm Y] getNet]
    set last_net [[$inverter findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inverter} {
        $iterm disconnect
        $iterm connect $last_net
      }
    }
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $net
    dict set chains $bit $flops
    incr inverters_removed
  }
}
puts "scan: [llength $new_flops] flops stitched in [llength $clock_groups] stretches, $same_leaf behind a flop of their template leaf"
puts "scan: $inverters_added chain-end inverters added, $inverters_removed removed"

# Chains as the layout holds them
set record [open $build_dir/scan_chains.txt w]
dict for {bit names} $chains {
  puts $record "chain $bit [llength [chain_flops $names]]"
  foreach name $names {
    puts $record "  $name"
  }
}
close $record
