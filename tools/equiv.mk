# ============================================================================
# equiv.mk : netlists of each level proved against the RTL
# ============================================================================

# The include comes before the Makefile's own first target, so the default
# goal is put back at the end.
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_DIR  := $(B)/equiv
EQUIV_WALL ?= 600

# Minimum length of rst_n in clk cycles
EQUIV_RESET_CYCLES := 8

# ----------------------------------------------------------------------------
# Libraries, as synthesis reads them
# ----------------------------------------------------------------------------
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    = $(foreach vt,LVT RVT SLVT, \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(EQUIV_LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Clocks, resets and boxes of each level
# ----------------------------------------------------------------------------
equiv_clocks_pce_sector := clk
equiv_resets_pce_sector := rst_n: 0
equiv_boxes_pce_sector  :=
equiv_rules_pce_sector  :=

# The three clocks are asynchronous, so the pulse and crossing guard is off.
equiv_clocks_pce_top := clk, pclk, tck
equiv_resets_pce_top := rst_n: 0, presetn: 0, trst_n: 0
equiv_boxes_pce_top  := --blackbox pce_sector
equiv_rules_pce_top  := control_rule: off

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------
# $(call equiv_run,LEVEL,NETLIST,RUN,COPY_OPTIONS) proves a copy of NETLIST
# against the RTL in $(EQUIV_DIR)/LEVEL/RUN and writes eqcheck's exit code to
# exit_code there.
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the run folder is resolved and the inputs lie in in/ below it.
# The scan outputs are taken off both sides, because the chains are stitched
# after placement and scan_en is held low.
define equiv_run
	@for input in $(2) $(B)/$(1)/synth.v $(B)/$(1)/stages/hints.lec; do \
	  [[ -f $$input ]] || { echo "equiv $(1) $(3): $$input is missing"; exit 1; }; \
	done
	@work=$$(realpath -m $(EQUIV_DIR)/$(1)/$(3)); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	\
	$(SYNTH) ref --top $(or $(design_of_$(1)),$(1)) $(equiv_boxes_$(1)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out -o $$work/in/reference.v \
	  --findings $$work/in/reference.findings $(synth_sources_$(1)) \
	  > $$work/reference.log 2>&1 || { tail -n 20 $$work/reference.log; exit 1; }; \
	\
	cp -r $(B)/$(1)/stages $$work/in/stages; \
	python3 tools/equiv_netlist.py $(2) $$work/in/netlist.v --remove-port scan_out \
	  --names-from $(B)/$(1)/synth.v $(4) | tee $$work/netlist.log; \
	\
	golden_x=free; \
	if grep -q '^x ' $$work/in/reference.findings; then golden_x=dont_care; fi; \
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(or $(design_of_$(1)),$(1))"; \
	  echo "verilog_design2_top: $(or $(design_of_$(1)),$(1))"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: $$golden_x"; \
	  echo "clock: [$(equiv_clocks_$(1))]"; \
	  echo "reset: {$(equiv_resets_$(1))}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(equiv_rules_$(1)),echo "$(equiv_rules_$(1))";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $$work/job.yaml; \
	\
	cd $$work; \
	start=$$(date +%s); \
	status=0; \
	timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo $$status > exit_code; \
	grep -o 'Verdict: .*' eqcheck.out | tail -n 1 || echo "no verdict in $$work/eqcheck.out"; \
	echo "equiv $(1) $(3): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# $(call equiv_expect,LEVEL,RUN,EXIT,VERDICT) passes only when the run ended
# with exactly that exit code and that verdict in its report.
define equiv_expect
	@work=$$(realpath -m $(EQUIV_DIR)/$(1)/$(2)); \
	status=$$(cat $$work/exit_code 2>/dev/null || echo none); \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	  $$work/report.json 2>/dev/null || echo none); \
	if [[ $$status == $(3) && $$verdict == $(4) ]]; then \
	  echo "equiv $(1) $(2): PASS (exit $$status, $$verdict, as expected)"; \
	else \
	  echo "equiv $(1) $(2): FAIL (exit $$status, $$verdict, expected exit $(3), $(4))"; \
	  exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Routed and synthesized netlists
# ----------------------------------------------------------------------------
# The targets read the netlists as they stand and never start the flow, so
# they are run after it.
$(addprefix equiv-,$(LEVELS)): equiv-%: FORCE
	$(call equiv_run,$*,$(B)/$*/6_final.v,final)
	$(call equiv_expect,$*,final,0,EQUIVALENT)

$(addprefix equiv-synth-,$(LEVELS)): equiv-synth-%: FORCE
	$(call equiv_run,$*,$(B)/$*/synth.v,synth)
	$(call equiv_expect,$*,synth,0,EQUIVALENT)

equiv: $(addprefix equiv-,$(LEVELS))

# ----------------------------------------------------------------------------
# Damaged netlist
# ----------------------------------------------------------------------------
# One XOR of the routed partition becomes an XNOR in the copy. The proof must
# find the difference (exit 1), since an undecided or refused run says
# nothing about the check.
EQUIV_DAMAGE ?= XOR2x2_ASAP7_75t_R=XNOR2x2_ASAP7_75t_R

equiv-cases: FORCE
	$(call equiv_run,pce_sector,$(B)/pce_sector/6_final.v,damaged,--damage $(EQUIV_DAMAGE))
	$(call equiv_expect,pce_sector,damaged,1,NOT-EQUIVALENT)

.PHONY: equiv equiv-cases $(addprefix equiv-,$(LEVELS)) $(addprefix equiv-synth-,$(LEVELS))

.DEFAULT_GOAL := $(equiv_default_goal)
