# ============================================================================
# handoff_sdc_bad.sdc : partition constraints that lean on the flow
# ============================================================================

source /opt/signoff/sdc.tcl

create_clock -name clk -period 740.7 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 444.42 -clock clk -max -reference_pin [get_pins {u_missing_register/CLK}] [get_ports sq_valid]
set_input_delay 0 -clock clk -min [get_ports sq_valid]
