# ============================================================================
# slvt_share.tcl : SLVT share of the standard cells on the final layout
# ============================================================================

set design $::env(DESIGN)
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set build  $::env(BUILD)
set layout $build/$level/6_final.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
}

source flow/platform.tcl
source flow/$design/settings.tcl

set share_limit 32.0

# The top's partitions are read from the partition's own abstract.
set lefs [concat [list $tech_lef] $cell_lefs]
if {$design eq "pce_top"} {
  lappend lefs $build/pce_sector/6_final.lef
} else {
  lappend lefs {*}$macro_lefs
}
foreach file [concat $lefs [list $layout]] {
  if {![file readable $file]} {
    puts "RESULT slvt_share $level FAIL missing $file"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_def $layout} message]} {
  puts "RESULT slvt_share $level FAIL cannot read $layout: $message"
  exit 1
}
set block [ord::get_db_block]

# A case file changes the layout on purpose, to show that the check fails.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# Standard cells
# Fill and decap cells are spacers in the kit's LEF, taps are well taps, and
# end caps have classes of their own; none of them counts.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match -nocase *DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "RESULT slvt_share $level FAIL no standard cells in $layout"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE slvt_share_%s_pct %.1f (%d of %d standard cells, limit %.0f%%)" \
  $level $share $slvt $cells $share_limit]
if {$share > $share_limit} {
  puts "RESULT slvt_share $level FAIL over the limit"
  exit 1
}
puts "RESULT slvt_share $level PASS"
exit 0
