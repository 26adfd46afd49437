# ============================================================================
# settings.tcl : pce_top flow settings by stage
# ============================================================================

# Libraries and constraints
# The partition's views come from its own flow. PARTITION_VIEWS points at
# another folder of the same files, for a run ahead of that flow.
set partition_master pce_sector
set partition_views  build/pce_sector/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set macro_lefs [list $partition_views/pce_sector.lef]
set macro_libs(slow) [list $partition_views/pce_sector_ss.lib]
set macro_libs(fast) [list $partition_views/pce_sector_ff.lib]
set macro_libs(typical) [list $partition_views/pce_sector_tt.lib]
set macro_gds [list $partition_views/pce_sector.gds]
set flow_sdc constraints/pce_top/flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set flow_sdc $::env(FLOW_SDC)
}

# Floorplan
set partition_count   8
set die_margin        5.0
set partition_channel 5.0
set center_width      120.0
set corridor_height   55.0
set core_inset_x      0.864
set core_inset_y      1.08
set macro_halo_x      $partition_channel
set macro_halo_y      $partition_channel

# Pins
set stream_pin_layer M5
set stream_pin_pitch 0.240
set test_pin_layer   M4
set test_pin_pitch   0.480
set north_west_ports {qry_* ref_* rst_n}
set north_east_ports {pclk presetn p* res_*}
set west_ports       {tck trst_n tms tdi tdo scan_mode scan_en scan_in* scan_out*}

# Taps
# Row pieces shorter than 14 um would get no tap, so none are made.
set tap_distance      25
set tap_row_min_width 14.0

# Routing layers
set signal_layers    M2-M7
set clock_layers     M4-M7
set clock_wire_layer M6

# Power grid
# Widths and pitches are derived in the floorplan document, section 5. The
# M9 straps are the block's supply pins, under the bumps.
set supply_pin_layer  M9
set grid_rail_width   0.018
set grid_rail_pitch   0.54
set grid_m5_width     0.12
set grid_m5_spacing   0.072
set grid_m5_pitch     5.4
set grid_m6_width     0.288
set grid_m6_spacing   0.096
set grid_m6_pitch     10.8
set grid_m7_width     0.544
set grid_m7_spacing   0.536
set grid_m7_pitch     2.16
set grid_mesh_width   1.5
set grid_mesh_spacing 1.0
set grid_mesh_pitch   5.0
set grid_v6_cut_pitch 0.078
set grid_v8_cut_pitch 0.114

# Bumps
set bump_pitch      50.0
set bump_pad_width  16.0

# Scan
# Chains 32 to 47 hold the top's own clk registers. The partitions' chains
# pass through the top on the ports' bits 0 to 31.
set scan_clocks      {clk}
set scan_chain_count 16
set scan_chain_first 32
set scan_enable_port scan_en
set scan_mode_port   scan_mode
set scan_in_ports    scan_in
set scan_out_ports   scan_out
set scan_no_chain_end {*stage1*}
# The APB bridge's reset synchronizer has an asynchronous clear, which no
# scan flop of the kit has, so it stays off the chains.
set scan_excepted    {*u_clk_reset_sync*stage*}

# Placement
# The flow's constraints hold no port by case analysis.
set place_density     0.55
set place_hold_script flow/pce_top/corridor.tcl
set case_ports        {}
set port_buffer_cell  BUFx4_ASAP7_75t_R
set slvt_share_max    0.32

# Spare cells
# Grid pitch in um and the planned count of groups
set spare_pitch_x 34.0
set spare_pitch_y 27.0
set spare_groups  96

# Spine registers
# Stage k of a partition's spine, counted from the center block, is held at
# (k + 1) / (depth + 1) of the way from the center block to that partition's
# bus pins during global placement. Names are matched as written by
# synthesis or after the flow's plain renaming (g_out[1] or g_out_1_).
set spine_cells          {*u_spine*}
set spine_stage_regexp   {g_(out|in)[\\\[_]+([0-9]+)}
set spine_pins(out)      {sq_*}
set spine_pins(in)       {sr_*}
set spine_cluster_width  16.0

# Clock tree
# Port budgets are taken from the tree's mean arrival with its wires, as
# sign-off takes them (the run record of release 1.2 gives the gap).
set port_budgets_on_wires 1
set cts_max_skew    40
set cts_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set cts_root_buffer BUFx24_ASAP7_75t_R
# Hold aims 10 ps past zero, plus the 1.9 ps by which the flow read the
# res_ready input paths' hold above sign-off at the fast corner.
set hold_margin     12

# Routing
set route_adjustment 0.25
# The partition's abstract shows its M5 pins but not its own V4 cuts on them,
# so a top V4 landed on a pin stub can stand 30 nm from the partition's cut
# (the deck's V4 spacing wants 33). With V4 blocked over each partition the
# top reaches every pin on M5 and puts no cut inside a partition.
set partition_cut_blockages {V4}

# ECO
# The top's last repair aims 16 ps past zero, since the sign-off extraction
# reads the longest paths, such as the credits to the spine query gates,
# up to 7 ps slower than the flow's.
set eco_setup_margin 16

# Hold cells on paths under 30 ps of setup slack go where hold keeps 3 ps
# over its margin without them. The stream inputs' hold cells were sized for
# the tree's arrivals before routing, and kept up to 30 ps of hold to spare
# at the fast corner while setup missed at the slow one.
set hold_trim_setup 30
set hold_trim_keep  3
