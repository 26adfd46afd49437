# ============================================================================
# timing.tcl : timing repair of the ECO on the routed layout
# ============================================================================

source flow/setup.tcl

read_checkpoint 5_route 1

# Repair bounds
# The 1.0 cells stay locked in place. The hook's repair may swap one for a
# cell of the same footprint and buffer its nets, so the marks that held
# them through the edit are taken off.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Repair on extracted wires
flow_hook eco1_timing

# A last pass of the router reports what is left
detailed_route -output_drc $build_dir/5_1_eco_drc.rpt
flow_hook eco1_check

write_checkpoint 5_1_eco
extract_parasitics -ext_model_file $rcx_rules
report_stage 5_1_eco
