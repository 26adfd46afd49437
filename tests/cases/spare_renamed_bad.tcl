# ============================================================================
# spare_renamed_bad.tcl : spare flop whose name only contains the prefix
# ============================================================================

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[is_spare $inst] && [[$inst getMaster] isSequential]} {
    $inst rename u_[$inst getName]
    puts "case: [$inst getName] renamed"
    break
  }
}
