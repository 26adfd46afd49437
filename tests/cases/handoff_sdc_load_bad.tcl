# ============================================================================
# handoff_sdc_load_bad.tcl : one output load changed after the read
# ============================================================================

set_load 9 [get_ports sr_valid]
