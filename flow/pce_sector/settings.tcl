# ============================================================================
# settings.tcl : pce_sector flow settings by stage
# ============================================================================

# Libraries and constraints
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set macro_gds  {}
set macro_libs(slow) [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
set macro_libs(fast) [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
set macro_libs(typical) [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
set flow_sdc constraints/pce_sector/flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set flow_sdc $::env(FLOW_SDC)
}

# Floorplan
set die_width        126.684
set die_height       190.08
set bank_master      fakeram_256x128
set bank_channel     4.016
set bank_stack_y     7.848
set bank_row_gap     0.072
set macro_halo_x     1.08
set macro_halo_y     0.54

# Pins
set pin_layer        M5
set pin_pitch        0.384
set supply_pin_layer M6

# Taps
# Row pieces shorter than 14 um would get no tap, so none are made.
set tap_distance      25
set tap_row_min_width 14.0

# Routing layers
set signal_layers    M2-M6
set clock_layers     M4-M6
set clock_wire_layer M5

# Scan
set scan_clocks      {clk}
set scan_chain_count 4
set scan_chain_first 0
set scan_enable_port scan_en
set scan_mode_port   scan_mode
set scan_in_ports    scan_in
set scan_out_ports   scan_out
set scan_no_chain_end {*stage1*}

# Power grid
set core_m5_width   0.12
set core_m5_spacing 0.072
set core_m5_pitch   2.16
set core_m5_offset  1.2
set bank_m5_width   0.12
set bank_m5_spacing 0.072
set bank_m5_pitch   2.16
set bank_m5_offset  0.6
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        6.4
set m6_offset       1.0

# Placement
set place_density     0.55
set place_hold_script ""
set slvt_share_max  0.32

# Spare cells
# Grid pitch in um and the planned count of groups
set spare_pitch_x 18.0
set spare_pitch_y 22.0
set spare_groups  24

# Clock tree
# The partition keeps its released order, port budgets from the tree as read
# before any wire (the run record of release 1.2 gives why).
set port_budgets_on_wires 0
# The tree aims 10 ps under the partition's skew limit of 60 ps, to leave room
# for routing and the fast corner.
set cts_max_skew    50
set cts_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx24_ASAP7_75t_R
set hold_margin     25

# Routing
set route_adjustment 0.25

# Port buffers
# The flow's constraints hold no port by case analysis.
set case_ports       {}
set port_buffer_cell BUFx4_ASAP7_75t_R

# ECO
set eco_setup_margin 0
# Hold cells that the 25 ps margin put on the spine inputs are taken off late
# paths down to 10 ps, sign-off's 5 ps and the 4 to 6 ps that flat timing
# loses at the top, plus 3 ps kept. The bank pins keep the full margin.
set hold_trim_setup  30
set hold_trim_keep   3
set hold_trim_margin 10
set hold_trim_ports  1
