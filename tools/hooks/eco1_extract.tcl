# ============================================================================
# eco1_extract.tcl : laypnr extraction for timing in the ECO
# ============================================================================

extract_parasitics -for_timing -ext_model_file $::rcx_rules
