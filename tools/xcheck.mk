# ============================================================================
# xcheck.mk : four-state simulation commands
# ============================================================================

# $(call xcheck_sim,FILE_LIST,TOP,SEED,EXTRA_ARGUMENTS) runs a testbench in
# four states from an all-X start and prints its output.
xcheck_sim = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# Scan shift simulation of a routed level, called by the project's check as
# SCAN_SIM DUT CHAINS FILE_LIST LENGTHS SEED
SCAN_SIM := tools/scan_sim.sh
