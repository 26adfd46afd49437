# ============================================================================
# common.sdc : top-level constraints shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# The layout flow sets no_port_drivers while it writes timing views, because
# a driver on a clock port would be counted into every arc.
if {!([info exists ::no_port_drivers] && $::no_port_drivers)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
set clk_outside [at_mean_arrival clk]

# Query, result and reference streams
set stream_inputs  [get_ports {qry_valid qry_data* res_ready ref_valid ref_data*}]
set stream_outputs [get_ports {qry_ready res_valid res_data* ref_ready}]

set_input_delay  {*}$clk_outside -max $stream_delay $stream_inputs
set_input_delay  {*}$clk_outside -min 0             $stream_inputs
set_output_delay {*}$clk_outside -max $stream_delay $stream_outputs
set_output_delay {*}$clk_outside -min 0             $stream_outputs

# Scan
set scan_inputs  [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set scan_delay   [expr {0.40 * $clk_period}]

set_input_delay  {*}$clk_outside -max $scan_delay $scan_inputs
set_input_delay  {*}$clk_outside -min 0           $scan_inputs
set_output_delay {*}$clk_outside -max $scan_delay $scan_outputs
set_output_delay {*}$clk_outside -min 0           $scan_outputs

# Reset
# rst_n is asynchronous. It enters the clk domain's two-stage reset
# synchronizer, and the APB bridge, which holds pready low at once and
# releases it through a synchronizer of its own. Its wires are bounded to
# one clk period, so that the reset reaches every partition within the
# cycles that its minimum length allows.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# rst_n is asynchronous, so it has no hold relation to clk or pclk.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# APB interface (pclk, or clk through the scan clock mux in shift)
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival $apb_clock]
set apb_inputs  [get_ports {presetn paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

# Without pclk as a clock, its port reaches only the deselected input of the
# scan clock mux, and takes the budget of the other APB inputs.
if {$apb_clock ne "pclk"} {
  set apb_inputs [concat $apb_inputs [get_ports pclk]]
}

set_input_delay  {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay  {*}$apb_outside -min 0          $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0          $apb_outputs

# ----------------------------------------------------------------------------
# TAP interface (tck)
# ----------------------------------------------------------------------------
# tdo is launched on the falling edge of tck and captured outside on the
# rising edge, so its output delay counts against the rising edge.
set tck_outside [at_mean_arrival tck]
set tap_delay   [expr {0.40 * 20000}]

set_input_delay  {*}$tck_outside -max $tap_delay [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0          [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max $tap_delay [get_ports tdo]
set_output_delay {*}$tck_outside -min 0          [get_ports tdo]

# Test reset
# trst_n is asynchronous, as IEEE 1149.1 defines it, and clears the TAP
# registers directly. Its wire is bounded to the TAP ports' budget, so that
# its release reaches every TAP register well within one tck cycle.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tap_delay
# trst_n is released asynchronously, so it has no hold relation to tck. A
# release near a tck edge only moves the first step by one cycle. With tms
# low, the only tck registers whose next value differs from their reset
# value are bit 0 of the TAP state (Test-Logic-Reset to Run-Test/Idle) and
# the first stage of sync_reset_n, itself a reset synchronizer, and the
# synchronizers behind it stay in reset for two more tck cycles.
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# tck and clk are asynchronous. The TAP's MBIST request and status cross
# through two-stage synchronizers with the data held, so each path is
# bounded to one clk period, the shorter of the two, to keep the held data
# ahead of the synchronized control.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
# tck and clk are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# clk and tck are asynchronous. The MBIST status is held in clk registers
# while tck captures it, bounded to one clk period as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# clk and tck are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

if {$apb_clock eq "pclk"} {
  # pclk and clk are asynchronous. The APB request and its held address and
  # write data cross through a two-stage synchronizer, so each path is
  # bounded to one clk period, the shorter of the two, to keep the held data
  # ahead of the synchronized request.
  set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
  # pclk and clk are asynchronous, so the crossing has no hold relation.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # clk and pclk are asynchronous. The acknowledge and the held read data
  # return through a two-stage synchronizer, bounded to one clk period as
  # above.
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
  # clk and pclk are asynchronous, so the crossing has no hold relation.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
