# TESTS OF THE MODEL AND THE LABEL ARRAY
TCLSH ?= tclsh
VERILATOR ?= verilator
SBY ?= sby
CASES_CHECK := build/model/cases_check

.PHONY: test-model test-cases test-array test-array-eco test-array-verilator test-clocks test-clocks-eco \
	test-clocks-verilator test-proofs test-proofs-eco test-array-lp test-clocks-lp test-proofs-lp \
	test-sram-clocks test-array-fast test-clocks-fast test-proofs-fast test-array-metal test-clocks-metal test-proofs-metal test-metal-gates \
	test-pclk-stop test-pclk-stop-fast

test-model:
	$(TCLSH) tests/model/model_test.tcl

# The committed cases must be exactly what the generator writes, and agree with the model.
test-cases:
	rm -rf $(CASES_CHECK)
	$(TCLSH) model/gen_cases.tcl -out $(CASES_CHECK) > /dev/null
	for case in $$(ls $(CASES_CHECK)); do diff -r tests/cases/$$case $(CASES_CHECK)/$$case || exit 1; done
	$(TCLSH) model/clu_model.tcl tests/cases/workload tests/cases/typical tests/cases/clusters tests/cases/stream_errors

# The array and tile clock tests run in the simulator; the -verilator targets build them as the sign-off
# command builds its bench.
test-array:
	ARRAY_SIM="$(SIM) $(SIM_FLAGS)" TCLSH=$(TCLSH) tests/array/run.sh -sim

test-array-verilator:
	VERILATOR=$(VERILATOR) TCLSH=$(TCLSH) tests/array/run.sh

# The second revision's RTL, with its tile gates checked closed after all-clear in the window.
test-array-eco: build/eco/design.json
	ARRAY_SIM="$(SIM) $(SIM_FLAGS)" TCLSH=$(TCLSH) tests/array/run.sh -sim -rtl build/eco/rtl -revision 2

test-array-lp: build/lp/design.json
	ARRAY_SIM="$(SIM) $(SIM_FLAGS)" TCLSH=$(TCLSH) tests/array/run.sh -sim -rtl build/lp/rtl -revision 2

test-array-fast: build/fast/design.json
	ARRAY_SIM="$(SIM) $(SIM_FLAGS)" TCLSH=$(TCLSH) tests/array/run.sh -sim -rtl build/fast/rtl -revision 2 -copies 4

test-array-metal: build/metal/design.json
	ARRAY_SIM="$(SIM) $(SIM_FLAGS)" TCLSH=$(TCLSH) tests/array/run.sh -sim -rtl build/metal/rtl -revision 2 -copies 4

# The top-level bench with probes in the tile clock gates. The sign-off bench cannot hold them, because binding
# into the design counts as reaching inside it, so they run here on the RTL of each revision.
test-clocks:
	CLOCKS_SIM="$(SIM) $(SIM_FLAGS)" tests/clocks/run.sh -sim

test-clocks-eco: build/eco/design.json
	CLOCKS_SIM="$(SIM) $(SIM_FLAGS)" tests/clocks/run.sh -sim -rtl build/eco/rtl

test-clocks-lp: build/lp/design.json
	CLOCKS_SIM="$(SIM) $(SIM_FLAGS)" tests/clocks/run.sh -sim -rtl build/lp/rtl

test-clocks-fast: build/fast/design.json
	CLOCKS_SIM="$(SIM) $(SIM_FLAGS)" tests/clocks/run.sh -sim -rtl build/fast/rtl

test-clocks-metal: build/metal/design.json
	CLOCKS_SIM="$(SIM) $(SIM_FLAGS)" tests/clocks/run.sh -sim -rtl build/metal/rtl -bench build/metal/tb/clu_tb.sv

test-clocks-verilator:
	VERILATOR=$(VERILATOR) tests/clocks/run.sh

# pclk held low around short core resets and started again across the ready level's rise, with a write set up
# at the first edges. A write refused with pslverr must not have been carried out, and one that starts 100 ns
# after the reset must be served.
test-pclk-stop:
	PCLK_STOP_SIM="$(SIM) $(SIM_FLAGS)" tests/pclk_stop/run.sh

test-pclk-stop-fast: build/fast/design.json
	PCLK_STOP_SIM="$(SIM) $(SIM_FLAGS)" tests/pclk_stop/run.sh -rtl build/fast/rtl -period 1.000

# Proofs of schedule facts that the tests lean on, each also run on a bad copy where it must fail.
test-proofs:
	SBY=$(SBY) tests/proofs/run.sh

test-proofs-eco: build/eco/design.json
	SBY=$(SBY) tests/proofs/run.sh -rtl build/eco/rtl

test-proofs-lp: build/lp/design.json
	SBY=$(SBY) tests/proofs/run.sh -rtl build/lp/rtl

test-proofs-fast: build/fast/design.json
	SBY=$(SBY) tests/proofs/run.sh -rtl build/fast/rtl

test-proofs-metal: build/metal/design.json
	SBY=$(SBY) tests/proofs/run.sh -rtl build/metal/rtl

# The low-power derivative's SRAM clock gates on a netlist, and on two copies with a broken gate that must fail.
# SRAM_CLOCKS_NETLIST=build/fast/final/clu.v checks the speed grade's, and build/metal/final/clu.v the metal
# revision's with SRAM_CLOCKS_BENCH=build/metal/tb/clu_tb.sv.
SRAM_CLOCKS_NETLIST ?= build/lp/final/clu.v

SRAM_CLOCKS_BENCH ?= tb/clu_tb.sv

test-sram-clocks:
	SRAM_CLOCKS_SIM="$(SIM) $(SIM_FLAGS)" SRAM_CLOCKS_BENCH=$(SRAM_CLOCKS_BENCH) tests/sram_clocks/run.sh $(SRAM_CLOCKS_NETLIST)

# The metal revision's routed netlist in the added bench runs, and a copy whose sequencer drop flop never sets,
# which must fail.
test-metal-gates: build/metal/design.json
	METAL_GATES_SIM="$(SIM) $(SIM_FLAGS)" tests/metal_gates/run.sh build/metal/final/clu.v build/metal/registers.txt
