# ============================================================================
# eco1_place.tcl : laypnr placement and global route of the edit
# ============================================================================

set ::eco_result [follow_edits]
