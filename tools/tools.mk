# ============================================================================
# tools.mk : tool commands and synthesis rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# Layout steps that only laypnr has, sourced by the flow's hooks
PNR_HOOKS := tools/hooks

# ----------------------------------------------------------------------------
# Sources of each level, package first
# ----------------------------------------------------------------------------
RTL_PACKAGE ?= rtl/common/pce_pkg.sv
RTL_COMMON  ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
RTL_SECTOR  ?= $(sort $(wildcard rtl/sector/*.sv))
RTL_TOP     ?= $(sort $(wildcard rtl/top/*.sv))

# The top reads the partition's sources only for its ports: the partition
# is a black box there.
synth_sources_pce_sector = $(RTL_COMMON) $(RTL_SECTOR)
synth_sources_pce_top    = $(RTL_COMMON) $(RTL_TOP) $(RTL_SECTOR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
B ?= build

# $(call synth_level,LEVEL) writes $(B)/LEVEL/synth.v, synth.log, the
# reports and the stages folder for the equivalence check.
define synth_level
	@mkdir -p $(B)/$(1)
	@rm -rf $(B)/$(1)/stages $(B)/$(1)/synth.v
	$(SYNTH) $(SYNTH_SCRIPT) $(or $(synth_script_level_$(1)),$(1)) $(B)/$(1) $(synth_sources_$(1)) \
	  > $(B)/$(1)/synth.log 2>&1 || { tail -n 40 $(B)/$(1)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(B)/$(1)/synth.log || true
endef

# A level is synthesized again when the content stamp of its sources,
# constraints and script changes; the Makefile writes the stamp.
$(B)/%/synth.v: $(B)/%/synth.stamp
	$(call synth_level,$*)
