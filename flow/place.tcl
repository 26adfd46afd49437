# ============================================================================
# place.tcl : global placement, scan stitch, placement and repair
# ============================================================================

source flow/setup.tcl

read_checkpoint 2_pdn

# Spare cells
source flow/spares.tcl

# Cells that the level holds during global placement
if {$place_hold_script ne ""} {
  source $place_hold_script
  place_hold
}

# First placement for the scan stitch
global_placement -density $place_density
source flow/scan/stitch.tcl

# Port buffers
# Every port that switches meets a buffer first, so its load and the wire
# inside are the block's own. Ports held by the flow's case analysis are
# buffered by the level's own list.
buffer_ports -inputs -outputs
foreach port [get_ports $case_ports] {
  set name [regsub -all {[\[\]]} [get_full_name $port] _]
  set net [get_nets -of_objects $port]
  insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer_cell \
    -buffer_name ${name}buffer -net_name ${name}buffered
}

# Timing-driven placement
estimate_parasitics -placement
flow_hook pre_place
global_placement -timing_driven -density $place_density
if {$place_hold_script ne ""} {
  place_release
}

# Repair and legalisation
# Ports under case analysis keep all their loads unless -case_ports is given,
# and the scan enable must get a buffer tree in every mode.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
limit_slvt
detailed_placement
optimize_mirroring
check_placement

flow_hook place
write_checkpoint 3_place
estimate_parasitics -placement
report_stage 3_place
