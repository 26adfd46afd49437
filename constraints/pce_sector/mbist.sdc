# ============================================================================
# mbist.sdc : sector partition constraints, memory BIST mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period 740.7

create_clock -name clk -period $clk_period [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off while the memory BIST runs.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low outside shift, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The BIST owns the banks in this mode. The pin is registered first
# (test_enable), so the constant stops at that register, and the mode times
# both sides of the bank arbiter, as func does.
set_case_analysis 1 [get_ports mbist_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set spine_share 0.60
set scan_share  0.40

source [file join [file dirname [info script]] common.sdc]
