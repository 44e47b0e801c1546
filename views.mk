# HAND-OFF VIEWS
# Each revision's folder holds its abstract, constraints and timing models at both corners, with copies of
# its GDS, netlist and parasitics. Every corner is timed in a session of its own.
VIEW_REVISIONS := clu eco
VIEW_FILES := clu.lef clu.sdc clu_slow.lib clu_fast.lib clu.v clu.gds clu_slow.spef clu_fast.spef
VIEW_INPUTS := flow/views.tcl flow/common.tcl flow/settings.tcl constraints/clu_func.sdc
VIEW_LOGS := build/clu/logs

.PHONY: views check-views

views: $(foreach revision,$(VIEW_REVISIONS),$(addprefix build/$(revision)/views/,$(VIEW_FILES)))

# TIMING SESSIONS
# The slow session also writes the abstract and the constraints. The parasitics are written with the
# database, so the database stands for them.
build/%/views/clu.lef build/%/views/clu.sdc build/%/views/clu_slow.lib: build/%/final/clu.odb $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	VIEW_REVISION=$* VIEW_CORNER=slow $(call pnr_run,flow/views.tcl,$(VIEW_LOGS)/views_$*_slow.log)

build/%/views/clu_fast.lib: build/%/final/clu.odb $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	VIEW_REVISION=$* VIEW_CORNER=fast $(call pnr_run,flow/views.tcl,$(VIEW_LOGS)/views_$*_fast.log)

# COPIES
build/%/views/clu.v: build/%/final/clu.v
	@mkdir -p $(@D)
	cp $< $@

build/%/views/clu.gds: build/%/final/clu.gds
	@mkdir -p $(@D)
	cp $< $@

build/%/views/clu_slow.spef build/%/views/clu_fast.spef: build/%/final/clu.odb
	@mkdir -p $(@D)
	cp build/$*/final/clu_slow.spef build/$*/final/clu_fast.spef $(@D)/

# CHECK
# Pins of the models, the abstract and the netlist, and the fast corner against the slow one. It reads the
# views as they stand and builds nothing.
check-views:
	tclsh scripts/check_views.tcl $(addprefix build/,$(addsuffix /views,$(VIEW_REVISIONS)))
