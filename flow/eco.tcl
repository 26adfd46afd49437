# ============================================================================
# eco.tcl : timing repair on the routed layout
# ============================================================================

source flow/setup.tcl

read_checkpoint 5_route 1

# Port budgets from the extracted tree's mean arrival
# Timing reads an extraction only from its SPEF, one for each corner.
if {$port_budgets_on_wires} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/5_route.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
  }
  read_constraints
}

# Surplus hold cells, ahead of the repair so that it works on the other paths
if {[info exists hold_trim_setup]} {
  source flow/hold_trim.tcl
}

# Repair on extracted wires
# Each round repairs setup, hold and limits on the extracted layout, routes
# the touched nets again and keeps the round only where it gained. The
# router's own command for this stands in the tool hook.
flow_hook eco

# Surplus hold cells that the repair left
if {[info exists hold_trim_setup]} {
  source flow/hold_trim.tcl
}

# A last pass of the router reports what is left
detailed_route -output_drc $build_dir/5_1_eco_drc.rpt
check_wiring

# The database is written ahead of extraction, which drops the router's
# patches.
write_checkpoint 5_1_eco

# Report as sign-off times it
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_1_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_1_eco.spef
}
read_constraints
report_stage 5_1_eco
