# ============================================================================
# eco1_check.tcl : laypnr wiring check of the ECO
# ============================================================================

if {[check_wiring] > 0} {
  error "eco: the wiring has faults"
}
