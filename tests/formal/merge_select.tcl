# ============================================================================
# merge_select.tcl : result merge against its mutant, registers paired
# ============================================================================
set candidate     $::env(CANDIDATE)
set candidate_top [file rootname [file tail $candidate]]
set model         tb/models/ICGx1_ASAP7_75t_R.sv
set units         {rtl/top/pce_landing_buffer.sv rtl/top/pce_output_fifo.sv rtl/common/pce_clock_gate.sv}

# Original
yosys read_verilog -sv -lib $model
yosys read_slang --extern-modules --top pce_result_merge rtl/top/pce_result_merge.sv {*}$units
yosys hierarchy -top pce_result_merge
yosys proc
yosys flatten
yosys rename pce_result_merge gold
yosys design -stash gold_design

# Mutant
yosys read_verilog -sv -lib $model
yosys read_slang --extern-modules --top $candidate_top $candidate {*}$units
yosys hierarchy -top $candidate_top
yosys proc
yosys flatten
yosys rename $candidate_top gate
yosys design -stash gate_design

# Paired registers
# Every register and clock gate output is matched by name, so each proof
# starts from equal state in both copies. The clock gates stay boxes on
# both sides, and their outputs are equal wherever their inputs are.
yosys design -copy-from gold_design -as gold gold
yosys design -copy-from gate_design -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys equiv_simple -seq 1
yosys equiv_status -assert
