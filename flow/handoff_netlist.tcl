# ============================================================================
# handoff_netlist.tcl : routed netlist with supply pins
# ============================================================================

source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/6_final.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
