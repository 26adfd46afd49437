# ============================================================================
# spare_loose_bad.tcl : spare cells left movable and inputs untied
# ============================================================================

set block [ord::get_db_block]

# First spare cell movable, and in the next cell with inputs one input open
# and another on the scan enable. The flow marks spare cells and their nets
# dont-touch, which the database enforces, so the mark is lifted first.
set loose ""
set untied ""
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  if {$loose eq ""} {
    set loose [$inst getName]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    continue
  }
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] >= 2} {
    set untied [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm $inputs {
      [$iterm getNet] setDoNotTouch 0
    }
    [lindex $inputs 0] disconnect
    [lindex $inputs 1] disconnect
    [lindex $inputs 1] connect [[$block findBTerm $scan_enable_port] getNet]
    break
  }
}
puts "case: $loose movable, $untied with two inputs untied"
