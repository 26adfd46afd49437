# ============================================================================
# swap.tcl : swap the scan clocks' flops for scan flops
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Flops of the scan clocks
set flop_names {}
foreach clock $scan_clocks {
  foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
    lappend flop_names [get_full_name $inst]
  }
}
set flop_names [lsort -unique $flop_names]

# Swap
# odb cannot swap masters with different pins, so each flop is rebuilt under
# its own name with its nets, and its scan enable joins the port.
set swapped 0
set skipped 0
set excepted 0
if {![info exists scan_excepted]} {
  set scan_excepted {}
}
foreach name $flop_names {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set scan_name ""
  foreach {pattern replacement} $scan_flop_map {
    if {[regsub $pattern $master_name $replacement scan_name]} {
      break
    }
    set scan_name ""
  }
  if {$scan_name eq ""} {
    if {[llength [lmap pattern $scan_excepted {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      incr excepted
      puts "scan: $name ($master_name) stays off the chains, as the settings list it"
    } elseif {![string match SDF* $master_name]} {
      incr skipped
      puts "scan: $name ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no master $scan_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  # The scan flop drops synthesis's cell tag ($_DFF_P_ and the like), which
  # the parasitics reader of the timer cannot match in an escaped name.
  set scan_inst_name [regsub {\$_[A-Z0-9_]+_$} $name ""]
  if {[$block findInst $scan_inst_name] ne "NULL"} {
    set scan_inst_name $name
  }
  set inst [odb::dbInst_create $block $scan_master $scan_inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped, $skipped without a scan twin, $excepted listed off the chains"
if {$skipped > 0} {
  error "scan: $skipped flops of the scan clocks cannot be scanned"
}
