SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

DESIGN_JSON := design.json
# LAYOUT names the implementation that the layout targets build, each in a folder of its own: clu, the first
# revision, lp, the low-power derivative, or fast, its 1 GHz speed grade. The second revision is a script on
# the first one's layout.
LAYOUT ?= clu
BUILD := build/$(LAYOUT)
FINAL := $(BUILD)/final
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
export LAYOUT_DIR := $(BUILD)
BASE := build/clu
BASE_FINAL := $(BASE)/final
BASE_STAMPS := $(BASE)/stamps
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

# The low-power derivative: the second revision's RTL patched again in a copy, and laid out anew.
LP := build/lp
LP_RTL := $(LP)/rtl
LP_RTL_FILES := $(addprefix $(LP_RTL)/,$(notdir $(RTL_FILES)))
LP_DESIGN_JSON := $(LP)/design.json
LP_STAMPS := $(LP)/stamps
LP_PATCH := lp/low_power.patch

# Every layout takes the pin places of the released revisions, so that each fits the same slot.
LP_PIN_PLACES := lp/pin_places.tcl
export PIN_PLACES := $(LP_PIN_PLACES)

# The 1 GHz speed grade: the derivative's RTL patched again in a copy, and laid out anew with the core clock at
# 1.000 ns, in the derivative's slot.
FAST := build/fast
FAST_RTL := $(FAST)/rtl
FAST_RTL_FILES := $(addprefix $(FAST_RTL)/,$(notdir $(RTL_FILES)))
FAST_DESIGN_JSON := $(FAST)/design.json
FAST_STAMPS := $(FAST)/stamps
FAST_PATCH := fast/speed_grade.patch
FAST_PERIOD_NS := 1.000

# The metal-only revision: the speed grade's RTL, bench and model patched again in copies, and the layout
# changed by a script on the speed grade's routed database with its spares.
METAL := build/metal
METAL_RTL := $(METAL)/rtl
METAL_RTL_FILES := $(addprefix $(METAL_RTL)/,$(notdir $(RTL_FILES)))
METAL_DESIGN_JSON := $(METAL)/design.json
METAL_FINAL := $(METAL)/final
METAL_PATCH := metal/drop_unconverged.patch
METAL_BENCH_PATCH := metal/bench.patch
METAL_MODEL_PATCH := metal/model.patch
# bench runs added to the speed grade's
METAL_RUNS := +test=drop_traffic +test=drop_regions +test=drop_resets
# The router's scratch session runs again with other source pins for branches that it could not route clean,
# whose source landing another new wire crowds, or that meet their net only in its pin once the final DEF is read
# afresh.
METAL_ROUTE_ATTEMPTS := 1 2 3 4 5 6

# The constraints read the core clock's period from CLK_PERIOD_PS, and take 1176 ps where it is unset.
ifeq ($(LAYOUT),lp)
LAYOUT_DESIGN_JSON := $(LP_DESIGN_JSON)
LAYOUT_RTL_FILES := $(LP_RTL_FILES)
unexport CLK_PERIOD_PS FLOW_VARIANT
else ifeq ($(LAYOUT),fast)
LAYOUT_DESIGN_JSON := $(FAST_DESIGN_JSON)
LAYOUT_RTL_FILES := $(FAST_RTL_FILES)
export CLK_PERIOD_PS := 1000
export FLOW_VARIANT := fast
else
LAYOUT_DESIGN_JSON := $(DESIGN_JSON)
LAYOUT_RTL_FILES := $(RTL_FILES)
unexport CLK_PERIOD_PS FLOW_VARIANT
endif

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
# Each stamp holds the sums of its inputs and is rewritten only when they differ. Layouts built side by side
# check the same stamps, so each check writes a file of its own first.
stamp = @mkdir -p $(@D); \
	{ echo '$(TOOL_VERSIONS)'; md5sum $(sort $(filter-out FORCE,$^)); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(STAMPS)/%.md5: FORCE
	$(stamp)

ifneq ($(LAYOUT),clu)
$(BASE_STAMPS)/%.md5: FORCE
	$(stamp)
endif

ifneq ($(LAYOUT),lp)
$(LP_STAMPS)/%.md5: FORCE
	$(stamp)
endif

ifneq ($(LAYOUT),fast)
$(FAST_STAMPS)/%.md5: FORCE
	$(stamp)
endif

$(STAMPS)/synth.md5: $(LAYOUT_DESIGN_JSON) $(LAYOUT_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(STAMPS)/floorplan.md5: $(BUILD)/synth/clu.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC) $(PIN_PLACES)
$(STAMPS)/scan_swap.md5: $(BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/pdn.md5: $(BUILD)/scan_swap.odb flow/pdn.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/global.md5: $(BUILD)/pdn.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FUNC) $(if $(filter fast,$(LAYOUT)),flow/spares.tcl)
$(STAMPS)/stitched.md5: $(BUILD)/global.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/placed.md5: $(BUILD)/stitched.odb flow/repair_place.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/cts.md5: $(BUILD)/placed.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/route.md5: $(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/final.md5: $(BUILD)/route.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(STAMPS)/gds.md5: $(FINAL)/clu.def flow/gds.py flow/settings.tcl

# SYNTHESIS
$(BUILD)/synth/clu.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	$(call synth_run,$(LAYOUT_DESIGN_JSON),$(@D),$(SDC_FUNC)) 2>&1 | tee $(LOGS)/synth.log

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

$(BASE_STAMPS)/eco_rtl.md5: $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCH)
$(BASE_STAMPS)/eco_synth.md5: $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(BASE_STAMPS)/eco.md5: $(BASE_FINAL)/clu.odb flow/eco.tcl $(FLOW_COMMON) $(SDC_FUNC) $(PNR_HOOKS)
$(BASE_STAMPS)/eco_gds.md5: $(ECO_FINAL)/clu.def flow/gds.py flow/settings.tcl

$(ECO_DESIGN_JSON): $(BASE_STAMPS)/eco_rtl.md5
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_RTL) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + "/" + f.split("/")[-1] for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(ECO_RTL) $@

$(ECO_RTL_FILES): $(ECO_DESIGN_JSON) ;

$(ECO)/synth/clu.v: $(BASE_STAMPS)/eco_synth.md5
	@mkdir -p $(BASE)/logs
	$(call synth_run,$(ECO_DESIGN_JSON),$(@D),$(SDC_FUNC)) 2>&1 | tee $(BASE)/logs/eco_synth.log

$(ECO_FINAL)/clu.odb $(ECO_FINAL)/clu.def $(ECO_FINAL)/clu.v &: $(BASE_STAMPS)/eco.md5
	@mkdir -p $(BASE)/logs
	LAYOUT_DIR=$(BASE) $(call pnr_run,flow/eco.tcl,$(BASE)/logs/eco.log)

$(ECO_FINAL)/clu.gds: $(BASE_STAMPS)/eco_gds.md5
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL)/clu.def $@ 2>&1 | tee $(BASE)/logs/eco_gds.log

$(ECO_FINAL)/layout.png: $(ECO_FINAL)/clu.def flow/layout_picture.tcl
	FINAL_DIR=$(ECO_FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_picture.tcl 2>&1 \
	    | tee $(BASE)/logs/eco_layout_picture.log

$(ECO_FINAL)/change.png: $(ECO_FINAL)/clu.def flow/eco_picture.tcl flow/highlight_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/eco_picture.tcl 2>&1 | tee $(BASE)/logs/eco_picture.log

# LOW-POWER DERIVATIVE
# The second revision's patched RTL is patched again in a copy, with a clock gate before each SRAM, and the copy
# goes through synthesis and the whole layout flow in build/lp, on the same floorplan settings.

.PHONY: lp_rtl lp_synth lp_place lp lp_gds lp_picture

lp_rtl: $(LP_DESIGN_JSON)

$(LP_STAMPS)/lp_rtl.md5: $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) $(LP_PATCH)

$(LP_DESIGN_JSON): $(LP_STAMPS)/lp_rtl.md5
	rm -rf $(LP_RTL)
	mkdir -p $(LP_RTL)
	cp $(ECO_RTL_FILES) $(LP_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(LP_RTL) < $(LP_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + "/" + f.split("/")[-1] for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_DESIGN_JSON) $(LP_RTL) $@

$(LP_RTL_FILES): $(LP_DESIGN_JSON) ;

ifneq ($(LAYOUT),lp)
lp_synth: $(LP_DESIGN_JSON)
	$(MAKE) LAYOUT=lp synth

lp_place: $(LP_DESIGN_JSON)
	$(MAKE) LAYOUT=lp place picture

lp: $(LP_DESIGN_JSON)
	$(MAKE) LAYOUT=lp final

lp_gds: $(LP)/final/clu.gds

lp_picture: $(LP)/final/layout.png

$(LP)/final/layout.png: $(LP)/final/clu.def flow/layout_picture.tcl
	$(MAKE) LAYOUT=lp layout_picture

# Every target that needs the layout goes through this one rule, and the RTL copies are made here, once, so
# that layouts built side by side never build one folder or make one copy twice at the same time.
$(LP)/final/clu.odb $(LP)/final/clu.def $(LP)/final/clu.v $(LP)/final/clu.gds &: $(LP_DESIGN_JSON) FORCE
	$(MAKE) LAYOUT=lp gds
endif

# 1 GHZ SPEED GRADE
# The derivative's patched RTL is patched again in a copy, whose design description gives the 1.000 ns clock,
# and the copy goes through synthesis and the whole layout flow in build/fast, in the derivative's slot.

.PHONY: fast_rtl fast_synth fast_place fast fast_gds fast_picture fast_spares_picture

fast_rtl: $(FAST_DESIGN_JSON)

$(FAST_STAMPS)/fast_rtl.md5: $(LP_DESIGN_JSON) $(LP_RTL_FILES) $(FAST_PATCH)

$(FAST_DESIGN_JSON): $(FAST_STAMPS)/fast_rtl.md5
	rm -rf $(FAST_RTL)
	mkdir -p $(FAST_RTL)
	cp $(LP_RTL_FILES) $(FAST_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(FAST_RTL) < $(FAST_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + "/" + f.split("/")[-1] for f in d["files"]]; d["clocks"][0].update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])); json.dump(d, open(sys.argv[4], "w"), indent=2)' $(LP_DESIGN_JSON) $(FAST_RTL) $(FAST_PERIOD_NS) $@

$(FAST_RTL_FILES): $(FAST_DESIGN_JSON) ;

# METAL-ONLY REVISION
# The RTL, the bench and the model are copied and patched; the design description names the copies.
.PHONY: metal_rtl

metal_rtl: $(METAL_DESIGN_JSON)

$(FAST_STAMPS)/metal_rtl.md5: $(FAST_DESIGN_JSON) $(FAST_RTL_FILES) $(METAL_PATCH) $(wildcard $(METAL_BENCH_PATCH) $(METAL_MODEL_PATCH)) tb/clu_tb.sv $(wildcard model/*.tcl)

$(METAL_DESIGN_JSON): $(FAST_STAMPS)/metal_rtl.md5
	rm -rf $(METAL_RTL) $(METAL)/tb $(METAL)/model
	mkdir -p $(METAL_RTL) $(METAL)/tb $(METAL)/model
	cp $(FAST_RTL_FILES) $(METAL_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(METAL_RTL) < $(METAL_PATCH)
	cp tb/clu_tb.sv $(METAL)/tb/
	if [ -f $(METAL_BENCH_PATCH) ]; then patch -p1 --no-backup-if-mismatch -d $(METAL)/tb < $(METAL_BENCH_PATCH); fi
	cp model/*.tcl $(METAL)/model/
	if [ -f $(METAL_MODEL_PATCH) ]; then patch -p1 --no-backup-if-mismatch -d $(METAL)/model < $(METAL_MODEL_PATCH); fi
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + "/" + f.split("/")[-1] for f in d["files"]]; d["bench"]["files"] = [sys.argv[3] if f == "tb/clu_tb.sv" else f for f in d["bench"]["files"]]; d["model"] = sys.argv[4]; d["bench"]["plusargs"] += sys.argv[5].split(); json.dump(d, open(sys.argv[6], "w"), indent=2)' \
	    $(FAST_DESIGN_JSON) $(METAL_RTL) $(METAL)/tb/clu_tb.sv $(METAL)/model/clu_model.tcl '$(METAL_RUNS)' $@

$(METAL_RTL_FILES): $(METAL_DESIGN_JSON) ;

# The patched RTL is synthesized at 1.000 ns for the revision's equivalence. The layout is a script on the
# speed grade's routed database: the edit maps the change onto spares, the router adds the new wires in a
# session in which every other net is fixed, and the routes are spliced into the edited layout.
.PHONY: metal_synth metal metal_gds metal_picture

metal_synth: $(METAL)/synth/clu.v
metal: $(METAL_FINAL)/clu.odb
metal_gds: $(METAL_FINAL)/clu.gds
metal_picture: $(METAL_FINAL)/layout.png $(METAL_FINAL)/change.png

$(FAST_STAMPS)/metal_synth.md5: $(METAL_DESIGN_JSON) $(METAL_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(FAST_STAMPS)/metal.md5: $(FAST)/final/clu.odb flow/metal.tcl flow/metal_route.tcl flow/metal_finish.tcl \
    flow/metal_extract.tcl scripts/metal_routes.py $(FLOW_COMMON) $(SDC_FUNC) $(PNR_HOOKS)
$(FAST_STAMPS)/metal_gds.md5: $(METAL_FINAL)/clu.def flow/gds.py flow/settings.tcl

$(METAL)/synth/clu.v: $(FAST_STAMPS)/metal_synth.md5
	@mkdir -p $(METAL)/logs
	CLK_PERIOD_PS=1000 $(call synth_run,$(METAL_DESIGN_JSON),$(@D),$(SDC_FUNC)) 2>&1 | tee $(METAL)/logs/synth.log

$(METAL_FINAL)/clu.odb $(METAL_FINAL)/clu.def $(METAL_FINAL)/clu.v &: $(FAST_STAMPS)/metal.md5
	@mkdir -p $(METAL)/logs
	LAYOUT_DIR=$(FAST) CLK_PERIOD_PS=1000 $(call pnr_run,flow/metal.tcl,$(METAL)/logs/edit.log)
	rm -f $(METAL)/avoid.txt
	for attempt in $(METAL_ROUTE_ATTEMPTS); do \
	    python3 scripts/metal_routes.py scratch $(METAL)/edit.def $(METAL)/route_nets.txt $(METAL)/avoid.txt \
	        $(METAL)/scratch.def || exit 1; \
	    LAYOUT_DIR=$(FAST) $(call pnr_run,flow/metal_route.tcl,$(METAL)/logs/route_$$attempt.log) || exit 1; \
	    if python3 scripts/metal_routes.py check $(METAL)/edit.def $(METAL)/route_nets.txt $(METAL)/avoid.txt \
	            $(METAL)/scratch_drc.rpt \
	        && python3 scripts/metal_routes.py splice $(METAL)/edit.def $(METAL)/route_nets.txt $(METAL)/avoid.txt \
	            $(METAL)/scratch_routed.def $(METAL)/metal.def; then \
	        LAYOUT_DIR=$(FAST) CLK_PERIOD_PS=1000 $(call pnr_run,flow/metal_finish.tcl,$(METAL)/logs/finish.log) \
	            || exit 1; \
	        rm -f $(METAL)/check.def $(METAL)/check.odb $(METAL)/check.spef; \
	        METAL_EXTRACT_STEP=write LAYOUT_DIR=$(FAST) \
	            $(call pnr_run,flow/metal_extract.tcl,$(METAL)/logs/extract_write_$$attempt.log) || exit 1; \
	        METAL_EXTRACT_STEP=read LAYOUT_DIR=$(FAST) \
	            $(call pnr_run,flow/metal_extract.tcl,$(METAL)/logs/extract_read_$$attempt.log) || exit 1; \
	        if python3 scripts/metal_routes.py connected $(METAL)/edit.def $(METAL)/route_nets.txt \
	            $(METAL)/avoid.txt $(METAL)/check.spef; then break; fi; \
	    fi; \
	    if [ $$attempt = $(lastword $(METAL_ROUTE_ATTEMPTS)) ]; then exit 1; fi; \
	done

$(METAL_FINAL)/clu.gds: $(FAST_STAMPS)/metal_gds.md5
	$(PYTHON_EXE) flow/gds.py $(METAL_FINAL)/clu.def $@ 2>&1 | tee $(METAL)/logs/gds.log

$(METAL_FINAL)/layout.png: $(METAL_FINAL)/clu.def flow/layout_picture.tcl
	FINAL_DIR=$(METAL_FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_picture.tcl 2>&1 \
	    | tee $(METAL)/logs/layout_picture.log

$(METAL_FINAL)/change.png: $(METAL_FINAL)/clu.def flow/metal_picture.tcl flow/highlight_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/metal_picture.tcl 2>&1 | tee $(METAL)/logs/change_picture.log

# Sign-off DRC draws its windows from a seed, so the windows that the change touches are checked here: the
# kit's deck on each of them, clipped from both layouts, and no marker may be new.
.PHONY: drc-metal

drc-metal: $(FAST)/final/clu.gds $(METAL_FINAL)/clu.gds
	$(PYTHON_EXE) scripts/drc_change.py --def $(METAL_FINAL)/clu.def --jobs 3 \
	    $(FAST)/final/clu.gds $(METAL_FINAL)/clu.gds build/drc_change

ifneq ($(LAYOUT),fast)
fast_synth: $(FAST_DESIGN_JSON)
	$(MAKE) LAYOUT=fast synth

fast_place: $(FAST_DESIGN_JSON)
	$(MAKE) LAYOUT=fast place picture

fast: $(FAST_DESIGN_JSON)
	$(MAKE) LAYOUT=fast final

fast_gds: $(FAST)/final/clu.gds

fast_picture: $(FAST)/final/layout.png

$(FAST)/final/layout.png: $(FAST)/final/clu.def flow/layout_picture.tcl
	$(MAKE) LAYOUT=fast layout_picture

# The pool of spare cells that global placement added, over the cells and macros.
fast_spares_picture: $(FAST)/final/spares.png

$(FAST)/final/spares.png: $(FAST)/final/clu.def flow/spare_picture.tcl flow/highlight_picture.tcl
	@mkdir -p $(FAST)/logs
	LAYOUT_DIR=$(FAST) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/spare_picture.tcl 2>&1 \
	    | tee $(FAST)/logs/spare_picture.log

$(FAST)/final/clu.odb $(FAST)/final/clu.def $(FAST)/final/clu.v $(FAST)/final/clu.gds &: $(FAST_DESIGN_JSON) FORCE
	$(MAKE) LAYOUT=fast gds
endif

# PICTURES
$(BUILD)/placement.png: $(BUILD)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

$(FINAL)/layout.png: $(FINAL)/clu.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_picture.tcl 2>&1 | tee $(LOGS)/layout_picture.log

clean::
	rm -rf $(BASE) $(ECO) $(LP) $(FAST)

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
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DCLU_TB_PROBES=1 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module clu_tb \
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
	    $(SIM) $(SIM_FLAGS) -DCLU_TB_PROBES=1 --timescale 1ns/1ps -f $(BENCH_LIST) --top clu_tb --seed $(BENCH_SEED) \
	        $$run +period_ns=$(BENCH_PERIOD_NS) \
	        > $$log 2>&1 && $(call bench_verdict,$$log) || { tail -20 $$log; echo "run $$run failed"; exit 1; }; \
	    echo "$$run passed"; \
	done

# SIGN-OFF
# The whole sign-off run on each level's final layout, then the project's own checks of what it does not
# measure. Every step runs, and a lane fails at the end if any of its steps failed. SIGNOFF_FLAGS passes
# --record or --release to every run. SIGNOFF_LANES lanes run side by side, taken in the order of the list,
# each sign-off run with its own thread count, and a failed lane keeps no other lane from starting. Each
# run's peak resident memory is written beside its folder (build/signoff/NAME.peak), from which the lanes
# are planned.
SIGNOFF_THREADS ?= 8
SIGNOFF_LANES ?= 1
SIGNOFF_FIRST_THREADS ?= $(SIGNOFF_THREADS)
SIGNOFF_ECO_THREADS ?= $(SIGNOFF_THREADS)
SIGNOFF_LP_THREADS ?= $(SIGNOFF_THREADS)
SIGNOFF_FAST_THREADS ?= $(SIGNOFF_THREADS)
SIGNOFF_METAL_THREADS ?= $(SIGNOFF_THREADS)
SIGNOFF_ORDER ?= signoff-lp signoff-metal signoff-fast signoff-first signoff-second
SIGNOFF_OUT := build/signoff/clu
SIGNOFF_ECO_OUT := build/signoff/clu_eco
SIGNOFF_LP_OUT := build/signoff/clu_lp
SIGNOFF_FAST_OUT := build/signoff/clu_fast
SIGNOFF_METAL_OUT := build/signoff/clu_metal
signoff_run = scripts/peak_memory.sh $(2).peak signoff run $(1) -j $(3) $(SIGNOFF_FLAGS) --out $(2)
SIGNOFF_RECORD ?=
SIGNOFF_FLAGS ?= $(SIGNOFF_RECORD)

.PHONY: signoff signoff-first signoff-second signoff-lp signoff-fast signoff-metal

signoff: gds layout_picture eco_synth eco_gds eco_picture lp_gds lp_picture fast_gds fast_picture \
    fast_spares_picture metal_synth metal_gds metal_picture views
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_LANES) $(SIGNOFF_ORDER) || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

signoff-first:
	status=0; \
	$(call signoff_run,signoff/clu.toml,$(SIGNOFF_OUT),$(SIGNOFF_FIRST_THREADS)) || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-xcheck XCHECK_NETLIST=$(FINAL)/clu.v || status=1; \
	$(MAKE) equiv-final || status=1; \
	$(MAKE) test-clocks || status=1; \
	$(MAKE) test-proofs || status=1; \
	exit $$status

signoff-second:
	status=0; \
	$(call signoff_run,signoff/clu_eco.toml,$(SIGNOFF_ECO_OUT),$(SIGNOFF_ECO_THREADS)) || status=1; \
	TARGETS_CONFIG=signoff/clu_eco.toml TARGETS_OUT=$(ECO)/targets $(MAKE) check-targets || status=1; \
	$(MAKE) scan-shift FINAL_NETLIST=$(ECO_FINAL)/clu.v SCAN_OUT=$(ECO)/scan_shift || status=1; \
	RTL_DIR=$(ECO_RTL) $(MAKE) reset-xcheck XCHECK_NETLIST=$(ECO_FINAL)/clu.v XCHECK_OUT=$(ECO)/reset_xcheck || status=1; \
	$(MAKE) equiv-eco || status=1; \
	$(MAKE) test-clocks-eco || status=1; \
	$(MAKE) test-proofs-eco || status=1; \
	exit $$status

# HOLD AT MINIMUM RC
# An estimate of fast-corner hold under a minimum-RC extraction, from a sign-off run's own parasitics scaled
# down. HOLD_RUN names the run folder and HOLD_LAYOUT the layout that it timed.
HOLD_RUN ?= $(SIGNOFF_OUT)
HOLD_LAYOUT ?= $(FINAL)/clu.odb
HOLD_FACTORS ?= 0.85 0.70

.PHONY: hold-min-rc

hold-min-rc:
	HOLD_FACTORS="$(HOLD_FACTORS)" scripts/hold_min_rc.sh $(HOLD_RUN) $(HOLD_LAYOUT) build/hold_min_rc/$(notdir $(HOLD_RUN))

# POWER ON TYPICAL REGIONS
# The derivative's locked limits fix the power workload, so its power on typical regions is measured with a
# copy of its configuration that takes the first revision's limits and the typical run.
LP_TYPICAL_CONFIG := $(LP)/clu_lp_typical.toml

.PHONY: power-typical-lp

power-typical-lp:
	@mkdir -p $(LP)
	sed -e 's|signoff/clu_lp.limits.toml|signoff/clu.limits.toml|' \
	    -e 's|^mode = "func"$$|&\nworkload = "test=typical"\nfrom_ns = "traffic_start_ns"\nto_ns = "traffic_end_ns"|' \
	    signoff/clu_lp.toml > $(LP_TYPICAL_CONFIG)
	test $$(grep -c '^workload = "test=typical"$$' $(LP_TYPICAL_CONFIG)) -eq 1
	signoff run $(LP_TYPICAL_CONFIG) -j $(SIGNOFF_THREADS) --only power --out build/signoff/clu_lp_typical

signoff-lp:
	status=0; \
	$(call signoff_run,signoff/clu_lp.toml,$(SIGNOFF_LP_OUT),$(SIGNOFF_LP_THREADS)) || status=1; \
	TARGETS_CONFIG=signoff/clu_lp.toml TARGETS_OUT=$(LP)/targets $(MAKE) check-targets || status=1; \
	$(MAKE) check-slot || status=1; \
	$(MAKE) scan-shift FINAL_NETLIST=$(LP)/final/clu.v SCAN_OUT=$(LP)/scan_shift || status=1; \
	RTL_DIR=$(LP_RTL) $(MAKE) reset-xcheck XCHECK_NETLIST=$(LP)/final/clu.v XCHECK_OUT=$(LP)/reset_xcheck || status=1; \
	$(MAKE) LAYOUT=lp equiv-final || status=1; \
	$(MAKE) test-clocks-lp || status=1; \
	$(MAKE) test-proofs-lp || status=1; \
	$(MAKE) test-sram-clocks || status=1; \
	exit $$status

# The speed grade's lane: its own checks run under LAYOUT=fast, which gives the constraints the 1.000 ns clock.
signoff-fast:
	status=0; \
	$(call signoff_run,signoff/clu_fast.toml,$(SIGNOFF_FAST_OUT),$(SIGNOFF_FAST_THREADS)) || status=1; \
	$(MAKE) LAYOUT=fast check-targets TARGETS_CONFIG=signoff/clu_fast.toml TARGETS_OUT=$(FAST)/targets || status=1; \
	$(MAKE) check-slot-fast || status=1; \
	$(MAKE) scan-shift FINAL_NETLIST=$(FAST)/final/clu.v SCAN_OUT=$(FAST)/scan_shift || status=1; \
	RTL_DIR=$(FAST_RTL) $(MAKE) reset-xcheck XCHECK_NETLIST=$(FAST)/final/clu.v XCHECK_OUT=$(FAST)/reset_xcheck || status=1; \
	$(MAKE) LAYOUT=fast equiv-final || status=1; \
	$(MAKE) test-array-fast test-clocks-fast test-proofs-fast || status=1; \
	$(MAKE) test-sram-clocks SRAM_CLOCKS_NETLIST=$(FAST)/final/clu.v || status=1; \
	exit $$status

# The metal revision's lane: its layout is held to the speed grade's slot and supply wiring, and its netlist to
# the patched RTL.
signoff-metal:
	status=0; \
	$(call signoff_run,signoff/clu_metal.toml,$(SIGNOFF_METAL_OUT),$(SIGNOFF_METAL_THREADS)) || status=1; \
	$(MAKE) LAYOUT=fast check-targets TARGETS_CONFIG=signoff/clu_metal.toml TARGETS_OUT=$(METAL)/targets || status=1; \
	$(MAKE) check-slot-metal || status=1; \
	$(MAKE) scan-shift FINAL_NETLIST=$(METAL_FINAL)/clu.v SCAN_OUT=$(METAL)/scan_shift || status=1; \
	RTL_DIR=$(METAL_RTL) $(MAKE) reset-xcheck XCHECK_NETLIST=$(METAL_FINAL)/clu.v XCHECK_OUT=$(METAL)/reset_xcheck || status=1; \
	$(MAKE) equiv-metal || status=1; \
	$(MAKE) -k test-array-metal test-clocks-metal test-proofs-metal test-metal-gates || status=1; \
	$(MAKE) test-sram-clocks SRAM_CLOCKS_NETLIST=$(METAL_FINAL)/clu.v SRAM_CLOCKS_BENCH=$(METAL)/tb/clu_tb.sv || status=1; \
	exit $$status
