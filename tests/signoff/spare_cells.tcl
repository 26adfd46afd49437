# ============================================================================
# spare_cells.tcl : spare groups and register distances of a layout
# ============================================================================

# Spare cells are tied off and kept off the scan chains, so that a later
# metal-only change can wire them in. The checks except them by this name
# prefix alone.
set spare_prefix spare_
set spare_kinds  {inv0 inv1 buf nand2 nor2 aoi22 oai22 mux flop tielo tiehi}
set spare_reach  50.0

proc is_spare {inst} {
  global spare_prefix
  string match ${spare_prefix}* [$inst getName]
}

# A clock gate is a sequential cell whose output reaches clock pins,
# through buffers and inverters alone.
proc drives_clock {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set i 0} {$i < [llength $nets] && $i < 4096} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set inputs 0
      set output NULL
      foreach pin [$load getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$inputs == 1 && $output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return 0
}

# Groups, ties and the register farthest from a group. A group is the cells
# named spare_<number>_<kind>, and its centre is the middle of their box.
proc spare_survey {block} {
  global spare_prefix spare_kinds
  set dbu [$block getDbUnitsPerMicron]
  set members [dict create]
  set strays {}
  set loose {}
  set open {}
  set spare_flops 0
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_spare $inst]} {
      if {![$master isBlock] && [$master isSequential] && ![drives_clock $inst]} {
        lappend registers $inst
      }
      continue
    }
    set name [$inst getName]
    if {![regexp "^${spare_prefix}(\[0-9\]+)_(\\w+)\$" $name -> number kind]} {
      lappend strays $name
      continue
    }
    set group $spare_prefix$number
    dict lappend members $group $inst
    if {[$master isSequential]} {
      incr spare_flops
    }
    # A fixed cell is LOCKED in the database and FIRM as read from DEF.
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "$name [$inst getPlacementStatus]"
    }

    # Every input on a tie cell of the same group
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin $name/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend open "$pin open"
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set tie 0
      if {$driver ne "NULL" && [string match ${group}_* [$driver getName]]} {
        set tie 1
        foreach other [$driver getITerms] {
          if {[$other isInputSignal]} {
            set tie 0
          }
        }
      }
      if {!$tie} {
        lappend open "$pin on [$net getName]"
      }
    }
  }

  # Kinds and centre of each group
  set incomplete {}
  set centres {}
  dict for {group insts} $members {
    set kinds [lsort [lmap inst $insts {string range [$inst getName] [string length ${group}_] end}]]
    if {$kinds ne [lsort $spare_kinds]} {
      lappend incomplete "$group holds $kinds"
    }
    set boxes [lmap inst $insts {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }

  # Straight-line distance from each register's middle to the nearest centre
  set farthest 0.0
  set farthest_register none
  set farthest_group none
  if {[llength $centres] > 0} {
    foreach inst $registers {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest Inf
      foreach centre $centres {
        lassign $centre group centre_x centre_y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_group $group
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_register [$inst getName]
        set farthest_group $nearest_group
      }
    }
  }

  dict create groups [dict size $members] \
    cells [expr {[llength [concat {*}[dict values $members]]] + [llength $strays]}] \
    spare_flops $spare_flops strays $strays incomplete $incomplete loose $loose open $open \
    registers [llength $registers] farthest [expr {$farthest / $dbu}] \
    farthest_register $farthest_register farthest_group $farthest_group
}
