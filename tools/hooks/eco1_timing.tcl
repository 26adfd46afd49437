# ============================================================================
# eco1_timing.tcl : laypnr repair rounds on the routed ECO
# ============================================================================

# The 1.0 cells are locked, and repair may change a cell only for one of the
# same footprint. It adds buffers, and mends hold only at ends that miss.
repair_routed_timing -rounds 8 -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rcx_rules] \
  -repair_args {-match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves} \
  -hold_args {-match_cell_footprint -hold_missed_only} \
  -design_args {-match_cell_footprint}
