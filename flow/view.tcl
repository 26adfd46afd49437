# ============================================================================
# view.tcl : timing view and parasitics of one corner
# ============================================================================

# Each corner is written in a session of its own: with several corners loaded
# every view would take the slow corner's clock-to-output.
source flow/setup.tcl

set corner $::env(CORNER)
set corners [list $corner]
set tag [string tolower $corner_tag($corner)]
set spef $build_dir/6_final_$tag.spef

# A named view, such as a hand-off view of one mode, goes to its own path and
# library name, and reads the corner's extraction instead of writing it.
set view $build_dir/6_final_$tag
set library ${design}_$corner
set extract 1
if {[info exists ::env(VIEW)]} {
  set view $::env(VIEW)
  set library [file tail $view]
  set extract 0
}

read_libraries
read_db $build_dir/6_final.odb

# The constraints leave out their port drivers under ::no_port_drivers: a
# driver on the clock port would be counted into every arc of the model.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_constraints
write_sdc $view.sdc

# Timing takes the extraction only from its SPEF
if {$extract} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef
write_timing_model -corner $corner -library_name $library $view.lib
report_checks -corner $corner -path_delay min_max > $view.rpt
