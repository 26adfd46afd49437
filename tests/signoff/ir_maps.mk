# ============================================================================
# ir_maps.mk : bump feed points and IR drop maps
# ============================================================================

# ----------------------------------------------------------------------------
# Bump feed points of the top
# ----------------------------------------------------------------------------
# The points must lie on the straps of the layout that is signed off, so the
# file is written again from every new DEF of the top.
signoff/pce_top_bumps.toml: $(B)/pce_top/6_final.def flow/pce_top/bumps.py flow/pce_top/settings.tcl
	python3 flow/pce_top/bumps.py $< $@

signoff-pce_top release-pce_top: signoff/pce_top_bumps.toml

# ----------------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------------
IR_RUN_pce_sector ?= $(B)/signoff/pce_sector
IR_RUN_pce_top    ?= $(B)/signoff/pce_top

# Text needs Qt's font database, which the batch mode (-zz) leaves out, so
# the maps are drawn with -z on the offscreen platform.
ir-map-%: FORCE
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen klayout -z -rd run=$(IR_RUN_$*) -rd design=$* -rd out=runs \
	  -r tests/signoff/ir_map.py

ir-maps: $(addprefix ir-map-,$(LEVELS))

.PHONY: ir-maps
