# ============================================================================
# floorplan_figures.tcl : utilization, channels and spare groups of a level
# ============================================================================

set design $::env(DESIGN)
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set build  $::env(BUILD)

# The plan sizes the partition's outline for its utilization at placement, so
# that figure is judged. The final figure, after the clock tree and repair,
# is only reported.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set layout $build/$level/[expr {$stage eq "place" ? "3_place" : "6_final"}].def
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
}

source flow/platform.tcl
source flow/$design/settings.tcl
source tests/signoff/spare_cells.tcl

set plan_utilization 62.0
set plan_tolerance   3.0
set channel_limit    10.0
set check            [expr {$design eq "pce_top" ? "channels" : "utilization"}]

proc fail {message} {
  global check level
  puts "RESULT $check $level FAIL $message"
  exit 1
}

set lefs [concat [list $tech_lef] $cell_lefs]
if {$design eq "pce_top"} {
  lappend lefs $build/pce_sector/6_final.lef
} else {
  lappend lefs {*}$macro_lefs
}
foreach file [concat $lefs [list $layout]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_def $layout} message]} {
  fail "cannot read $layout: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A case file damages the layout on purpose, to show that the checks fail.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# ============================================================================
# Partition utilization
# ============================================================================

# Standard cells, taps and macros over the core, as the plan counts it. Fill
# and decap cells are spacers in the kit's LEF and stay out.
if {$design ne "pce_top"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_WELLTAP} && ![string match -nocase *DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= 0 || $cell_area + $macro_area <= 0} {
    fail "no core or no instances in $layout"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "FIGURE utilization_%s_%s_pct %.1f (cells and taps %.0f um2, macros %.0f um2, core %.0f um2, plan %.0f%%, [file tail $layout])" \
    $design $stage $utilization $cell_area $macro_area $core_area $plan_utilization]
  if {$stage ne "place"} {
    puts "RESULT utilization_$stage $design PASS reported, not judged"
  } elseif {abs($utilization - $plan_utilization) > $plan_tolerance} {
    fail [format "%.1f%% placed, plan %.0f%% within %.0f points" $utilization $plan_utilization $plan_tolerance]
  } else {
    puts "RESULT utilization $design PASS"
  }
}

# ============================================================================
# Channels between partitions
# ============================================================================

# The partitions stand in one row. The gap that holds the die's middle is the
# center block, not a channel, and every other gap between neighbours is.
set failed 0
if {$design eq "pce_top"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
      }
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [$inst getName]]
    }
  }
  if {[llength $boxes] != $partition_count} {
    fail "[llength $boxes] partitions, $partition_count expected"
  }
  set boxes [lsort -real -index 0 $boxes]
  set die [$block getDieArea]
  set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]

  set widest 0.0
  set widest_name ""
  set failures 0
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] west_low west_high west_bottom west_top west_name
    lassign [lindex $boxes $i] east_low east_high east_bottom east_top east_name
    if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
      fail "$west_name and $east_name are not in one row"
    }
    set gap [expr {$east_low - $west_high}]
    set name "$west_name-$east_name"
    if {$west_high <= $middle && $east_low >= $middle} {
      puts [format "  %-22s %7.2f um, center block" $name $gap]
      continue
    }
    puts [format "  %-22s %7.2f um" $name $gap]
    if {$gap < 0} {
      fail "$name overlap"
    }
    if {$gap > $widest} {
      set widest $gap
      set widest_name $name
    }
    if {$gap > $channel_limit} {
      incr failures
    }
  }
  puts [format "FIGURE channel_width_um %.2f (%s, limit %.0f, [file tail $layout])" $widest $widest_name $channel_limit]
  if {$failures > 0} {
    puts "RESULT channels $level FAIL $failures channels over the limit"
    set failed 1
  } else {
    puts "RESULT channels $level PASS"
  }
}

# ============================================================================
# Spare groups
# ============================================================================

# Judged on the final layout, which a metal-only change starts from
if {$stage ne "place"} {
  set spares [spare_survey $block]
  set planned [expr {[info exists spare_groups] ? $spare_groups : "none"}]
  set faults {}
  if {[dict get $spares groups] == 0} {
    lappend faults "no spare group"
  } elseif {[dict get $spares groups] != $planned} {
    lappend faults "[dict get $spares groups] groups, plan $planned"
  }
  foreach {key text} {strays "outside a group" incomplete "groups incomplete"
                      loose "spare cells not fixed" open "spare inputs not tied"} {
    set found [dict get $spares $key]
    if {[llength $found] > 0} {
      lappend faults "[llength $found] $text ([lindex $found 0])"
    }
  }
  if {[dict get $spares groups] > 0} {
    puts [format "FIGURE spare_distance_%s_um %.1f (%s to the centre of %s, limit %.0f, %d registers, %d groups, %d spare flops off the chains, [file tail $layout])" \
      $level [dict get $spares farthest] [dict get $spares farthest_register] [dict get $spares farthest_group] \
      $spare_reach [dict get $spares registers] [dict get $spares groups] [dict get $spares spare_flops]]
    if {[dict get $spares farthest] > $spare_reach} {
      lappend faults [format "%s is %.1f um from the nearest group" [dict get $spares farthest_register] [dict get $spares farthest]]
    }
  }
  if {[llength $faults] > 0} {
    puts "RESULT spare_cells $level FAIL [join $faults {, }]"
    set failed 1
  } else {
    puts "RESULT spare_cells $level PASS"
  }
}
exit $failed
