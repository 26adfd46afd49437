# ============================================================================
# cts.tcl : clock tree and hold repair
# ============================================================================

source flow/setup.tcl

read_checkpoint 3_place

# Tree
estimate_parasitics -placement
flow_hook pre_cts
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew

# Port budgets count from the tree's mean arrival once it is built. The
# reference register nearest the mean is chosen when the constraints are
# read, so a level that sets port_budgets_on_wires estimates the tree's
# wires first: chosen on a tree without wires, it sat 15 ps off the mean
# that sign-off finds at the top.
set ::clock_tree_built 1
if {$port_budgets_on_wires} {
  estimate_parasitics -placement
}
read_constraints

# Repair behind the tree
estimate_parasitics -placement
report_clock_skew
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
limit_slvt
detailed_placement
check_placement

flow_hook cts
write_checkpoint 4_cts
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $build_dir/4_cts_skew.rpt
foreach corner $corners {
  report_clock_skew -corner $corner >> $build_dir/4_cts_skew.rpt
}
