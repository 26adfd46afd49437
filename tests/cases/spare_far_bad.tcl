# ============================================================================
# spare_far_bad.tcl : every spare group moved onto the first one
# ============================================================================

set block [ord::get_db_block]

# Corner of each group
set corners [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    if {[dict exists $corners $group]} {
      lassign [dict get $corners $group] x0 y0
      set x [expr {min($x, $x0)}]
      set y [expr {min($y, $y0)}]
    }
    dict set corners $group [list $x $y]
  }
}

# Groups stacked, each keeping its own arrangement
lassign [dict get $corners [lindex [lsort [dict keys $corners]] 0]] target_x target_y
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    lassign [dict get $corners $group] x0 y0
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $x0 + $target_x}] [expr {$y - $y0 + $target_y}]
    $inst setPlacementStatus $status
  }
}
puts "case: [dict size $corners] spare groups stacked"
