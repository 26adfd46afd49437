# ============================================================================
# signoff.mk : the project's own sign-off checks
# ============================================================================

ifndef xcheck_sim
include tools/xcheck.mk
endif

OWN        := $(B)/own_signoff
OWN_TOP    ?= pce_top
OWN_LEVELS ?= pce_sector $(OWN_TOP)
OWN_CHECKS := flat_timing clock_skew slvt_share floorplan floorplan_top scan_shift reset_xcheck bench_fourstate clock_slew
OWN_MODES  := func mbist shift
OWN_PNR     = $(PNR) -exit
OWN_SEED   ?= 1
OWN_MAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Design file and sources of the checked top
OWN_DESIGN_FILE ?= designs/pce_top.json
OWN_SOURCES     ?=
own_source       = $(if $(OWN_SOURCES),$(OWN_SOURCES)/)$(1)
own_design       = $(or $(design_of_$(1)),$(1))

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# $(call own_result,CHECK,RESULT_NAMES,PASSES) prints the figures of CHECK's
# log and writes its one-line result. It passes only with exactly PASSES
# lines "RESULT NAME ... PASS" and no FAIL line, so a crash, a time-out or
# a missing file never passes.
define own_result
	@grep '^FIGURE' $(OWN)/$(1).log || true
	@passes=$$(grep -E '^RESULT ($(2)) .*PASS' $(OWN)/$(1).log | grep -vc ' FAIL' || true); \
	fails=$$(grep -cE '^RESULT ($(2)) .*FAIL' $(OWN)/$(1).log || true); \
	if [[ $$passes -eq $(3) && $$fails -eq 0 && $(3) -gt 0 ]]; then \
	  line="$(1): PASS ($$passes of $(3))"; \
	else \
	  line="$(1): FAIL ($$passes of $(3) passed, $$fails failed, see $(OWN)/$(1).log)"; \
	fi; \
	echo "$$line" | tee $(OWN)/$(1).result; \
	[[ $$line == *": PASS "* ]]
endef

own-signoff:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/*.result
	@status=0; \
	$(OWN_MAKE) -k $(addprefix own-,$(OWN_CHECKS)) || status=1; \
	echo "own sign-off:"; \
	cat $(OWN)/*.result; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing and clock skew
# ----------------------------------------------------------------------------
# One session a corner and mode. The top is timed flat with every partition
# copy. The partition alone gives its skew only, since sign-off times it.
OWN_CORNERS := slow fast

# $(call own_flat,LEVEL,CHECKS,LOG)
define own_flat
	for corner in $(OWN_CORNERS); do \
	  for mode in $(OWN_MODES); do \
	    echo "== $(1) $$corner $$mode" >> $(3); \
	    DESIGN=$(call own_design,$(1)) LEVEL=$(1) CORNER=$$corner MODE=$$mode BUILD=$(B) THREADS=$(THREADS) FLAT_CHECKS="$(2)" \
	      timeout 1800 $(OWN_PNR) tests/signoff/flat_timing.tcl >> $(3) 2>&1 \
	      || echo "session exit $$?" >> $(3); \
	  done; \
	done
endef

own_flat_sessions = $(words $(OWN_CORNERS) $(OWN_CORNERS) $(OWN_CORNERS))

# Flat timing reads the hand-off netlists, parasitics and constraints.
OWN_FLAT_VIEWS = $(foreach level,pce_sector $(OWN_TOP),$(addprefix $(HANDOFF)/$(level)/$(level),.v \
                   $(foreach corner,$(OWN_CORNERS),_$(corner_tag_$(corner)).spef) $(foreach mode,$(OWN_MODES),_$(mode).sdc)))

$(OWN)/flat.log: FORCE $(OWN_FLAT_VIEWS)
	@mkdir -p $(OWN)
	@rm -f $@
	@touch $@
	@$(if $(filter $(OWN_TOP),$(OWN_LEVELS)),$(call own_flat,$(OWN_TOP),timing skew,$@),echo "RESULT flat_timing top FAIL $(OWN_TOP) is not in OWN_LEVELS" >> $@)
	@$(if $(filter pce_sector,$(OWN_LEVELS)),$(call own_flat,pce_sector,skew,$@),true)

own-flat_timing: $(OWN)/flat.log
	@cp $< $(OWN)/flat_timing.log
	$(call own_result,flat_timing,flat_timing,$(own_flat_sessions))

own-clock_skew: $(OWN)/flat.log
	@cp $< $(OWN)/clock_skew.log
	$(call own_result,clock_skew,clock_skew,$(words $(foreach level,$(OWN_LEVELS),$(OWN_CORNERS) $(OWN_CORNERS) $(OWN_CORNERS))))

# ----------------------------------------------------------------------------
# SLVT share, partition utilization and channels
# ----------------------------------------------------------------------------
own-slvt_share: FORCE
	@mkdir -p $(OWN)
	@rm -f $(OWN)/slvt_share.log
	@$(foreach level,$(OWN_LEVELS),DESIGN=$(call own_design,$(level)) LEVEL=$(level) BUILD=$(B) \
	  timeout 900 $(OWN_PNR) tests/signoff/slvt_share.tcl >> $(OWN)/slvt_share.log 2>&1 || true;)
	$(call own_result,slvt_share,slvt_share,$(words $(OWN_LEVELS)))

own-floorplan: FORCE
	@mkdir -p $(OWN)
	@rm -f $(OWN)/floorplan.log
	@$(foreach level,$(OWN_LEVELS),$(foreach stage,$(if $(filter pce_top,$(call own_design,$(level))),final,place final), \
	  DESIGN=$(call own_design,$(level)) LEVEL=$(level) STAGE=$(stage) BUILD=$(B) \
	  timeout 900 $(OWN_PNR) tests/signoff/floorplan_figures.tcl >> $(OWN)/floorplan.log 2>&1 || true;))
	$(call own_result,floorplan,utilization|channels|spare_cells,$(words $(OWN_LEVELS) $(OWN_LEVELS)))

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
own-scan_shift: FORCE
	@mkdir -p $(OWN)
	@rm -f $(OWN)/scan_shift.log
	@$(foreach level,$(OWN_LEVELS),echo "== $(level)" >> $(OWN)/scan_shift.log; \
	  DESIGN=$(call own_design,$(level)) PACKAGE=$(call own_source,rtl/common/pce_pkg.sv) \
	  BUILD=$(B) SCAN_SIM=$(SCAN_SIM) SEED=$(OWN_SEED) \
	  tests/signoff/scan_shift.sh $(level) $(OWN)/scan_$(level) >> $(OWN)/scan_shift.log 2>&1 || true;)
	$(call own_result,scan_shift,scan_shift|scan_cover,$(words $(OWN_LEVELS) $(OWN_LEVELS)))

# ----------------------------------------------------------------------------
# Floorplan and scan plan of the top's final layout
# ----------------------------------------------------------------------------
# The placed top is held to its plan in CI. An ECO never places the top
# again, so its final layout is checked here.
OWN_TOP_DATABASE ?= $(B)/$(OWN_TOP)/6_final.odb
OWN_CHAIN_BALANCE ?= stitch

own-floorplan_top: FORCE
	@mkdir -p $(OWN)
	@DESIGN=$(call own_design,$(OWN_TOP)) BUILD_DIR=$(B)/$(OWN_TOP) DATABASE=$(OWN_TOP_DATABASE) \
	  CHAIN_BALANCE=$(OWN_CHAIN_BALANCE) THREADS=$(THREADS) \
	  timeout 1800 $(OWN_PNR) tests/check_floorplan_top.tcl > $(OWN)/floorplan_top.log 2>&1 && exit_code=0 || exit_code=$$?; \
	last=$$(tail -n 1 $(OWN)/floorplan_top.log); \
	if [[ $$exit_code -eq 0 && $$last == "check_floorplan_top: all passed" ]]; then \
	  echo "RESULT floorplan_top $(OWN_TOP) PASS" >> $(OWN)/floorplan_top.log; \
	else \
	  echo "RESULT floorplan_top $(OWN_TOP) FAIL exit $$exit_code, last line: $$last" >> $(OWN)/floorplan_top.log; \
	fi
	@grep -E '^(FAIL|RESULT) ' $(OWN)/floorplan_top.log
	$(call own_result,floorplan_top,floorplan_top,1)

# ----------------------------------------------------------------------------
# Four-state reset simulation of the top RTL
# ----------------------------------------------------------------------------
OWN_XCHECK_FILES := $(OWN)/xcheck/files.f

$(OWN_XCHECK_FILES): FORCE
	@mkdir -p $(dir $@)
	@python3 -c 'import json; print("\n".join(json.load(open("$(OWN_DESIGN_FILE)"))["files"]))' > $@
	@ls $(call own_source,tb/models/*.sv) >> $@
	@echo tests/signoff/reset_xcheck_tb.sv >> $@

own-reset_xcheck: $(OWN_XCHECK_FILES)
	@timeout 1800 $(call xcheck_sim,$<,reset_xcheck_tb,$(OWN_SEED),$(OWN_XCHECK_ARGS)) \
	  > $(OWN)/reset_xcheck.log 2>&1 || echo "simulation exit $$?" >> $(OWN)/reset_xcheck.log
	$(call own_result,reset_xcheck,reset_xcheck,1)

# ----------------------------------------------------------------------------
# Testbench runs in four states
# ----------------------------------------------------------------------------
# Every run of the testbench, as the design file lists it, from an all-X start
# with the behavioural cell and SRAM models. A run passes only when the
# simulator exits 0 and the last line of its log is BENCH PASS.
OWN_BENCH        := $(OWN)/bench_fourstate
OWN_BENCH_MODELS ?= $(sort $(wildcard $(call own_source,tb/models/*.sv)))
OWN_BENCH_RUNS   ?= $(OWN_BENCH)/runs.txt
# The testbench's checks inside the design (the APB crossing probes and the
# bank arbiter's read rule) are compiled only with this define, which the
# sign-off command's bench runs do not set.
OWN_BENCH_DEFINES ?= PCE_TB_PROBES
bench_json        = python3 -c 'import json; d = json.load(open("$(OWN_DESIGN_FILE)")); $(1)'
OWN_BENCH_COUNT  ?= $(shell $(call bench_json,print(len(d["bench"]["plusargs"]))))

# Source files replaced by damaged copies, as ORIGINAL=COPY pairs
OWN_BENCH_SWAP   ?=
OWN_BENCH_PERIOD  = $(shell $(call bench_json,print(d["clocks"][0]["period_ns"])))

own-bench_fourstate: FORCE
	@mkdir -p $(OWN_BENCH)
	@rm -f $(OWN_BENCH)/*.log
	@{ $(call bench_json,print("\n".join(d["files"] + d["bench"]["files"]))); \
	  printf '%s\n' $(OWN_BENCH_MODELS); \
	  printf '+define+%s\n' $(OWN_BENCH_DEFINES); } > $(OWN_BENCH)/files.f
	@for pair in $(OWN_BENCH_SWAP); do \
	  grep -qx "$${pair%%=*}" $(OWN_BENCH)/files.f || { echo "no source $${pair%%=*} to replace"; exit 1; }; \
	  sed -i "s|^$${pair%%=*}\$$|$${pair#*=}|" $(OWN_BENCH)/files.f; \
	done
	@$(call bench_json,print("\n".join(d["bench"]["plusargs"]))) > $(OWN_BENCH)/runs.txt
	@: > $(OWN)/bench_fourstate.log
	@while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  log=$(OWN_BENCH)/$${name//[=,]/_}.log; \
	  timeout 600 $(call xcheck_sim,$(OWN_BENCH)/files.f,pce_tb,$(OWN_SEED),$$plusargs +period_ns=$(OWN_BENCH_PERIOD)) \
	    > $$log 2>&1 && exit_code=0 || exit_code=$$?; \
	  if [[ $$exit_code -eq 0 && "$$(tail -n 1 $$log)" == "BENCH PASS" ]]; then \
	    echo "RESULT bench_fourstate $$name PASS" >> $(OWN)/bench_fourstate.log; \
	  else \
	    echo "RESULT bench_fourstate $$name FAIL exit $$exit_code, last line: $$(tail -n 1 $$log)" >> $(OWN)/bench_fourstate.log; \
	  fi; \
	done < $(OWN_BENCH_RUNS)
	@cat $(OWN)/bench_fourstate.log
	$(call own_result,bench_fourstate,bench_fourstate,$(OWN_BENCH_COUNT))

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# The constraints set no slew limit on clock paths, so there is nothing to
# measure. Should one be added, this check fails until a measurement of
# every clock-tree pin is written for it.
own-clock_slew: FORCE
	@mkdir -p $(OWN)
	@if grep -lE 'set_max_transition.*-clock_path' constraints/*/*.sdc > $(OWN)/clock_slew.log; then \
	  echo "RESULT clock_slew FAIL a clock-path slew limit is set and not measured" >> $(OWN)/clock_slew.log; \
	else \
	  echo "RESULT clock_slew PASS no clock-path slew limit in the constraints" >> $(OWN)/clock_slew.log; \
	fi
	$(call own_result,clock_slew,clock_slew,1)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# Each check runs on a damaged input from tests/cases and must fail. The
# target passes when every one of them does.
OWN_CASES := $(OWN)/cases

own-signoff-cases: FORCE
	@mkdir -p $(OWN_CASES)
	@status=0; \
	expect_fail() { \
	  name=$$1; shift; \
	  if "$$@" > $(OWN_CASES)/$$name.log 2>&1; then \
	    echo "$$name: PASSED on a bad input"; status=1; \
	  else \
	    echo "$$name: fails as it must: $$(grep -m1 -E '^RESULT .*FAIL' $(OWN_CASES)/$$name.log || echo no result line)"; \
	  fi; \
	}; \
	expect_assertion() { \
	  name=$$1; shift; \
	  if "$$@" > $(OWN_CASES)/$$name.log 2>&1; then \
	    echo "$$name: PASSED on a bad input"; status=1; \
	  elif grep -rqs "$$name" $(OWN_CASES)/$$name/bench_fourstate; then \
	    echo "$$name: fails as it must: $$(grep -rhm1 "$$name" $(OWN_CASES)/$$name/bench_fourstate)"; \
	  else \
	    echo "$$name: failed without its assertion, see $(OWN_CASES)/$$name.log"; status=1; \
	  fi; \
	}; \
	expect_lines() { \
	  name=$$1; messages=$$2; shift 2; \
	  if "$$@" > $(OWN_CASES)/$$name.log 2>&1; then \
	    echo "$$name: PASSED on a bad input"; status=1; return; \
	  fi; \
	  IFS=';' read -ra wanted <<< "$$messages"; \
	  for message in "$${wanted[@]}"; do \
	    if grep -qE "$$message" $(OWN_CASES)/$$name.log; then \
	      echo "$$name: fails as it must: $$(grep -m1 -E "$$message" $(OWN_CASES)/$$name.log)"; \
	    else \
	      echo "$$name: failed without '$$message', see $(OWN_CASES)/$$name.log"; status=1; \
	    fi; \
	  done; \
	}; \
	expect_message() { \
	  name=$$1; message=$$2; shift 2; \
	  if "$$@" > $(OWN_CASES)/$$name.log 2>&1; then \
	    echo "$$name: PASSED on a bad input"; status=1; \
	  elif grep -rqs "$$message" $(OWN_CASES)/$$name/bench_fourstate; then \
	    echo "$$name: fails as it must: $$(grep -rhm1 "$$message" $(OWN_CASES)/$$name/bench_fourstate)"; \
	  else \
	    echo "$$name: failed without '$$message', see $(OWN_CASES)/$$name.log"; status=1; \
	  fi; \
	}; \
	expect_fail flat_timing env CHECK_CASE=tests/cases/flat_timing_bad.tcl DESIGN=pce_sector CORNER=fast MODE=func \
	  BUILD=$(B) THREADS=$(THREADS) FLAT_CHECKS="timing skew" $(OWN_PNR) tests/signoff/flat_timing.tcl; \
	expect_fail flat_timing_missing env DESIGN=pce_top CORNER=slow MODE=func \
	  BUILD=$(OWN_CASES)/no_build THREADS=$(THREADS) $(OWN_PNR) tests/signoff/flat_timing.tcl; \
	expect_fail slvt_share env CHECK_CASE=tests/cases/slvt_bad.tcl DESIGN=pce_sector BUILD=$(B) \
	  $(OWN_PNR) tests/signoff/slvt_share.tcl; \
	expect_fail channels env CHECK_DEF=tests/cases/channels_bad.def DESIGN=pce_top BUILD=$(B) \
	  $(OWN_PNR) tests/signoff/floorplan_figures.tcl; \
	expect_fail utilization env CHECK_DEF=tests/cases/utilization_bad.def DESIGN=pce_sector STAGE=place BUILD=$(B) \
	  $(OWN_PNR) tests/signoff/floorplan_figures.tcl; \
	expect_fail scan_shift env BUILD=$(B) SCAN_SIM=$(SCAN_SIM) \
	  tests/signoff/scan_shift.sh pce_sector $(OWN_CASES)/scan tests/cases/scan_chains_bad.txt; \
	expect_fail scan_balance env BUILD=$(B) SCAN_SIM=$(SCAN_SIM) \
	  tests/signoff/scan_shift.sh pce_sector $(OWN_CASES)/scan_balance tests/cases/scan_chains_unbalanced.txt; \
	expect_fail floorplan_top env CHECK_CASE=tests/cases/floorplan_top_bad.tcl DESIGN=pce_top \
	  BUILD_DIR=$(B)/pce_top THREADS=$(THREADS) $(OWN_PNR) tests/check_floorplan_top.tcl; \
	expect_fail floorplan_top_balance env CHECK_CASE=tests/cases/floorplan_top_chains_bad.tcl DESIGN=pce_top \
	  BUILD_DIR=$(B)/pce_top DATABASE=$(B)/pce_top/6_final.odb CHAIN_BALANCE=mean THREADS=$(THREADS) \
	  $(OWN_PNR) tests/check_floorplan_top.tcl; \
	expect_fail floorplan_top_final env CHECK_CASE=tests/cases/floorplan_top_bad.tcl \
	  $(OWN_MAKE) own-floorplan_top OWN=$(OWN_CASES)/floorplan_top_final; \
	for level in pce_sector pce_top; do \
	  check=tests/$$([[ $$level == pce_top ]] && echo check_floorplan_top.tcl || echo check_floorplan.tcl); \
	  for case in 'scan_chain_off;^FAIL chain cover;^FAIL scan flops' 'spare_far;^FAIL spare distance' \
	      'spare_renamed;^FAIL chain cover;^FAIL scan enable' 'spare_loose;^FAIL spare placement;^FAIL spare inputs' \
	      'spare_none;^FAIL spare groups: 0 groups;^FAIL spare distance: no spare group'; do \
	    expect_lines floorplan_$${case%%;*}_$$level "$${case#*;}" env CHECK_CASE=tests/cases/$${case%%;*}_bad.tcl \
	      DESIGN=$$level BUILD_DIR=$(B)/$$level THREADS=$(THREADS) $(OWN_PNR) $$check; \
	  done; \
	done; \
	expect_lines spare_cells_far '^RESULT spare_cells pce_sector FAIL .* from the nearest group' \
	  env CHECK_CASE=tests/cases/spare_far_bad.tcl DESIGN=pce_sector BUILD=$(B) \
	  $(OWN_PNR) tests/signoff/floorplan_figures.tcl; \
	expect_lines spare_cells_none '^RESULT spare_cells pce_top FAIL no spare group' \
	  env CHECK_CASE=tests/cases/spare_none_bad.tcl DESIGN=pce_top BUILD=$(B) \
	  $(OWN_PNR) tests/signoff/floorplan_figures.tcl; \
	mkdir -p $(OWN_CASES)/scan_cover; \
	sed -f tests/cases/scan_spare_renamed_bad.sed $(B)/pce_sector/6_final.v > $(OWN_CASES)/scan_cover/pce_sector.v || true; \
	expect_lines scan_cover '^RESULT scan_cover pce_sector FAIL 1 scan flops on no chain \(u_spare_' \
	  env BUILD=$(B) SCAN_SIM=$(SCAN_SIM) LEVEL_NETLIST=$(OWN_CASES)/scan_cover/pce_sector.v \
	  tests/signoff/scan_shift.sh pce_sector $(OWN_CASES)/scan_cover; \
	expect_fail reset_xcheck $(OWN_MAKE) own-reset_xcheck OWN=$(OWN_CASES) \
	  OWN_XCHECK_ARGS="-f tests/cases/reset_xcheck_bad.f"; \
	expect_fail bench_fourstate $(OWN_MAKE) own-bench_fourstate OWN=$(OWN_CASES) \
	  OWN_BENCH_MODELS="$(filter-out %/fakeram_256x128.sv,$(wildcard tb/models/*.sv)) tests/cases/fakeram_unknown_bad.sv"; \
	printf '%s\n' +test=apb +test=reset_min > $(OWN_CASES)/apb_runs.txt; \
	expect_assertion held_settled_at_access $(OWN_MAKE) own-bench_fourstate OWN=$(OWN_CASES)/held_settled_at_access \
	  OWN_BENCH_RUNS=$(OWN_CASES)/apb_runs.txt OWN_BENCH_COUNT=2 \
	  OWN_BENCH_SWAP="rtl/top/pce_regfile.sv=tests/cases/regfile_single_stage_bad.sv"; \
	expect_assertion held_stable_in_request $(OWN_MAKE) own-bench_fourstate OWN=$(OWN_CASES)/held_stable_in_request \
	  OWN_BENCH_RUNS=$(OWN_CASES)/apb_runs.txt OWN_BENCH_COUNT=2 \
	  OWN_BENCH_SWAP="rtl/top/pce_apb_bridge.sv=tests/cases/apb_bridge_late_hold_bad.sv"; \
	printf '%s\n' +test=workload > $(OWN_CASES)/workload_runs.txt; \
	sed 's/^\( *assign lane_word\[lane\] *= {ring\[lane\]\[4:2\], column\[lane\]\[6:2\]}\);/\1 ^ 8'"'"'(lane == LANES - 1);/' \
	  rtl/sector/pce_window_walk.sv > $(OWN_CASES)/window_walk_same_bank_bad.sv; \
	if cmp -s rtl/sector/pce_window_walk.sv $(OWN_CASES)/window_walk_same_bank_bad.sv; then \
	  echo "bank_read_same_word: the damaged window walk could not be written"; status=1; \
	else \
	  expect_message bank_read_same_word "bank_read_same_word: partition" $(OWN_MAKE) own-bench_fourstate \
	    OWN=$(OWN_CASES)/bank_read_same_word OWN_BENCH_RUNS=$(OWN_CASES)/workload_runs.txt OWN_BENCH_COUNT=1 \
	    OWN_BENCH_SWAP="rtl/sector/pce_window_walk.sv=$(OWN_CASES)/window_walk_same_bank_bad.sv"; \
	fi; \
	printf '%s\n' '+test=virus +virus_sectors=8' > $(OWN_CASES)/virus_runs.txt; \
	expect_message virus_spread "not saturated" $(OWN_MAKE) own-bench_fourstate OWN=$(OWN_CASES)/virus_spread \
	  OWN_BENCH_RUNS=$(OWN_CASES)/virus_runs.txt OWN_BENCH_COUNT=1; \
	exit $$status

.PHONY: own-signoff own-signoff-cases own-floorplan_top $(addprefix own-,$(OWN_CHECKS))
