# ============================================================================
# gates_fanout.tcl : clock gate force bit reaches only clock gates
# ============================================================================
set crossbar rtl/sector/pce_crossbar.sv
if {[info exists ::env(CROSSBAR)]} {
  set crossbar $::env(CROSSBAR)
}
set units [list rtl/common/pce_pkg.sv rtl/common/pce_sync.sv rtl/common/pce_scan_gate.sv \
  rtl/common/pce_clock_mux.sv rtl/sector/pce_spine_receive.sv rtl/sector/pce_query_queue.sv \
  rtl/sector/pce_window_walk.sv rtl/sector/pce_bank_arbiter.sv rtl/sector/pce_bank.sv $crossbar \
  rtl/sector/pce_gating_lane.sv rtl/sector/pce_presort.sv rtl/sector/pce_sorter.sv \
  rtl/sector/pce_result_send.sv rtl/sector/pce_mbist.sv rtl/sector/pce_sector.sv]

# Clock gates and macros as boxes
yosys read_verilog -sv -lib rtl/common/pce_clock_gate.sv tests/formal/fakeram_box.v
yosys read_slang --extern-modules --top pce_sector {*}$units
yosys hierarchy -top pce_sector
yosys proc
yosys flatten
yosys opt_clean

# Loads of the configuration bit
# Apart from the hold path back into its own register, every load must be
# the force input of one of the 30 clock gates.
yosys select -set bit w:u_spine_receive.gates_open
yosys select -set register @bit %ci1 t:\$dff %i
yosys select -set loads @bit %co1 w:* %d
yosys select -set hold @register %ci*:+\[D,A,B,Y\] @loads %i
yosys select -set forced @bit %co1:+\[force_open\] w:* %d
yosys select -assert-count 1 @register
yosys select -assert-max 1 @hold
yosys select -assert-none @loads @forced %d @hold %d
yosys select -assert-none @forced t:pce_clock_gate %d
yosys select -assert-count 30 @forced
