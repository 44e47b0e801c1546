# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 8

# Their versions go into every stage's stamp, so a new release redoes the stages.
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>&1 | head -1; done)

# SYNTHESIS
# Words after the script: design description, output folder, threads, constraints, effort. The speed grade
# and the metal revision, an edit of the speed grade's routed database, stay at medium effort, so that the
# metal edit keeps the base layers and spare places that it was routed on.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_MEDIUM = $(FAST_DESIGN_JSON) $(METAL_DESIGN_JSON)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(3) $(if $(filter $(SYNTH_MEDIUM),$(1)),medium,high)

# PLACE AND ROUTE
# One Tcl stage a call, from the project's root; the log goes to the second word.
PNR_HOOKS := tools/pnr_hooks.tcl
pnr_run = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(THREADS) -no_init -no_splash -log $(2) -exit $(1)

# SIMULATION AND EQUIVALENCE
SIM_THREADS ?= 4
SIM_FLAGS = sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
EQUIV_FLAGS := --config
