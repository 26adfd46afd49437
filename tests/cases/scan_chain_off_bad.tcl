# ============================================================================
# scan_chain_off_bad.tcl : registers left off the scan chains
# ============================================================================

set block [ord::get_db_block]

# Ordinary scan flop taken off its chain
# Its successor takes over the flop's scan input net, so the chain stays
# whole and one flop shorter, and the flop's own scan input is left open.
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm $scan_data_pin]
  set output [$inst findITerm $scan_out_pin]
  if {[is_spare $inst] || $scan_input eq "NULL" || $output eq "NULL"
      || [$scan_input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set next NULL
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq $scan_data_pin && [[[$iterm getInst] getMaster] isSequential]} {
      set next $iterm
    }
  }
  if {$next eq "NULL"} {
    continue
  }
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  $next disconnect
  $next connect $chain_net
  puts "case: [$inst getName] taken off its chain"
  break
}

# Flop without a scan input beside it
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] case_plain_flop]
$flop setLocation {*}[$inst getLocation]
$flop setPlacementStatus PLACED
