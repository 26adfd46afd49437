# ============================================================================
# stitch.tcl : stitch the scan chains by location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has no output"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The port's net and those behind its buffers, which synthesis may add
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set next [[net_driver_pin [$iterm getInst]] getNet]
        if {$next ne "NULL" && $next ni $nets} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

# Scan flops and their clocks
set enable_net [port_net $scan_enable_port]
set mode_net [port_net $scan_mode_port]
set mode_nets [buffered_nets $mode_net]
set flop_clock [dict create]
foreach clock $scan_clocks {
  foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set flop [$block findInst [get_full_name $inst]]
    set enable [$flop findITerm $scan_enable_pin]
    if {$enable ne "NULL" && [$enable getNet] eq $enable_net && ![dict exists $flop_clock $flop]} {
      dict set flop_clock $flop $clock
    }
  }
}
set flops [dict keys $flop_clock]
puts "scan: [llength $flops] scan flops on [llength $scan_clocks] clocks"

# Chain ends at the ports
# Each scan_out is the AND of its scan_in and scan_mode. The chain goes in
# between: its head is the input gate's output, and its tail takes the output
# gate's data input. Where synthesis merged the two gates, a new input gate is
# built.
set heads {}
set tails {}
for {set j 0} {$j < $scan_chain_count} {incr j} {
  set bit [expr {$scan_chain_first + $j}]
  set in_net [port_net "${scan_in_ports}\[$bit\]"]
  set out_net [port_net "${scan_out_ports}\[$bit\]"]
  set out_gate [[net_driver $out_net] getInst]
  set tail NULL
  foreach iterm [$out_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ni $mode_nets} {
      set tail $iterm
    }
  }
  if {$tail eq "NULL"} {
    error "scan: the gate of ${scan_out_ports}\[$bit\] has no data input"
  }
  set pass_net [$tail getNet]
  if {$pass_net eq $in_net} {
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_master] scan_in_gate_$bit]
    set head [odb::dbNet_create $block scan_head_$bit]
    set pins [lsort [lmap iterm [$gate getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
    }]]
    [$gate findITerm [lindex $pins 0]] connect $in_net
    [$gate findITerm [lindex $pins 1]] connect $mode_net
    [net_driver_pin $gate] connect $head
    $gate setLocation {*}[$out_gate getLocation]
    $gate setPlacementStatus PLACED
  } else {
    set head $pass_net
    set in_gate [[net_driver $pass_net] getInst]
    set inputs [lmap iterm [$in_gate getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    set gated 0
    foreach net $mode_nets {
      if {$net in $inputs} {
        set gated 1
      }
    }
    if {$in_net ni $inputs || !$gated} {
      error "scan: ${scan_out_ports}\[$bit\] is not gated from ${scan_in_ports}\[$bit\] and $scan_mode_port"
    }
  }
  lappend heads $head
  lappend tails $tail
}

# Order by location
# The flops are cut into one vertical slice per chain, west to east. Each
# chain runs down the west half of its slice and back up the east half, in
# rows of a few microns that alternate in direction, so that both of its
# ends lie near the ports on the north edge.
proc flop_x {flop} { lindex [$flop getLocation] 0 }
proc flop_y {flop} { lindex [$flop getLocation] 1 }

proc serpentine {flops band downward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([flop_y $flop] / $band)}] $flop
  }
  set order {}
  set eastward 1
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set band [expr {round(4.32 * $dbu)}]
set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
set total [llength $flops]
set chains {}
for {set j 0} {$j < $scan_chain_count} {incr j} {
  set first [expr {$j * $total / $scan_chain_count}]
  set last [expr {($j + 1) * $total / $scan_chain_count - 1}]
  set slice [lrange $flops $first $last]
  set order {}
  foreach clock $scan_clocks {
    set group [lmap flop $slice {
      expr {[dict get $flop_clock $flop] eq $clock ? $flop : [continue]}
    }]
    set half [expr {[llength $group] / 2}]
    lappend order {*}[serpentine [lrange $group 0 [expr {$half - 1}]] $band 1]
    lappend order {*}[serpentine [lrange $group $half end] $band 0]
  }

  # A chain may not end on a synchronizer's first stage.
  set end [expr {[llength $order] - 1}]
  for {set k $end} {$k >= 0} {incr k -1} {
    set name [[lindex $order $k] getName]
    set barred 0
    foreach pattern $scan_no_chain_end {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      break
    }
  }
  if {$k < 0} {
    error "scan: chain $j holds only synchronizer stages"
  }
  if {$k != $end} {
    set flop [lindex $order $k]
    set order [linsert [lreplace $order $k $k] end $flop]
  }
  lappend chains $order
}

# Stitch
# A lockup latch on the launching flop's clock goes wherever a chain changes
# clock.
set lockups 0
set record [open $build_dir/scan_chains.txt w]
for {set j 0} {$j < $scan_chain_count} {incr j} {
  set net [lindex $heads $j]
  set previous ""
  puts $record "chain [expr {$scan_chain_first + $j}] [llength [lindex $chains $j]]"
  foreach flop [lindex $chains $j] {
    if {$previous ne "" && [dict get $flop_clock $previous] ne [dict get $flop_clock $flop]} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_q_$lockups]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      puts $record "  [$latch getName]"
      incr lockups
    }
    [$flop findITerm $scan_data_pin] connect $net
    set net [output_net $flop $scan_out_pin]
    puts $record "  [$flop getName]"
    set previous $flop
  }

  # Every flop shifts through QN, so a chain of odd length ends on an
  # inverter, and each chain passes its input to its output uninverted.
  if {[llength [lindex $chains $j]] % 2 == 1} {
    set bit [expr {$scan_chain_first + $j}]
    set inverter [odb::dbInst_create $block [$db findMaster $scan_invert_master] scan_invert_$bit]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block scan_inverted_$bit]
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[[[lindex $tails $j] getInst] getLocation]
    $inverter setPlacementStatus PLACED
    puts $record "  [$inverter getName]"
  }

  set tail [lindex $tails $j]
  $tail disconnect
  $tail connect $net
}
close $record
global_connect
puts "scan: [llength $chains] chains of [lmap chain $chains {llength $chain}] flops, $lockups lockup latches"
