# ============================================================================
# port_times.tcl : arrival and slack table of every port
# ============================================================================

# One line a port and figure, in ps, worst over the loaded corners. Two
# sessions that read the same netlist, parasitics and constraints write the
# same table.
proc write_port_times {file} {
  set stream [open $file w]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                  [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    set figures {slack_max slack_min}
    if {[get_property $port direction] eq "input"} {
      lappend figures arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
    }
    foreach figure $figures {
      set value [get_property $port $figure]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        set value [format %.3f $value]
      } else {
        set value none
      }
      puts $stream "$name\t$figure\t$value"
    }
  }
  close $stream
}
