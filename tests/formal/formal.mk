# ============================================================================
# formal.mk : proofs of the mutation check's survivors
# ============================================================================

# The include comes before the Makefile's own first target, so the default
# goal is put back at the end.
formal_default_goal := $(.DEFAULT_GOAL)

FORMAL         := $(B)/formal
FORMAL_MUTANTS := $(FORMAL)/mutants
FORMAL_WALL    ?= 1800

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each mutant is written from the RTL by sed and renamed. The recipe fails
# unless exactly the module line and one other line changed, so an edit of
# the RTL that moves the mutated line stops the check instead of proving the
# original against itself.
# $(call formal_mutant,SOURCE,MODULE,EXPRESSION), with $(formal_comma) for a
# comma in EXPRESSION
formal_comma := ,

define formal_mutant
	@mkdir -p $(dir $@)
	sed -e 's/^module $(2)\b/module $(notdir $(basename $@))/' -e '$(3)' $(1) > $@
	@changed=$$(diff $(1) $@ | grep -c '^>' || true); \
	if [[ $$changed -ne 2 ]]; then \
	  echo "formal: $@ differs from $(1) in $$changed lines, not 2"; rm -f $@; exit 1; \
	fi
endef

$(FORMAL_MUTANTS)/pce_mbist_mutant.sv: rtl/sector/pce_mbist.sv
	$(call formal_mutant,$<,pce_mbist,s/if (!rst_n || (mbist_start \&\& mbist_en) || !mbist_en) begin/if (!rst_n || 1'\''b0 || !mbist_en) begin/)

$(FORMAL_MUTANTS)/pce_crossbar_mutant.sv: rtl/sector/pce_crossbar.sv
	$(call formal_mutant,$<,pce_crossbar,s/^    if (!rst_n) begin$$/    if (!1'\''b1) begin/)

# Window positions stepping once more at a walk end, in every cycle, and,
# for the failing case, during a hold
$(FORMAL_MUTANTS)/pce_window_walk_end.sv: rtl/sector/pce_window_walk.sv
	$(call formal_mutant,$<,pce_window_walk,s/^  assign advance      = group_active \&\& !walk_end;$$/  assign advance      = group_active \&\& 1'\''b1;/)

$(FORMAL_MUTANTS)/pce_window_walk_every.sv: rtl/sector/pce_window_walk.sv
	$(call formal_mutant,$<,pce_window_walk,s/^    if (start || advance) begin$$/    if (1'\''b1) begin/)

$(FORMAL_MUTANTS)/pce_window_walk_hold.sv: rtl/sector/pce_window_walk.sv
	$(call formal_mutant,$<,pce_window_walk,s/^  assign advance      = group_active \&\& !walk_end;$$/  assign advance      = walk_valid \&\& !walk_end;/)

# Bit 0 of the gathered read address cleared ahead of the OR with each
# lane's word, in all 32 lane and bank copies at once. One copy alone acts
# only when its lane reads its bank, and then leaves bit 0 as the OR of that
# lane and the later lanes on the bank. That lies between this mutant's bit,
# the last such lane's, and the original's OR of them all, so equal outputs
# here give equal outputs for each copy alone.
$(FORMAL_MUTANTS)/pce_bank_arbiter_mutant.sv: rtl/sector/pce_bank_arbiter.sv
	$(call formal_mutant,$<,pce_bank_arbiter,s/^          read_address\[bank\] = read_address\[bank\] | read_word\[lane\];$$/          read_address[bank] = (read_address[bank] \& 8'\''hFE) | read_word[lane];/)

# Bit 0 of the last lane's word inverted, which breaks the one-word rule
$(FORMAL_MUTANTS)/pce_window_walk_word.sv: rtl/sector/pce_window_walk.sv
	$(call formal_mutant,$<,pce_window_walk,s/^    assign lane_word\[lane\]  = {ring\[lane\]\[4:2\]$(formal_comma) column\[lane\]\[6:2\]};$$/    assign lane_word[lane]  = {ring[lane][4:2]$(formal_comma) column[lane][6:2]} ^ 8'\''(lane == LANES - 1);/)

# Copies with a clock gate that no longer covers its register's load, each
# of which a forced-open gate must change
$(FORMAL_MUTANTS)/pce_query_queue_damaged.sv: rtl/sector/pce_query_queue.sv
	$(call formal_mutant,$<,pce_query_queue,s/^      if (push \&\& (write_index == INDEX_BITS'\''(i))) begin$$/      if (push) begin/)

$(FORMAL_MUTANTS)/pce_window_walk_damaged.sv: rtl/sector/pce_window_walk.sv
	$(call formal_mutant,$<,pce_window_walk,s/^      if (slot_load) begin$$/      if (start) begin/)

$(FORMAL_MUTANTS)/pce_crossbar_damaged.sv: rtl/sector/pce_crossbar.sv
	$(call formal_mutant,$<,pce_crossbar,s/^  assign select_load = |address_valid;$$/  assign select_load = address_valid[0];/)

$(FORMAL_MUTANTS)/pce_gating_lane_damaged.sv: rtl/sector/pce_gating_lane.sv
	$(call formal_mutant,$<,pce_gating_lane,s/^  assign stage_load = {valid\[2:0\]$(formal_comma) in_valid};$$/  assign stage_load = {valid[3:1]$(formal_comma) in_valid};/)

$(FORMAL_MUTANTS)/pce_presort_damaged.sv: rtl/sector/pce_presort.sv
	$(call formal_mutant,$<,pce_presort,s/^    .enable      (group_active)$(formal_comma)$$/    .enable      (group_active \&\& candidate_valid[0])$(formal_comma)/)

$(FORMAL_MUTANTS)/pce_sorter_damaged.sv: rtl/sector/pce_sorter.sv
	$(call formal_mutant,$<,pce_sorter,s/^    if (group_active) begin$$/    if (1'\''b1) begin/)

$(FORMAL_MUTANTS)/pce_result_send_damaged.sv: rtl/sector/pce_result_send.sv
	$(call formal_mutant,$<,pce_result_send,s/^    if (result_taken) begin$$/    if (1'\''b1) begin/)

$(FORMAL_MUTANTS)/pce_bank_arbiter_damaged.sv: rtl/sector/pce_bank_arbiter.sv
	$(call formal_mutant,$<,pce_bank_arbiter,s/^  assign data_load = test_active || write_valid;$$/  assign data_load = write_valid;/)

$(FORMAL_MUTANTS)/pce_mbist_damaged.sv: rtl/sector/pce_mbist.sv
	$(call formal_mutant,$<,pce_mbist,s/^    .enable      (busy || mbist_start || !rst_n)$(formal_comma)$$/    .enable      (busy || mbist_start)$(formal_comma)/)

# The crossbar with the force bit also on its select gate's enable, kept
# under its own module name for the partition check
$(FORMAL_MUTANTS)/fanout/pce_crossbar.sv: rtl/sector/pce_crossbar.sv
	@mkdir -p $(dir $@)
	sed -e 's/^  assign select_load = |address_valid;$$/  assign select_load = |address_valid || gates_open;/' $< > $@
	@changed=$$(diff $< $@ | grep -c '^>' || true); \
	if [[ $$changed -ne 1 ]]; then \
	  echo "formal: $@ differs from $< in $$changed lines, not 1"; rm -f $@; exit 1; \
	fi

# Bit 6 of the fourth first-half entry stuck at 1 on the OR of the third
# output entry, and on that of the fourth for the failing case
merge_or = s/^          best\[k\] = best\[k\] | m3_first\[i\];$$/          best[k] = best[k] | (m3_first[i] | ((k == $(1) \&\& i == 3) ? 32'\''h40 : 32'\''h0));/

$(FORMAL_MUTANTS)/pce_result_merge_mutant.sv: rtl/top/pce_result_merge.sv
	$(call formal_mutant,$<,pce_result_merge,$(call merge_or,2))

$(FORMAL_MUTANTS)/pce_result_merge_fourth.sv: rtl/top/pce_result_merge.sv
	$(call formal_mutant,$<,pce_result_merge,$(call merge_or,3))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call formal_sby,FILE,TASK,EXPECTED) runs one task of FILE in
# $(FORMAL)/NAME_TASK and passes only on the EXPECTED status, PASS or FAIL.
# A FAIL must leave a counterexample, and an error, a time-out or an
# undecided proof never passes.
define formal_sby
	@work=$(FORMAL)/$(basename $(notdir $(1)))_$(2); \
	start=$$(date +%s); \
	TMPDIR=/tmp timeout $(FORMAL_WALL) sby -f -d $$work $(1) $(2) > $$work.log 2>&1 || true; \
	status=$$(cut -d' ' -f1 $$work/status 2>/dev/null || echo none); \
	seconds=$$(( $$(date +%s) - start )); \
	if [[ $$status == $(3) && ( $(3) == PASS || -f $$work/engine_0/trace.vcd ) ]]; then \
	  echo "formal $(basename $(notdir $(1))) $(2): $$status as expected, $$seconds s"; \
	else \
	  echo "formal $(basename $(notdir $(1))) $(2): $$status, expected $(3), see $$work.log"; \
	  exit 1; \
	fi
endef

# $(call formal_equiv,CANDIDATE,RUN,EXPECTED) proves the result merge against
# CANDIDATE with registers paired, and passes only on the EXPECTED outcome,
# PASS or FAIL. A FAIL must come from an unproven point, not from an error.
define formal_equiv
	@log=$(FORMAL)/merge_select_$(2).log; \
	status=0; \
	CANDIDATE=$(1) TMPDIR=/tmp timeout $(FORMAL_WALL) yosys -q -l $$log -c tests/formal/merge_select.tcl \
	  > /dev/null 2>&1 || status=$$?; \
	if [[ $$status -eq 0 ]] && grep -q 'Equivalence successfully proven' $$log; then \
	  result=PASS; \
	elif grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $$log; then \
	  result=FAIL; \
	else \
	  result=ERROR; \
	fi; \
	grep -A2 '^Found [0-9]* \$$equiv cells' $$log | tail -n 2; \
	if [[ $$result == $(3) ]]; then \
	  echo "formal merge_select $(2): $$result as expected"; \
	else \
	  echo "formal merge_select $(2): $$result, expected $(3), see $$log"; \
	  exit 1; \
	fi
endef

# $(call formal_fanout,CROSSBAR,RUN,EXPECTED) checks in the partition's RTL,
# with CROSSBAR in place of the crossbar, that the clock gate force bit
# drives only the force inputs of the clock gates. A FAIL must come from a
# failed selection check, not from an error.
define formal_fanout
	@log=$(FORMAL)/gates_fanout_$(2).log; \
	mkdir -p $(FORMAL); \
	status=0; \
	CROSSBAR=$(1) TMPDIR=/tmp timeout $(FORMAL_WALL) yosys -q -l $$log -c tests/formal/gates_fanout.tcl \
	  > /dev/null 2>&1 || status=$$?; \
	if [[ $$status -eq 0 ]]; then \
	  result=PASS; \
	elif grep -q 'ERROR: Assertion failed: selection' $$log; then \
	  result=FAIL; \
	else \
	  result=ERROR; \
	fi; \
	if [[ $$result == $(3) ]]; then \
	  echo "formal gates_fanout $(2): $$result as expected"; \
	else \
	  echo "formal gates_fanout $(2): $$result, expected $(3), see $$log"; \
	  exit 1; \
	fi
endef

FORMAL_SBY_INPUTS := $(FORMAL_MUTANTS)/pce_mbist_mutant.sv $(FORMAL_MUTANTS)/pce_crossbar_mutant.sv \
                     $(FORMAL_MUTANTS)/pce_bank_arbiter_mutant.sv $(FORMAL_MUTANTS)/pce_window_walk_word.sv \
                     $(addprefix $(FORMAL_MUTANTS)/pce_window_walk_,end.sv every.sv hold.sv) \
                     $(patsubst %,$(FORMAL_MUTANTS)/%_damaged.sv,pce_query_queue pce_window_walk \
                       pce_crossbar pce_gating_lane pce_presort pce_sorter pce_result_send \
                       pce_bank_arbiter pce_mbist) \
                     $(FORMAL_MUTANTS)/fanout/pce_crossbar.sv

formal-mutants: $(FORMAL_SBY_INPUTS) $(FORMAL_MUTANTS)/pce_result_merge_mutant.sv \
                $(FORMAL_MUTANTS)/pce_result_merge_fourth.sv

# The equivalence targets of the synthesized merge lie with the tool set-up.
formal-survivors: formal-mutants
	$(MAKE) --no-print-directory equiv-merge-survivor
	$(call formal_equiv,$(FORMAL_MUTANTS)/pce_result_merge_mutant.sv,mutant,PASS)
	$(call formal_sby,tests/formal/crossbar_reset.sby,proof,PASS)
	$(call formal_sby,tests/formal/mbist_start_clear.sby,proof,PASS)
	$(call formal_sby,tests/formal/window_walk_step.sby,end_step,PASS)
	$(call formal_sby,tests/formal/window_walk_step.sby,every_step,PASS)
	$(call formal_sby,tests/formal/bank_read.sby,walk,PASS)
	$(call formal_sby,tests/formal/bank_read.sby,arbiter,PASS)
	$(call formal_fanout,rtl/sector/pce_crossbar.sv,rtl,PASS)
	$(call formal_sby,tests/formal/gates.sby,queue,PASS)
	$(call formal_sby,tests/formal/gates.sby,walk,PASS)
	$(call formal_sby,tests/formal/gates.sby,crossbar,PASS)
	$(call formal_sby,tests/formal/gates.sby,lane,PASS)
	$(call formal_sby,tests/formal/gates.sby,presort,PASS)
	$(call formal_sby,tests/formal/gates.sby,sorter,PASS)
	$(call formal_sby,tests/formal/gates.sby,result,PASS)
	$(call formal_sby,tests/formal/gates.sby,arbiter,PASS)
	$(call formal_sby,tests/formal/gates.sby,mbist,PASS)

# Each case must fail: the fourth output entry, a reset of two cycles, an
# MBIST start during a run, once on the empty pipeline and once on the ports
# of both copies, the positions stepping in every cycle with a hold during a
# walk, the positions stepping during a hold, a walk whose last lane reads
# another word of a shared bank, the arbiter's mutant with free reads, the
# force bit on the crossbar's select enable, and each unit with a gate that
# misses a load.
formal-survivors-cases: formal-mutants
	$(MAKE) --no-print-directory equiv-merge-survivor-case
	$(call formal_equiv,$(FORMAL_MUTANTS)/pce_result_merge_fourth.sv,fourth,FAIL)
	$(call formal_sby,tests/formal/crossbar_reset.sby,short_reset,FAIL)
	$(call formal_sby,tests/formal/mbist_start_clear.sby,restart,FAIL)
	$(call formal_sby,tests/formal/mbist_start_clear.sby,restart_ports,FAIL)
	$(call formal_sby,tests/formal/window_walk_step.sby,every_step_hold,FAIL)
	$(call formal_sby,tests/formal/window_walk_step.sby,hold_step,FAIL)
	$(call formal_sby,tests/formal/bank_read.sby,walk_word,FAIL)
	$(call formal_sby,tests/formal/bank_read.sby,arbiter_free,FAIL)
	$(call formal_fanout,$(FORMAL_MUTANTS)/fanout/pce_crossbar.sv,forced,FAIL)
	$(call formal_sby,tests/formal/gates.sby,queue_damaged,FAIL)
	$(call formal_sby,tests/formal/gates.sby,walk_damaged,FAIL)
	$(call formal_sby,tests/formal/gates.sby,crossbar_damaged,FAIL)
	$(call formal_sby,tests/formal/gates.sby,lane_damaged,FAIL)
	$(call formal_sby,tests/formal/gates.sby,presort_damaged,FAIL)
	$(call formal_sby,tests/formal/gates.sby,sorter_damaged,FAIL)
	$(call formal_sby,tests/formal/gates.sby,result_damaged,FAIL)
	$(call formal_sby,tests/formal/gates.sby,arbiter_damaged,FAIL)
	$(call formal_sby,tests/formal/gates.sby,mbist_damaged,FAIL)

.PHONY: formal-mutants formal-survivors formal-survivors-cases

.DEFAULT_GOAL := $(formal_default_goal)
