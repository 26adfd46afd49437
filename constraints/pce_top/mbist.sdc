# ============================================================================
# mbist.sdc : top-level constraints, memory BIST mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period 740.7

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000        [get_ports pclk]
create_clock -name tck  -period 20000       [get_ports tck]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off while the memory BIST runs, and the scan clock mux passes pclk.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low outside shift, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Every partition's BIST owns its banks in this mode. The pins are inputs of
# the hardened partitions, which register them first, so the constant holds
# no path inside them, and their views time both sides of the bank arbiter.
set_case_analysis 1 [get_pins u_sector*/mbist_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set stream_delay 333
set apb_clock    pclk
set apb_delay    2500

source [file join [file dirname [info script]] common.sdc]
