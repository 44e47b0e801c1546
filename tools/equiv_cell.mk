# LABEL CELL AGAINST THE PLAIN CELL
# The label cell's netlist is proved equal, register by register, to the plain cell written from the window
# rule and to the label cell's own RTL, so the two RTL cells are equal through it. The golden of each job
# is a design as read in word-level cells, holding the flip-flops of a netlist under their names, which is
# how the checker pairs registers. Synthesis names both cells' flip-flops by register and kind, so they pair
# as long as the two cells build each register alike.
EQUIV_CELL_DIR := build/equiv_cell
EQUIV_CELL_IN := $(EQUIV_CELL_DIR)/in
EQUIV_CELL_JOB := tools/equiv_cell.yaml
EQUIV_CELL_RTL := rtl/clu_label_cell.v
EQUIV_CELL_PLAIN ?= tests/equiv/clu_label_cell_plain.v
EQUIV_CELL_THREADS := 3

# LIBRARIES
# Copied, because the job can only name them below the checker's folder.
EQUIV_CELL_LIB_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIB_NAMES := asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(foreach group,INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 \
    SIMPLE_LVT_SS_nldm_211120,asap7sc7p5t_$(group).lib.gz)
EQUIV_CELL_LIBS := $(addprefix $(EQUIV_CELL_IN)/lib/,$(EQUIV_CELL_LIB_NAMES))

$(EQUIV_CELL_IN)/lib/%: $(EQUIV_CELL_LIB_SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS
# Registers keep their names and stored values, and the period is the core clock's.
equiv_cell_synth = $(SYNTH) --no-guess --top $(1) $(addprefix --lib ,$(EQUIV_CELL_LIBS)) --period 1176 \
    --registers keep --same-polarity --undefined fixed --provable --threads $(EQUIV_CELL_THREADS)

# Both cells are built on every run, in about a second, so that a netlist never outlives its source.
$(EQUIV_CELL_IN)/clu_label_cell.v $(EQUIV_CELL_IN)/clu_label_cell_words.v &: $(EQUIV_CELL_RTL) $(EQUIV_CELL_LIBS) FORCE
	rm -rf $(EQUIV_CELL_IN)/stages
	$(call equiv_cell_synth,clu_label_cell) --stages $(EQUIV_CELL_IN)/stages \
	    --words $(EQUIV_CELL_IN)/clu_label_cell_words.v -o $(EQUIV_CELL_IN)/clu_label_cell.v $(EQUIV_CELL_RTL) \
	    > $(EQUIV_CELL_IN)/clu_label_cell.log 2>&1 || { cat $(EQUIV_CELL_IN)/clu_label_cell.log; exit 1; }

# The plain cell's own netlist serves only to name its flip-flops.
$(EQUIV_CELL_IN)/clu_label_cell_plain_words.v: $(EQUIV_CELL_PLAIN) $(EQUIV_CELL_LIBS) FORCE
	$(call equiv_cell_synth,clu_label_cell_plain) --words $@ -o $(EQUIV_CELL_IN)/clu_label_cell_plain.v \
	    $(EQUIV_CELL_PLAIN) > $(EQUIV_CELL_IN)/clu_label_cell_plain.log 2>&1 \
	    || { cat $(EQUIV_CELL_IN)/clu_label_cell_plain.log; exit 1; }

# PROOFS
# The netlist against the label cell's RTL first, then against the plain cell. Only exit 0 passes.
.PHONY: equiv-cell FORCE

FORCE:

equiv-cell: $(EQUIV_CELL_IN)/clu_label_cell.v $(EQUIV_CELL_IN)/clu_label_cell_plain_words.v $(EQUIV_CELL_LIBS)
	sed -e '/^#/d' -e 's/clu_label_cell_plain/clu_label_cell/g' $(EQUIV_CELL_JOB) > $(EQUIV_CELL_IN)/clu_label_cell.yaml
	cd "$$(readlink -f $(EQUIV_CELL_DIR))" && $(EQUIV) $(EQUIV_FLAGS) in/clu_label_cell.yaml
	cd "$$(readlink -f $(EQUIV_CELL_DIR))" && $(EQUIV) $(EQUIV_FLAGS) $(CURDIR)/$(EQUIV_CELL_JOB)
