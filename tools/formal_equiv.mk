# ============================================================================
# formal_equiv.mk : result merge mutants proved against the RTL
# ============================================================================

# The include comes before the Makefile's own first target, so the default
# goal is put back at the end.
formal_equiv_default_goal := $(.DEFAULT_GOAL)

FORMAL_EQUIV_WALL ?= 600
FORMAL_EQUIV_UNITS := rtl/common/pce_clock_gate.sv rtl/top/pce_landing_buffer.sv rtl/top/pce_output_fifo.sv

# $(call formal_equiv_merge,CANDIDATE,RUN) synthesizes CANDIDATE, a copy of
# the result merge under another module name, and proves it against the
# merge's RTL in $(EQUIV_DIR)/pce_result_merge/RUN after a reset of the
# specification's minimum length. The exit code goes to exit_code there.
define formal_equiv_merge
	@work=$$(realpath -m $(EQUIV_DIR)/pce_result_merge/$(2)); \
	rm -rf $$work; \
	mkdir -p $$work/in $$work/unit; \
	sed -e 's/^module $(notdir $(basename $(1))) (/module pce_result_merge (/' $(1) > $$work/unit/pce_result_merge.sv; \
	\
	$(SYNTH) --top pce_result_merge $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) --same-polarity \
	  --stages $$work/in/stages -o $$work/in/netlist.v $(FORMAL_EQUIV_UNITS) $$work/unit/pce_result_merge.sv \
	  > $$work/synth.log 2>&1 || { tail -n 20 $$work/synth.log; exit 1; }; \
	$(SYNTH) ref --top pce_result_merge $(addprefix --lib ,$(EQUIV_LIBS)) -o $$work/in/reference.v \
	  --findings $$work/in/reference.findings $(FORMAL_EQUIV_UNITS) rtl/top/pce_result_merge.sv \
	  > $$work/reference.log 2>&1 || { tail -n 20 $$work/reference.log; exit 1; }; \
	\
	golden_x=free; \
	if grep -q '^x ' $$work/in/reference.findings; then golden_x=dont_care; fi; \
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: pce_result_merge"; \
	  echo "verilog_design2_top: pce_result_merge"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: $$golden_x"; \
	  echo "clock: [clk]"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(FORMAL_EQUIV_WALL)"; \
	  echo "budget_rss_gb: 8"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $$work/job.yaml; \
	\
	cd $$work; \
	start=$$(date +%s); \
	status=0; \
	timeout $$(( $(FORMAL_EQUIV_WALL) + 300 )) $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo $$status > exit_code; \
	grep -o 'Verdict: [A-Z-]* (exit [0-9])' eqcheck.out | tail -n 1 || echo "no verdict in $$work/eqcheck.out"; \
	echo "equiv pce_result_merge $(2): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# The stuck bit on the OR of the third output entry must be equivalent, and
# the same bit on the OR of the fourth must not.
equiv-merge-survivor: $(FORMAL_MUTANTS)/pce_result_merge_mutant.sv
	$(call formal_equiv_merge,$<,survivor)
	$(call equiv_expect,pce_result_merge,survivor,0,EQUIVALENT)

equiv-merge-survivor-case: $(FORMAL_MUTANTS)/pce_result_merge_fourth.sv
	$(call formal_equiv_merge,$<,fourth)
	$(call equiv_expect,pce_result_merge,fourth,1,NOT-EQUIVALENT)

.PHONY: equiv-merge-survivor equiv-merge-survivor-case

.DEFAULT_GOAL := $(formal_equiv_default_goal)
