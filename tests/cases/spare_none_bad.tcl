# ============================================================================
# spare_none_bad.tcl : layout without spare cells
# ============================================================================

set block [ord::get_db_block]

# The flow marks spare cells and their nets dont-touch, which the database
# enforces.
set removed 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "case: $removed spare cells removed"
