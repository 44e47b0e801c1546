SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

DESIGN_JSON := design.json
BUILD := build/clu
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SDC_FUNC := constraints/clu_func.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: synth floorplan place picture clean FORCE

synth: $(BUILD)/synth/clu.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
picture: $(BUILD)/placement.png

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

# PICTURE
$(BUILD)/placement.png: $(BUILD)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

clean::
	rm -rf $(BUILD)

-include tests/tests.mk
include ci.mk
