# ============================================================================
# eco1_hold.tcl : laypnr hold repair of the ends that miss
# ============================================================================

# Only the ends under the margin get hold cells. Without -hold_missed_only
# the repair pads every end that meets the margin narrowly.
repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
