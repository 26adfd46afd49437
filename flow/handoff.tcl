# ============================================================================
# handoff.tcl : stand-alone constraints of one mode
# ============================================================================

source flow/setup.tcl
source flow/port_times.tcl

set mode      $::env(MODE)
set sdc_out   $::env(HANDOFF_SDC)
set times_out $::env(PORT_TIMES)

# Final layout with its extraction at both timing corners
read_libraries
read_db $build_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_[string tolower $corner_tag($corner)].spef
}

# Mode constraints against the built tree
# The port budgets take their reference pins from the tree's mean arrival
# here, with both corners loaded, so each written -reference_pin is the
# register nearest the mean at both.
set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $sdc_out.raw

# Port drivers without their library
# write_sdc names the slow corner's library on every driving cell, which a
# session of the fast corner alone cannot find. Without it the cell is taken
# from the library of whichever corner is loaded.
set stream [open $sdc_out.raw r]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set stream [open $sdc_out w]
puts -nonewline $stream $text
close $stream
file delete $sdc_out.raw

write_port_times $times_out
