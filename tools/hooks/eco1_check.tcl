# ============================================================================
# eco1_check.tcl : laypnr wiring check of the ECO
# ============================================================================

# Rings of wire that the edit's routing can leave are opened first.
finish_route
if {[check_wiring] > 0} {
  error "eco: the wiring has faults"
}
