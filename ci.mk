# CONTINUOUS INTEGRATION
OPENROAD ?= openroad
SIGNOFF ?= signoff
CI_THREADS ?= 8
SIGNOFF_CONFIG := signoff/clu.toml
PLACED_DEF := build/clu/placed.def
PLACED_NETLIST := build/clu/placed.v
FINAL_NETLIST ?= build/clu/final/clu.v
EQUIV_JOB := tools/equiv_placed.yaml
EQUIV_FINAL_JOB := tools/equiv_final.yaml
EQUIV_ECO_JOB := tools/equiv_eco.yaml
check_run = $(OPENROAD) -threads $(CI_THREADS) -exit -no_init -no_splash

include tools/equiv.mk

.PHONY: ci check-placed equiv-placed equiv-final equiv-eco check-floorplan check-targets scan-shift reset-xcheck

# Each step runs only when the one before has passed.
ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) test-model test-cases test-array test-array-eco equiv-cell
	$(MAKE) place THREADS=$(CI_THREADS)
	$(MAKE) check-placed
	$(MAKE) equiv-placed
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --early $(PLACED_DEF) --out build/signoff/early
	$(MAKE) check-floorplan

# PLACED DESIGN
# Constraints that match nothing, unconstrained endpoints, illegal macros and unconnected supplies.
check-placed:
	DEF=$(PLACED_DEF) $(check_run) scripts/check_placed.tcl

# The RTL against the scan-stitched netlist, in functional mode.
equiv-placed: $(EQUIV_REF) $(EQUIV_DIR)/placed.v $(EQUIV_LIBS)
	$(call equiv_run,$(EQUIV_JOB))

check-floorplan:
	DEF=$(PLACED_DEF) $(check_run) scripts/check_floorplan.tcl

# ROUTED DESIGN
# DEF and SDC come from the sign-off configuration. SPEF=FILE takes parasitics from a file instead of
# extracting them.
check-targets:
	$(check_run) scripts/check_targets.tcl

equiv-final: $(EQUIV_REF) $(EQUIV_DIR)/final.v $(EQUIV_LIBS)
	$(call equiv_run,$(EQUIV_FINAL_JOB))

# The second revision's netlist against the patched RTL.
equiv-eco: $(ECO)/synth/clu.v $(ECO_EQUIV_DIR)/clu_ref.v $(ECO_EQUIV_DIR)/final.v $(ECO_EQUIV_LIBS)
	$(call equiv_eco_run,$(EQUIV_ECO_JOB))

scan-shift:
	scripts/scan_shift_sim $(FINAL_NETLIST)

# The RTL and the synthesized netlist, unless XCHECK_NETLIST names another.
XCHECK_NETLIST ?= build/clu/synth/clu.v
reset-xcheck:
	XCHECK_SIM="$(SIM) $(SIM_FLAGS)" scripts/reset_xcheck $(XCHECK_NETLIST)
