# ============================================================================
# Makefile : builds, checks and signs off both levels
# ============================================================================
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

B       := build
THREADS ?= 4
LEVELS  := pce_sector pce_top

# The open flow's installation, which holds the kit's platform files
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/equiv.mk
PNR_RUN ?= $(PNR) -exit

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage is redone on a change of content, not of date.
FORCE:

define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# ----------------------------------------------------------------------------
# Inputs of each stage
# ----------------------------------------------------------------------------
FLOW_COMMON  := flow/setup.tcl flow/platform.tcl
# The bump map feeds sign-off only, so it is no input of a layout stage.
flow_level    = $(sort $(filter-out %/bumps.py,$(wildcard flow/$(1)/*.tcl flow/$(1)/*.py)))
sdc_level     = $(sort $(wildcard constraints/$(or $(constraint_level_$(1)),$(1))/*.sdc))

stage_inputs_floorplan = flow/floorplan.tcl flow/names.tcl flow/scan/swap.tcl
stage_inputs_pdn       = flow/pdn.tcl
stage_inputs_place     = flow/place.tcl flow/spares.tcl flow/scan/stitch.tcl
stage_inputs_cts       = flow/cts.tcl
stage_inputs_route     = flow/route.tcl
stage_inputs_eco       = flow/eco.tcl flow/hold_trim.tcl
stage_inputs_final     = flow/final.tcl flow/open_pins.py

STAGES := floorplan pdn place cts route eco final
ckpt_floorplan := 1_floorplan
ckpt_pdn       := 2_pdn
ckpt_place     := 3_place
ckpt_cts       := 4_cts
ckpt_route     := 5_route
ckpt_eco       := 5_1_eco
ckpt_final     := 6_final
prev_floorplan := synth.v
prev_pdn       := 1_floorplan.odb
prev_place     := 2_pdn.odb
prev_cts       := 3_place.odb
prev_route     := 4_cts.odb
prev_eco       := 5_route.odb
prev_final     := 5_1_eco.odb

# The top reads the partition's abstract, layout and timing views.
SECTOR_VIEWS := $(addprefix $(B)/pce_sector/views/,pce_sector.lef pce_sector.gds \
                  pce_sector_ss.lib pce_sector_tt.lib pce_sector_ff.lib)
level_extra_pce_sector :=
level_extra_pce_top     = $(SECTOR_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(B)/%/synth.stamp: FORCE
	$(call stamp,$(SYNTH_SCRIPT) $(synth_sources_$*) $(call sdc_level,$*))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call layout_stage,LEVEL,STAGE)
define layout_stage
$(B)/$(1)/$(2).stamp: FORCE $(B)/$(1)/$(prev_$(2)) $(level_extra_$(1))
	$$(call stamp,$(FLOW_COMMON) $(stage_inputs_$(2)) $(call flow_level,$(or $(design_of_$(1)),$(1))) $(call sdc_level,$(1)) $(wildcard $(PNR_HOOKS)/$(2).tcl $(PNR_HOOKS)/pre_$(2).tcl))

$(B)/$(1)/$(ckpt_$(2)).odb: $(B)/$(1)/$(2).stamp
	DESIGN=$(or $(design_of_$(1)),$(1)) BUILD_DIR=$(B)/$(1) THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/$(2).tcl > $(B)/$(1)/$(2).log 2>&1 \
	  || { tail -n 40 $(B)/$(1)/$(2).log; exit 1; }

$(1)-$(2): $(B)/$(1)/$(ckpt_$(2)).odb
.PHONY: $(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Timing views, one corner a session, and the merged GDS of a level
corner_tag_slow    := ss
corner_tag_fast    := ff
corner_tag_typical := tt

define view_rule
$(B)/$(1)/6_final_$(corner_tag_$(2)).lib: $(B)/$(1)/6_final.odb flow/view.tcl
	DESIGN=$(or $(design_of_$(1)),$(1)) BUILD_DIR=$(B)/$(1) THREADS=$(THREADS) CORNER=$(2) \
	  $(PNR_RUN) flow/view.tcl > $(B)/$(1)/view_$(2).log 2>&1 \
	  || { tail -n 40 $(B)/$(1)/view_$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach corner,slow fast typical,$(eval $(call view_rule,$(level),$(corner)))))

# The final stage writes the netlist, DEF and abstract beside its checkpoint.
# The rules below are static, not implicit, so that make never takes a view
# for an intermediate file and skips it.
$(foreach level,$(LEVELS),$(eval $(addprefix $(B)/$(level)/6_final,.v .def .lef): $(B)/$(level)/6_final.odb ;))

$(foreach level,$(LEVELS),$(B)/$(level)/6_final.gds): $(B)/%/6_final.gds: $(B)/%/6_final.odb flow/merge_gds.py
	klayout -zz -rd inputs=$(B)/$*/6_final_gds.txt -r flow/merge_gds.py > $(B)/$*/gds.log 2>&1 \
	  || { tail -n 40 $(B)/$*/gds.log; exit 1; }

$(foreach level,$(LEVELS),$(eval views-$(level): $(addprefix $(B)/$(level)/6_final,_ss.lib _tt.lib _ff.lib .gds)))

# The scan stitch of the place stage writes each level's chain list.
$(foreach level,$(LEVELS),$(eval $(B)/$(level)/scan_chains.txt: $(B)/$(level)/3_place.odb ;))

# Hand-off views of the partition under its own name, as the top reads them
$(SECTOR_VIEWS): $(B)/pce_sector/views/pce_sector%: $(B)/pce_sector/6_final%
	mkdir -p $(dir $@)
	cp $< $@

.PHONY: $(addprefix views-,$(LEVELS))

# Stream port paths of a top layout, from its sign-off run's timing tables,
# for a run record
port-report-%: FORCE
	python3 flow/eco/port_report.py $(B)/signoff/$* | tee $(B)/$*/port_report.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's set is built from its final layout and its whole sign-off
# run into $(B)/handoff/LEVEL, under the level's name. Scratch files, logs
# and check tables stay in $(B)/LEVEL/handoff.
HANDOFF           := $(B)/handoff
HANDOFF_MODES     := func mbist shift
HANDOFF_LIB_MODES := func shift
VIEW_CORNERS      := slow typical fast
VIEW_TAGS         := ss tt ff
corner_of_ss      := slow
corner_of_tt      := typical
corner_of_ff      := fast

handoff_out    = $(HANDOFF)/$(1)
handoff_work   = $(B)/$(1)/handoff
handoff_run    = $(or $(signoff_run_$(1)),$(B)/signoff/$(1))
handoff_files  = $(addprefix $(1),.gds .lef .v _pg.v $(foreach tag,$(VIEW_TAGS),_$(tag).spef) \
                   $(foreach mode,$(HANDOFF_LIB_MODES),$(foreach tag,$(VIEW_TAGS),_$(mode)_$(tag).lib)) \
                   $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _scan_chains.txt \
                   _activity.tcl _power_instances.tsv _VDD_voltage.csv _VSS_voltage.csv \
                   _ir_VDD.png _ir_VSS.png)

# Each corner's extraction is written beside its flow view.
$(foreach level,$(LEVELS),$(foreach tag,$(VIEW_TAGS),$(eval $(B)/$(level)/6_final_$(tag).spef: $(B)/$(level)/6_final_$(tag).lib ;)))

# $(call handoff_copy,TARGET,SOURCE): static, so that make never takes a
# missing view for an intermediate file and skips it
define handoff_copy
$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# $(call handoff_level,LEVEL)
define handoff_level
$(call handoff_copy,$(call handoff_out,$(1))/$(1).gds,$(B)/$(1)/6_final.gds)
$(call handoff_copy,$(call handoff_out,$(1))/$(1).v,$(B)/$(1)/6_final.v)
$(call handoff_copy,$(call handoff_out,$(1))/$(1)_scan_chains.txt,$(B)/$(1)/scan_chains.txt)
$(foreach tag,$(VIEW_TAGS),$(call handoff_copy,$(call handoff_out,$(1))/$(1)_$(tag).spef,$(B)/$(1)/6_final_$(tag).spef)
)

$(call handoff_out,$(1))/$(1).lef: $(B)/$(1)/6_final.lef $(B)/$(1)/6_final.def tests/handoff/check_lef.py
	@mkdir -p $$(dir $$@) $(call handoff_work,$(1))
	python3 tests/handoff/check_lef.py $$< $(B)/$(1)/6_final.def | tee $(call handoff_work,$(1))/lef_check.log
	cp $$< $$@

$(call handoff_out,$(1))/$(1)_pg.v: $(B)/$(1)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(dir $$@) $(call handoff_work,$(1))
	DESIGN=$(or $(design_of_$(1)),$(1)) BUILD_DIR=$(B)/$(1) THREADS=$(THREADS) HANDOFF_NETLIST=$$@ \
	  $(PNR_RUN) flow/handoff_netlist.tcl > $(call handoff_work,$(1))/netlist.log 2>&1 \
	  || { tail -n 40 $(call handoff_work,$(1))/netlist.log; exit 1; }

# Power-virus figures of the level's own sign-off run
$(call handoff_copy,$(call handoff_out,$(1))/$(1)_activity.tcl,$(call handoff_run,$(1))/activity/activity.tcl)
$(call handoff_copy,$(call handoff_out,$(1))/$(1)_power_instances.tsv,$(call handoff_run,$(1))/power/instances.tsv)
$(foreach rail,VDD VSS,$(call handoff_copy,$(call handoff_out,$(1))/$(1)_$(rail)_voltage.csv,$(call handoff_run,$(1))/ir/$(rail).voltage.csv)
)

# Text needs Qt's font database, which the batch mode (-zz) leaves out.
$(addprefix $(call handoff_out,$(1))/$(1)_ir_,VDD.png VSS.png) &: $(addprefix $(call handoff_run,$(1))/, \
    report.json placement/survey.tsv ir/VDD.voltage.csv ir/VSS.voltage.csv) tests/signoff/ir_map.py
	@mkdir -p $(call handoff_work,$(1))
	QT_QPA_PLATFORM=offscreen klayout -z -rd run=$(call handoff_run,$(1)) -rd design=$(1) \
	  -rd out=$(call handoff_out,$(1)) -r tests/signoff/ir_map.py > $(call handoff_work,$(1))/ir_map.log 2>&1 \
	  || { tail -n 40 $(call handoff_work,$(1))/ir_map.log; exit 1; }
	test -s $(call handoff_out,$(1))/$(1)_ir_VDD.png && test -s $(call handoff_out,$(1))/$(1)_ir_VSS.png

$(call handoff_out,$(1))/MANIFEST: $(addprefix $(call handoff_out,$(1))/,$(call handoff_files,$(1)))
	@stray=$$$$(ls $(call handoff_out,$(1)) | grep -vxF -e MANIFEST $(addprefix -e ,$(call handoff_files,$(1))) || true); \
	  if [[ -n "$$$$stray" ]]; then echo "files outside the hand-off set: $$$$stray"; exit 1; fi
	cd $(call handoff_out,$(1)) && for file in $(call handoff_files,$(1)); do \
	  printf '%-32s %12d  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1); \
	done > MANIFEST.new && mv MANIFEST.new MANIFEST

handoff-$(1): $(call handoff_out,$(1))/MANIFEST
.PHONY: handoff-$(1)
endef

# $(call handoff_liberty,LEVEL,MODE,TAG): one corner a session, from the
# mode's constraints without port drivers
define handoff_liberty
$(call handoff_out,$(1))/$(1)_$(2)_$(3).lib: $(B)/$(1)/6_final.odb $(B)/$(1)/6_final_$(3).spef flow/view.tcl $(call sdc_level,$(1))
	@mkdir -p $$(dir $$@) $(call handoff_work,$(1))
	DESIGN=$(or $(design_of_$(1)),$(1)) BUILD_DIR=$(B)/$(1) THREADS=$(THREADS) CORNER=$(corner_of_$(3)) \
	  FLOW_SDC=constraints/$(or $(design_of_$(1)),$(1))/$(2).sdc VIEW=$(call handoff_work,$(1))/$(1)_$(2)_$(3) \
	  $(PNR_RUN) flow/view.tcl > $(call handoff_work,$(1))/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 40 $(call handoff_work,$(1))/$(1)_$(2)_$(3).log; exit 1; }
	cp $(call handoff_work,$(1))/$(1)_$(2)_$(3).lib $$@
endef

# $(call handoff_sdc,LEVEL,MODE): written with the clock-arrival reference pins
# resolved, then read back alone with the delivered netlist and parasitics
define handoff_sdc
$(call handoff_out,$(1))/$(1)_$(2).sdc: $(B)/$(1)/6_final.odb $(B)/$(1)/6_final_ss.spef $(B)/$(1)/6_final_ff.spef \
    flow/handoff.tcl flow/port_times.tcl tests/handoff/check_sdc.tcl $(call sdc_level,$(1)) \
    $(addprefix $(call handoff_out,$(1))/$(1),.v _ss.spef _ff.spef)
	@mkdir -p $$(dir $$@) $(call handoff_work,$(1))
	DESIGN=$(or $(design_of_$(1)),$(1)) BUILD_DIR=$(B)/$(1) THREADS=$(THREADS) MODE=$(2) HANDOFF_SDC=$(call handoff_work,$(1))/$(1)_$(2).sdc \
	  PORT_TIMES=$(call handoff_work,$(1))/$(2)_written.tsv \
	  $(PNR_RUN) flow/handoff.tcl > $(call handoff_work,$(1))/sdc_$(2).log 2>&1 \
	  || { tail -n 40 $(call handoff_work,$(1))/sdc_$(2).log; exit 1; }
	DESIGN=$(or $(design_of_$(1)),$(1)) MODE=$(2) THREADS=$(THREADS) SDC=$(call handoff_work,$(1))/$(1)_$(2).sdc \
	  NETLIST=$(call handoff_out,$(1))/$(1).v SPEF=$(call handoff_out,$(1))/$(1)_CORNER.spef \
	  PORT_TIMES=$(call handoff_work,$(1))/$(2)_written.tsv OUT_TIMES=$(call handoff_work,$(1))/$(2)_read.tsv \
	  $(PNR_RUN) tests/handoff/check_sdc.tcl > $(call handoff_work,$(1))/sdc_$(2)_check.log 2>&1 \
	  || { grep '^RESULT' $(call handoff_work,$(1))/sdc_$(2)_check.log; tail -n 20 $(call handoff_work,$(1))/sdc_$(2)_check.log; exit 1; }
	@grep '^RESULT' $(call handoff_work,$(1))/sdc_$(2)_check.log
	cp $(call handoff_work,$(1))/$(1)_$(2).sdc $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_LIB_MODES),$(foreach tag,$(VIEW_TAGS),\
  $(eval $(call handoff_liberty,$(level),$(mode),$(tag))))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Every target of this Makefile is secondary, so make would leave a missing
# view alone while the MANIFEST is newer than the view's own inputs.
.NOTINTERMEDIATE: $(foreach level,$(LEVELS),$(addprefix $(call handoff_out,$(level))/,$(call handoff_files,$(level))))

# Each level's abstract keeps the pins of an earlier release: LEF_PINS_REF
# names a build folder of that release, which holds LEVEL/6_final.lef.
LEF_PINS_REF ?=

define lef_pins_rule
lef-pins-$(1): $(HANDOFF)/$(1)/$(1).lef tests/handoff/compare_lef_pins.py FORCE
	@test -n "$$(LEF_PINS_REF)" || { echo "lef-pins: LEF_PINS_REF names no earlier build"; exit 1; }
	@mkdir -p $(B)/$(1)/handoff
	python3 tests/handoff/compare_lef_pins.py $$(LEF_PINS_REF)/$(1)/6_final.lef $$< > $(B)/$(1)/handoff/lef_pins.log \
	  || { cat $(B)/$(1)/handoff/lef_pins.log; exit 1; }
	@cat $(B)/$(1)/handoff/lef_pins.log
endef
$(foreach level,$(LEVELS),$(eval $(call lef_pins_rule,$(level))))

handoff: $(addprefix handoff-,$(LEVELS))

# Each check of the views must fail on a bad input.
handoff-cases: $(B)/pce_sector/6_final.def $(HANDOFF)/pce_sector/pce_sector_func.sdc $(HANDOFF)/pce_top/pce_top.lef
	@mkdir -p $(B)/pce_sector/handoff/cases
	@status=0; \
	expect_fail() { \
	  name=$$1; shift; \
	  if "$$@" > $(B)/pce_sector/handoff/cases/$$name.log 2>&1; then \
	    echo "$$name: PASSED on a bad input"; status=1; \
	  else \
	    echo "$$name: fails as it must:"; grep '^RESULT .*FAIL' $(B)/pce_sector/handoff/cases/$$name.log || echo "  no result line"; \
	  fi; \
	}; \
	expect_fail handoff_lef python3 tests/handoff/check_lef.py tests/cases/handoff_lef_bad.lef $(B)/pce_sector/6_final.def; \
	sed '0,/^    DIRECTION INPUT ;/s//    DIRECTION OUTPUT ;/' $(HANDOFF)/pce_top/pce_top.lef > $(B)/pce_sector/handoff/cases/lef_pins_bad.lef; \
	expect_fail handoff_lef_pins python3 tests/handoff/compare_lef_pins.py $(HANDOFF)/pce_top/pce_top.lef \
	  $(B)/pce_sector/handoff/cases/lef_pins_bad.lef; \
	for case in standalone load; do \
	  sdc=$$([[ $$case == standalone ]] && echo tests/cases/handoff_sdc_bad.sdc || echo $(HANDOFF)/pce_sector/pce_sector_func.sdc); \
	  extra=$$([[ $$case == load ]] && echo CHECK_CASE=tests/cases/handoff_sdc_load_bad.tcl || true); \
	  expect_fail handoff_sdc_$$case env $$extra DESIGN=pce_sector MODE=func THREADS=$(THREADS) SDC=$$sdc \
	    NETLIST=$(HANDOFF)/pce_sector/pce_sector.v SPEF=$(HANDOFF)/pce_sector/pce_sector_CORNER.spef \
	    PORT_TIMES=$(B)/pce_sector/handoff/func_written.tsv OUT_TIMES=$(B)/pce_sector/handoff/cases/$$case.tsv \
	    $(PNR_RUN) tests/handoff/check_sdc.tcl; \
	done; \
	exit $$status

.PHONY: handoff handoff-cases

# Pictures of each level
picture-%: $(B)/%/6_final.odb flow/picture.tcl
	mkdir -p runs
	STAGE=final DESIGN=$(or $(design_of_$*),$*) LEVEL=$* BUILD_DIR=$(B)/$* THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(B)/$*/picture.log 2>&1

# Congestion of the global route
congestion-%: $(B)/%/6_final.odb flow/congestion_map.py
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen klayout -z -rd build=$(B)/$* -rd design=$* -rd out=runs/$*_congestion.png \
	  -r flow/congestion_map.py > $(B)/$*/congestion_map.log 2>&1

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
SIGNOFF := signoff

function-%: FORCE
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(B)/signoff/function_$*

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
FUNCTION_JOBS   ?= 8

# ----------------------------------------------------------------------------
# Checks of a placed level
# ----------------------------------------------------------------------------
early-%: $(B)/%/3_place.odb FORCE
	$(SIGNOFF) run signoff/$*.toml --early $(B)/$*/3_place.def --out $(B)/signoff/early_$*

floorplan-check-pce_top: $(B)/pce_top/3_place.odb FORCE
	DESIGN=pce_top BUILD_DIR=$(B)/pce_top THREADS=$(THREADS) $(PNR_RUN) tests/check_floorplan_top.tcl

floorplan-check-%: $(B)/%/3_place.odb FORCE
	DESIGN=$* BUILD_DIR=$(B)/$* THREADS=$(THREADS) $(PNR_RUN) tests/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Routed levels against the pending list
# ----------------------------------------------------------------------------
flow-check-%: $(B)/%/5_1_eco.odb FORCE
	python3 tests/flow_check.py $* $(B)/$*

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
include tests/signoff/signoff.mk
include tests/signoff/ir_maps.mk
include tests/formal/formal.mk
include tools/formal_equiv.mk

SIGNOFF_JOBS ?= 8

# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv
# after a change that moves them, in place of comparing them.
SIGNOFF_ARGS ?=

signoff-%: FORCE
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(B)/signoff/$*

# The release bars, each level into a folder of its own, after make signoff
release-%: FORCE
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out $(B)/signoff/release_$*

release:
	$(MAKE) release-pce_sector
	$(MAKE) release-pce_top

signoff:
	$(MAKE) pce_sector-final views-pce_sector $(SECTOR_VIEWS)
	$(MAKE) pce_top-final views-pce_top
	$(MAKE) signoff-pce_sector
	$(MAKE) signoff-pce_top
	$(MAKE) equiv-synth-pce_sector equiv-synth-pce_top equiv-pce_sector equiv-pce_top equiv-cases
	$(MAKE) handoff
	$(MAKE) own-signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks need only the sources, so they run beside the layout.
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) function-pce_sector function-pce_top
	$(MAKE) own-bench_fourstate
	$(MAKE) formal-survivors formal-survivors-cases

ci-layout:
	$(MAKE) pce_sector-final views-pce_sector $(SECTOR_VIEWS)
	$(MAKE) pce_top-final
	$(MAKE) equiv-pce_sector equiv-pce_top
	$(MAKE) flow-check-pce_sector flow-check-pce_top
	$(MAKE) early-pce_sector early-pce_top
	$(MAKE) floorplan-check-pce_sector floorplan-check-pce_top

.PHONY: ci ci-function ci-layout signoff release FORCE
