# ============================================================================
# floorplan_top_chains_bad.tcl : two top chains joined into one
# ============================================================================

set block [ord::get_db_block]

# Chains as the layout's record gives them
set chains [dict create]
set record [open $build_dir/scan_chains.txt]
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> bit]} {
    dict set chains $bit {}
  } elseif {[string match {*scan_invert_*} $line] == 0 && [string trim $line] ne ""} {
    dict lappend chains $bit [string trim $line]
  }
}
close $record

# The first flop of chain 33 is hung behind the last flop of chain 32, so
# that chain 32 runs on through chain 33 and chain 33 is left empty.
set last [$block findInst [lindex [dict get $chains 32] end]]
set first [$block findInst [lindex [dict get $chains 33] 0]]
set scan_input [$first findITerm $scan_data_pin]
$scan_input disconnect
$scan_input connect [[$last findITerm $scan_out_pin] getNet]
