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
# $(call formal_mutant,SOURCE,MODULE,EXPRESSION)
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

FORMAL_SBY_INPUTS := $(FORMAL_MUTANTS)/pce_mbist_mutant.sv $(FORMAL_MUTANTS)/pce_crossbar_mutant.sv

formal-mutants: $(FORMAL_SBY_INPUTS) $(FORMAL_MUTANTS)/pce_result_merge_mutant.sv \
                $(FORMAL_MUTANTS)/pce_result_merge_fourth.sv

# The equivalence targets of the synthesized merge lie with the tool set-up.
formal-survivors: formal-mutants
	$(MAKE) --no-print-directory equiv-merge-survivor
	$(call formal_equiv,$(FORMAL_MUTANTS)/pce_result_merge_mutant.sv,mutant,PASS)
	$(call formal_sby,tests/formal/crossbar_reset.sby,proof,PASS)
	$(call formal_sby,tests/formal/mbist_start_clear.sby,proof,PASS)

# Each case must fail: the fourth output entry, a reset of two cycles, and
# an MBIST start during a run, once on the empty pipeline and once on the
# ports of both copies.
formal-survivors-cases: formal-mutants
	$(MAKE) --no-print-directory equiv-merge-survivor-case
	$(call formal_equiv,$(FORMAL_MUTANTS)/pce_result_merge_fourth.sv,fourth,FAIL)
	$(call formal_sby,tests/formal/crossbar_reset.sby,short_reset,FAIL)
	$(call formal_sby,tests/formal/mbist_start_clear.sby,restart,FAIL)
	$(call formal_sby,tests/formal/mbist_start_clear.sby,restart_ports,FAIL)

.PHONY: formal-mutants formal-survivors formal-survivors-cases

.DEFAULT_GOAL := $(formal_default_goal)
