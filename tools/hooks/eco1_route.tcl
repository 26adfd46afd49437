# ============================================================================
# eco1_route.tcl : laypnr detailed route and extraction of the edit
# ============================================================================

set ::eco_result [follow_edits -detailed -extract_args [list -ext_model_file $::rcx_rules]]
