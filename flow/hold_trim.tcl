# ============================================================================
# hold_trim.tcl : surplus hold cells off late paths
# ============================================================================

# Hold repair ahead of routing pads an input path for the clock arrivals of
# the tree as estimated then. Once routed, a port register can be clocked
# earlier at the fast corner, which leaves the path late at the slow corner
# with hold slack to spare. On paths below the setup target, a hold cell
# goes where every hold path through it keeps the margin at every corner
# without it.

# Timing on each corner's own extraction
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/hold_trim.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/hold_trim.spef
}
read_constraints

# The margin kept, and whether only cells on paths from input ports go
if {![info exists hold_trim_margin]} {
  set hold_trim_margin $hold_margin
}
if {![info exists hold_trim_ports]} {
  set hold_trim_ports 0
}

# Hold slack left at the worst corner once CELL is gone, less the margin
proc hold_room {cell} {
  global corners hold_trim_margin hold_trim_keep hold_trim_ports
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set room 1e9
  foreach corner $corners {
    set path [lindex [find_timing_paths -through $output -path_delay min -corner $corner] 0]
    if {$path eq ""} {
      return -1
    }
    if {$hold_trim_ports && ![get_property [get_property $path startpoint] is_port]} {
      return -1
    }
    set delay ""
    set before ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq $output && $before ne ""} {
        set delay [expr {[get_property $point arrival] - $before}]
      }
      set before [get_property $point arrival]
    }
    if {$delay eq ""} {
      return -1
    }
    set room [expr {min($room, [get_property $path slack] - $delay - $hold_trim_margin - $hold_trim_keep)}]
  }
  return $room
}

# Hold cells on the late paths, latest first
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $hold_trim_setup -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [string match hold* [get_full_name $cell]] && [string match BUFx* [get_property $cell ref_name]]
        && [get_full_name $cell] ni $candidates} {
      lappend candidates [get_full_name $cell]
    }
  }
}

# One at a time, since each removal moves the slack of its neighbours
set block [ord::get_db_block]
set trimmed {}
set nets {}
global_route -start_incremental
foreach name $candidates {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set late [lindex [find_timing_paths -through $output -path_delay max] 0]
  if {$late eq "" || [get_property $late slack] >= $hold_trim_setup || [hold_room $cell] < 0} {
    continue
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  lappend nets [get_full_name [get_nets -of_objects $input]]
  remove_buffers $name
  lappend trimmed $name
}
puts "hold_trim: [llength $trimmed] of [llength $candidates] hold cells on paths under $hold_trim_setup ps taken off"

# The nets that lost a cell are routed again in full
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/hold_trim_drc.rpt
