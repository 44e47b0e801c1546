# CONTINUOUS INTEGRATION
OPENROAD ?= openroad
SIGNOFF ?= signoff
CI_THREADS ?= 8
SIGNOFF_CONFIG := signoff/clu.toml
PLACED_DEF := build/clu/placed.def
PLACED_NETLIST := build/clu/placed.v
FINAL_NETLIST ?= $(FINAL)/clu.v
EQUIV_JOB := tools/equiv_placed.yaml
EQUIV_FINAL_JOB := tools/equiv_final.yaml
EQUIV_ECO_JOB := tools/equiv_eco.yaml
EQUIV_METAL_JOB := tools/equiv_metal.yaml
check_run = $(OPENROAD) -threads $(CI_THREADS) -exit -no_init -no_splash

include tools/equiv.mk

.PHONY: ci ci-function ci-mutants ci-layout ci-derivatives ci-lp ci-fast ci-metal ci-early check-slot check-slot-fast check-slot-metal check-placed equiv-placed equiv-final equiv-eco equiv-metal check-floorplan check-targets scan-shift reset-xcheck

# Four lanes side by side, with a thread each for the 15 cores: the sign-off command's mutants check (7),
# its function checks (2), the design and bench checks of the derivative, the speed grade and the metal
# revision side by side at one thread each, and the layout to placement with the checks of the placed design,
# then the model, case, proof, array, tile clock and label cell tests (3). Every sign-off run starts with a
# bench build whose largest file takes one core for most of ten minutes, so the threads count in the runs
# after it, and the mutants check has the most of them. Each step of a lane runs only when the one before
# has passed. The threads are pinned, so that placement repeats exactly.
CI_MUTANTS_THREADS ?= 7
CI_FUNCTION_THREADS ?= 2
CI_DERIVATIVE_THREADS ?= 1

ci:
	$(MAKE) -j 4 ci-mutants ci-function ci-derivatives ci-layout CI_THREADS=3 SIM_THREADS=3

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage --out build/signoff/ci

# The design and bench checks of the low-power derivative, its 1 GHz speed grade and the metal revision, each
# on its patched RTL. Each copy is made from the one before, so all three are made first.
ci-derivatives: metal_rtl
	$(MAKE) -j 3 ci-lp ci-fast ci-metal

ci-lp: lp_rtl
	$(SIGNOFF) run signoff/clu_lp.toml -j $(CI_DERIVATIVE_THREADS) --only design,bench --out build/signoff/ci_lp

ci-fast: fast_rtl
	$(SIGNOFF) run signoff/clu_fast.toml -j $(CI_DERIVATIVE_THREADS) --only design,bench --out build/signoff/ci_fast

ci-metal: metal_rtl
	$(SIGNOFF) run signoff/clu_metal.toml -j $(CI_DERIVATIVE_THREADS) --only design,bench --out build/signoff/ci_metal

ci-mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_MUTANTS_THREADS) --only mutants --out build/signoff/ci_mutants

ci-layout:
	$(MAKE) place THREADS=$(CI_THREADS)
	$(MAKE) -j 1 check-placed check-floorplan
	$(MAKE) -j 1 equiv-placed ci-early
	$(MAKE) -j 1 test-model test-cases test-proofs test-array test-array-eco test-proofs-eco test-clocks \
		test-clocks-eco test-pclk-stop test-pclk-stop-fast equiv-cell

ci-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --early $(PLACED_DEF) --out build/signoff/early

# PLACED DESIGN
# Constraints that match nothing, unconstrained endpoints, illegal macros and unconnected supplies.
check-placed:
	DEF=$(PLACED_DEF) $(check_run) scripts/check_placed.tcl

# The RTL against the scan-stitched netlist, in functional mode.
equiv-placed: $(EQUIV_REF) $(EQUIV_DIR)/placed.v $(EQUIV_LIBS)
	$(call equiv_run,$(EQUIV_JOB))

check-floorplan:
	DEF=$(PLACED_DEF) $(check_run) scripts/check_floorplan.tcl

# The low-power derivative in the released second revision's slot: die, rows, pins, macro places and supply
# wiring.
check-slot:
	python3 scripts/check_slot.py $(ECO_FINAL)/clu.def $(LP)/final/clu.def

# The speed grade in the derivative's slot.
check-slot-fast:
	python3 scripts/check_slot.py $(LP)/final/clu.def $(FAST)/final/clu.def

check-slot-metal:
	python3 scripts/check_slot.py $(FAST)/final/clu.def $(METAL_FINAL)/clu.def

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

# The metal revision's netlist against its patched RTL.
equiv-metal: $(METAL)/synth/clu.v $(METAL_EQUIV_DIR)/clu_ref.v $(METAL_EQUIV_DIR)/final.v $(METAL_EQUIV_LIBS)
	$(call equiv_metal_run,$(EQUIV_METAL_JOB))

SCAN_OUT ?= build/scan_shift
scan-shift:
	scripts/scan_shift_sim $(FINAL_NETLIST) $(SCAN_OUT)

# The RTL and the synthesized netlist, unless XCHECK_NETLIST names another.
XCHECK_NETLIST ?= build/clu/synth/clu.v
XCHECK_OUT ?= build/reset_xcheck
reset-xcheck:
	XCHECK_SIM="$(SIM) $(SIM_FLAGS)" XCHECK_OUT=$(XCHECK_OUT) scripts/reset_xcheck $(XCHECK_NETLIST)
