# ============================================================================
# route.tcl : global and detailed routing
# ============================================================================

source flow/setup.tcl

read_checkpoint 4_cts 1

# Cut layers blocked over each hardened partition (see the level's settings)
if {[info exists partition_cut_blockages]} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    foreach name $partition_cut_blockages {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "route: no layer $name to block"
      }
      odb::dbObstruction_create $block $layer \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  if {$count == 0} {
    error "route: no instance of $partition_master to block cuts over"
  }
  puts "route: $count cut blockages over $partition_master instances"
}

# Global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
flow_hook pre_route
global_route -congestion_report_file $build_dir/5_route_congestion.rpt

# Port budgets from the routed tree's mean arrival
if {$port_budgets_on_wires} {
  estimate_parasitics -global_routing
  read_constraints
}

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
limit_slvt
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/5_route_congestion.rpt

# Detailed route
detailed_route -output_drc $build_dir/5_route_drc.rpt
check_wiring

flow_hook route
write_checkpoint 5_route
estimate_parasitics -global_routing
report_stage 5_route
