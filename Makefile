SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

DESIGN_JSON := design.json
BUILD := build/clu
FINAL := $(BUILD)/final
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SDC_FUNC := constraints/clu_func.sdc
PYTHON_EXE ?= python3
FLOW_COMMON := flow/common.tcl flow/settings.tcl

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# The second revision: the RTL patched in a copy, and the layout changed by a script on the first one's.
ECO := build/eco
ECO_RTL := $(ECO)/rtl
ECO_RTL_FILES := $(addprefix $(ECO_RTL)/,$(notdir $(RTL_FILES)))
ECO_FINAL := $(ECO)/final
ECO_DESIGN_JSON := $(ECO)/design.json
ECO_PATCH := eco/late_change.patch

.PHONY: synth floorplan place picture cts route final gds layout_picture clean FORCE

synth: $(BUILD)/synth/clu.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
picture: $(BUILD)/placement.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(FINAL)/clu.odb
gds: $(FINAL)/clu.gds
layout_picture: $(FINAL)/layout.png

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs, or a tool's version, has changed.
# Each stamp holds the sums of its inputs and is rewritten only when they differ.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; md5sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.md5: $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(STAMPS)/floorplan.md5: $(BUILD)/synth/clu.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/scan_swap.md5: $(BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/pdn.md5: $(BUILD)/scan_swap.odb flow/pdn.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/global.md5: $(BUILD)/pdn.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/stitched.md5: $(BUILD)/global.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/placed.md5: $(BUILD)/stitched.odb flow/repair_place.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/cts.md5: $(BUILD)/placed.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/route.md5: $(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/final.md5: $(BUILD)/route.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/gds.md5: $(FINAL)/clu.def flow/gds.py flow/settings.tcl

# SYNTHESIS
$(BUILD)/synth/clu.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	$(call synth_run,$(DESIGN_JSON),$(@D),$(SDC_FUNC)) 2>&1 | tee $(LOGS)/synth.log

# LAYOUT THROUGH PLACEMENT
# Each stage reads the last stage's database and writes its own database and DEF.
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS)
	$(call pnr_run,flow/floorplan.tcl,$(LOGS)/floorplan.log)

$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.md5
	$(call pnr_run,flow/scan_swap.tcl,$(LOGS)/scan_swap.log)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.md5
	$(call pnr_run,flow/pdn.tcl,$(LOGS)/pdn.log)

$(BUILD)/global.odb: $(STAMPS)/global.md5
	$(call pnr_run,flow/place.tcl,$(LOGS)/place.log)

$(BUILD)/stitched.odb: $(STAMPS)/stitched.md5
	$(call pnr_run,flow/scan_stitch.tcl,$(LOGS)/scan_stitch.log)

$(BUILD)/placed.odb: $(STAMPS)/placed.md5
	$(call pnr_run,flow/repair_place.tcl,$(LOGS)/repair_place.log)

# CLOCK TREE, ROUTING AND FINAL VIEWS
# The congestion picture is drawn from the global-route DEF once the routing stage has run.
$(BUILD)/cts.odb: $(STAMPS)/cts.md5
	$(call pnr_run,flow/cts.tcl,$(LOGS)/cts.log)

$(BUILD)/route.odb: $(STAMPS)/route.md5
	$(call pnr_run,flow/route.tcl,$(LOGS)/route.log)
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/congestion_picture.tcl 2>&1 | tee $(LOGS)/congestion_picture.log

$(FINAL)/clu.odb $(FINAL)/clu.def $(FINAL)/clu.v &: $(STAMPS)/final.md5
	$(call pnr_run,flow/finish.tcl,$(LOGS)/finish.log)

$(FINAL)/clu.gds: $(STAMPS)/gds.md5
	$(PYTHON_EXE) flow/gds.py $(FINAL)/clu.def $@ 2>&1 | tee $(LOGS)/gds.log

# LATE CHANGE
# The frozen RTL is patched in a copy, and the patched copy is synthesized for the sign-off of the second
# revision. The layout change itself is a script on the frozen routed database.

.PHONY: eco_rtl eco_synth eco eco_gds eco_picture

eco_rtl: $(ECO_DESIGN_JSON)
eco_synth: $(ECO)/synth/clu.v
eco: $(ECO_FINAL)/clu.odb
eco_gds: $(ECO_FINAL)/clu.gds
eco_picture: $(ECO_FINAL)/layout.png $(ECO_FINAL)/change.png

$(STAMPS)/eco_rtl.md5: $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCH)
$(STAMPS)/eco_synth.md5: $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(STAMPS)/eco.md5: $(FINAL)/clu.odb flow/eco.tcl $(FLOW_COMMON) $(SDC_FUNC) $(PNR_HOOKS)
$(STAMPS)/eco_gds.md5: $(ECO_FINAL)/clu.def flow/gds.py flow/settings.tcl

$(ECO_DESIGN_JSON): $(STAMPS)/eco_rtl.md5
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_RTL) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + "/" + f.split("/")[-1] for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(ECO_RTL) $@

$(ECO_RTL_FILES): $(ECO_DESIGN_JSON) ;

$(ECO)/synth/clu.v: $(STAMPS)/eco_synth.md5
	@mkdir -p $(LOGS)
	$(call synth_run,$(ECO_DESIGN_JSON),$(@D),$(SDC_FUNC)) 2>&1 | tee $(LOGS)/eco_synth.log

$(ECO_FINAL)/clu.odb $(ECO_FINAL)/clu.def $(ECO_FINAL)/clu.v &: $(STAMPS)/eco.md5
	@mkdir -p $(LOGS)
	$(call pnr_run,flow/eco.tcl,$(LOGS)/eco.log)

$(ECO_FINAL)/clu.gds: $(STAMPS)/eco_gds.md5
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL)/clu.def $@ 2>&1 | tee $(LOGS)/eco_gds.log

$(ECO_FINAL)/layout.png: $(ECO_FINAL)/clu.def flow/layout_picture.tcl
	FINAL_DIR=$(ECO_FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_picture.tcl 2>&1 \
	    | tee $(LOGS)/eco_layout_picture.log

$(ECO_FINAL)/change.png: $(ECO_FINAL)/clu.def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/eco_picture.tcl 2>&1 | tee $(LOGS)/eco_picture.log

# PICTURES
$(BUILD)/placement.png: $(BUILD)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

$(FINAL)/layout.png: $(FINAL)/clu.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_picture.tcl 2>&1 | tee $(LOGS)/layout_picture.log

clean::
	rm -rf $(BUILD) $(ECO)

-include tests/tests.mk
include ci.mk
include tools/equiv_cell.mk
include views.mk

# TOP-LEVEL TESTBENCH
# Every run listed in the design description, from the project's root. The kit's clock-gate model needs
# its specify block, so the file list starts with a behavioural one.
BENCH_DIR := build/bench
BENCH_LIST := $(BENCH_DIR)/files.f
BENCH_CLOCK_GATE := tests/array/ICGx2_ASAP7_75t_R.v
BENCH_SEED ?= 1
BENCH_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) 2>/dev/null)
BENCH_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON) 2>/dev/null)
VERILATOR ?= verilator

bench_list = mkdir -p $(BENCH_DIR) && python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + d["files"] + d["bench"]["files"]))' $(DESIGN_JSON) $(BENCH_CLOCK_GATE) > $(BENCH_LIST)
bench_verdict = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: bench bench-sim

bench:
	$(if $(BENCH_RUNS),,$(error no bench runs found in $(DESIGN_JSON)))
	$(bench_list)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module clu_tb \
	    --Mdir $(BENCH_DIR)/obj -o clu_tb -f $(BENCH_LIST) > $(BENCH_DIR)/build.log 2>&1
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/run_$${run#+test=}.log; \
	    $(BENCH_DIR)/obj/clu_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && $(call bench_verdict,$$log) \
	        || { tail -20 $$log; echo "run $$run failed"; exit 1; }; \
	    echo "$$run passed"; \
	done

bench-sim:
	$(if $(BENCH_RUNS),,$(error no bench runs found in $(DESIGN_JSON)))
	$(bench_list)
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/sim_$${run#+test=}.log; \
	    $(SIM) $(SIM_FLAGS) -f $(BENCH_LIST) --top clu_tb --seed $(BENCH_SEED) $$run +period_ns=$(BENCH_PERIOD_NS) \
	        > $$log 2>&1 && $(call bench_verdict,$$log) || { tail -20 $$log; echo "run $$run failed"; exit 1; }; \
	    echo "$$run passed"; \
	done

# SIGN-OFF
# The whole sign-off run on each revision's final layout, then the project's own checks of what it does not
# measure. Every step runs, and a lane fails at the end if any of its steps failed. SIGNOFF_FLAGS passes
# --record or --release to both runs. With SIGNOFF_LANES=2 the two revisions run side by side, each with
# SIGNOFF_THREADS cores.
SIGNOFF_THREADS ?= 8
SIGNOFF_LANES ?= 1
SIGNOFF_OUT := build/signoff/clu
SIGNOFF_ECO_OUT := build/signoff/clu_eco
SIGNOFF_RECORD ?=
SIGNOFF_FLAGS ?= $(SIGNOFF_RECORD)

.PHONY: signoff signoff-first signoff-second

signoff: gds layout_picture eco_synth eco_gds eco_picture views
	status=0; \
	$(MAKE) -j $(SIGNOFF_LANES) signoff-first signoff-second || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

signoff-first:
	status=0; \
	signoff run signoff/clu.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-xcheck XCHECK_NETLIST=$(FINAL)/clu.v || status=1; \
	$(MAKE) equiv-final || status=1; \
	$(MAKE) test-clocks || status=1; \
	$(MAKE) test-proofs || status=1; \
	exit $$status

signoff-second:
	status=0; \
	signoff run signoff/clu_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT) || status=1; \
	TARGETS_CONFIG=signoff/clu_eco.toml TARGETS_OUT=$(ECO)/targets $(MAKE) check-targets || status=1; \
	$(MAKE) scan-shift FINAL_NETLIST=$(ECO_FINAL)/clu.v SCAN_OUT=$(ECO)/scan_shift || status=1; \
	RTL_DIR=$(ECO_RTL) $(MAKE) reset-xcheck XCHECK_NETLIST=$(ECO_FINAL)/clu.v XCHECK_OUT=$(ECO)/reset_xcheck || status=1; \
	$(MAKE) equiv-eco || status=1; \
	$(MAKE) test-clocks-eco || status=1; \
	$(MAKE) test-proofs-eco || status=1; \
	exit $$status
