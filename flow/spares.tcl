# ============================================================================
# spares.tcl : spare-cell groups on a grid over the rows
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {[llength [get_cells -quiet spare_*]] > 0 || [llength [get_nets -quiet spare_*]] > 0} {
  error "spares: the design already holds names that start with spare_"
}

# Group cells, west to east, and the tie net on their pins
# The kit has no two-input mux, so the mux is an AO22 whose select is made
# by inv1.
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_L hi
  aoi22 AOI22x1_ASAP7_75t_L hi
  tiehi TIEHIx1_ASAP7_75t_L hi
  inv0  INVx2_ASAP7_75t_L   lo
  inv1  INVx2_ASAP7_75t_L   lo
  buf   BUFx2_ASAP7_75t_L   lo
  tielo TIELOx1_ASAP7_75t_L lo
  nor2  NOR2x1_ASAP7_75t_L  lo
  oai22 OAI22x1_ASAP7_75t_L lo
  mux   AO22x1_ASAP7_75t_L  lo
  flop  SDFHx1_ASAP7_75t_L  lo
}
set group_width 0
foreach {kind name tie} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  set group_width [expr {$group_width + [$master getWidth]}]
}

# Rows by height
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

# Taken stretches of each row
# Macros and partitions count with their halo, and every other placed cell
# (taps, end caps) and each placement blockage as it stands.
set core [$block getCoreArea]
proc take {x_low y_low x_high y_high} {
  global occupied rows_at row_height core
  set first [expr {[$core yMin] + (($y_low - [$core yMin]) / $row_height) * $row_height}]
  for {set y $first} {$y < $y_high} {incr y $row_height} {
    if {[dict exists $rows_at $y]} {
      lappend occupied($y) [list $x_low $x_high]
    }
  }
}

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst isBlock]} {
    take [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Grid points on the rows
# The grid is centred on the core, and a point is kept where it falls on a
# row, so that the groups cover the standard-cell area alone.
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set columns [expr {[$core dx] / $pitch_x}]
set lines [expr {[$core dy] / $pitch_y}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch_y) / 2}]
set points {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$origin_x + $i * $pitch_x}]
    set y [expr {$origin_y + $j * $pitch_y}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        lappend points [list $x $y]
        break
      }
    }
  }
}
if {[llength $points] != $spare_groups} {
  error "spares: the grid gives [llength $points] groups, the plan is $spare_groups"
}

# Free stretch nearest each point
# The group's middle goes as close to the point as a free stretch of a row
# allows, within half a pitch.
set reach [expr {min($pitch_x, $pitch_y) / 2}]
set group 0
foreach point $points {
  lassign $point x y
  set best ""
  set best_distance $reach
  dict for {row_y row_list} $rows_at {
    set row_middle [expr {$row_y + $row_height / 2}]
    if {abs($row_middle - $y) >= $best_distance} {
      continue
    }
    foreach row $row_list {
      set box [$row getBBox]
      set site [$row getSpacing]
      set free_low [$box xMin]
      set spans [lsort -integer -index 0 [concat \
        [expr {[info exists occupied($row_y)] ? $occupied($row_y) : {}}] [list [list [$box xMax] [$box xMax]]]]]
      foreach span $spans {
        lassign $span span_low span_high
        set free_high [expr {min($span_low, [$box xMax])}]
        set first [expr {[$box xMin] + (($free_low - [$box xMin] + $site - 1) / $site) * $site}]
        set last [expr {[$box xMin] + (($free_high - $group_width - [$box xMin]) / $site) * $site}]
        if {$first <= $last} {
          set wanted [expr {[$box xMin] + round(($x - $group_width / 2.0 - [$box xMin]) / $site) * $site}]
          set left [expr {max($first, min($last, $wanted))}]
          set distance [expr {hypot($left + $group_width / 2.0 - $x, $row_middle - $y)}]
          if {$distance < $best_distance} {
            set best [list $row $left]
            set best_distance $distance
          }
        }
        set free_low [expr {max($free_low, $span_high)}]
      }
    }
  }
  if {$best eq ""} {
    error [format "spares: no free row stretch for group %d near %.3f %.3f um" \
      $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # Cells and tie nets, fixed (LOCKED is FIXED in DEF)
  lassign $best row left
  set prefix [format "spare_%03d" $group]
  set tie_net(lo) [odb::dbNet_create $block ${prefix}_lo]
  set tie_net(hi) [odb::dbNet_create $block ${prefix}_hi]
  set cell_x $left
  foreach {kind name tie} $spare_cells {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match tie* $kind])} {
        $iterm connect $tie_net($tie)
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    set cell_x [expr {$cell_x + [$master getWidth]}]
  }
  lappend occupied([[$row getBBox] yMin]) [list $left $cell_x]
  incr group
}
global_connect

# Kept from repair
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spares: $group groups of [expr {[llength $spare_cells] / 3}] cells, [llength [get_cells spare_*]] cells"
