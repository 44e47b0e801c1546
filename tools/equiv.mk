# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own folder. It therefore runs in
# the real build folder, and the job files name every input from there, one folder down.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_REF := $(EQUIV_DIR)/clu_ref.v
EQUIV_THREADS := 4
equiv_run = cd "$$(readlink -f $(BUILD))" && $(EQUIV) $(EQUIV_FLAGS) $(CURDIR)/$(1)

# LIBRARIES
# Copied, because the job files can only name them below the build folder.
EQUIV_LIB_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIB_NAMES := $(foreach vt,LVT SLVT,asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 \
    SIMPLE_$(vt)_SS_nldm_211120,asap7sc7p5t_$(group).lib.gz)) \
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeram7_64x256.lib fakeram7_128x64.lib
EQUIV_LIBS := $(addprefix $(EQUIV_DIR)/lib/,$(EQUIV_LIB_NAMES))

$(EQUIV_DIR)/lib/%: $(EQUIV_LIB_SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@

# RTL REFERENCE
# The RTL ties scan_out to 0 while the layout drives it from the chains, so the port is left out. The layout
# folder's RTL is the reference: the first revision's, or the low-power derivative's with LAYOUT=lp.
$(EQUIV_REF): $(LAYOUT_DESIGN_JSON) $(LAYOUT_RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top clu --threads $(EQUIV_THREADS) \
	    --lib $(EQUIV_LIB_SOURCE)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(EQUIV_LIB_SOURCE)/fakeram7_64x256.lib --lib $(EQUIV_LIB_SOURCE)/fakeram7_128x64.lib \
	    --remove-port scan_out --findings $(EQUIV_DIR)/clu_ref.findings -o $@ $(LAYOUT_RTL_FILES)

# NETLIST COPIES
# scan_out becomes an inner wire, and tap cells, which have no pins, are dropped. The copy is made on
# every run from the netlist as it stands, and a missing netlist fails here. The layout targets build it.
equiv_netlist = grep -v -E '^\s*TAPCELL_\w+\s+\S+\s*\(\);$$' $(1) \
    | perl -0777 -pe 's/\n\s*scan_out,//; s/,\n\s*scan_out\)/)/; s/\n\s*output\s+(\[\d+:0\]\s+)?scan_out;/\n wire $$1scan_out;/' \
    > $(2) && ! grep -q -E '^\s*output.*\bscan_out\b' $(2)

$(EQUIV_DIR)/placed.v: FORCE
	@mkdir -p $(@D)
	$(call equiv_netlist,$(PLACED_NETLIST),$@)

$(EQUIV_DIR)/final.v: FORCE
	@mkdir -p $(@D)
	$(call equiv_netlist,$(FINAL_NETLIST),$@)

# SECOND REVISION
# The patched RTL against the changed layout's netlist, in the second revision's build folder.
ECO_EQUIV_DIR := $(ECO)/equiv
ECO_EQUIV_LIBS := $(addprefix $(ECO_EQUIV_DIR)/lib/,$(EQUIV_LIB_NAMES))
equiv_eco_run = cd "$$(readlink -f $(ECO))" && $(EQUIV) $(EQUIV_FLAGS) $(CURDIR)/$(1)

$(ECO_EQUIV_DIR)/lib/%: $(EQUIV_LIB_SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_EQUIV_DIR)/clu_ref.v: $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top clu --threads $(EQUIV_THREADS) \
	    --lib $(EQUIV_LIB_SOURCE)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(EQUIV_LIB_SOURCE)/fakeram7_64x256.lib --lib $(EQUIV_LIB_SOURCE)/fakeram7_128x64.lib \
	    --remove-port scan_out --findings $(ECO_EQUIV_DIR)/clu_ref.findings -o $@ $(ECO_RTL_FILES)

$(ECO_EQUIV_DIR)/final.v: FORCE
	@mkdir -p $(@D)
	$(call equiv_netlist,$(ECO_FINAL)/clu.v,$@)

# METAL-ONLY REVISION
# The patched RTL against the metal revision's netlist, in its own build folder.
METAL_EQUIV_DIR := $(METAL)/equiv
METAL_EQUIV_LIBS := $(addprefix $(METAL_EQUIV_DIR)/lib/,$(EQUIV_LIB_NAMES))
equiv_metal_run = cd "$$(readlink -f $(METAL))" && $(EQUIV) $(EQUIV_FLAGS) $(CURDIR)/$(1)

$(METAL_EQUIV_DIR)/lib/%: $(EQUIV_LIB_SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@

$(METAL_EQUIV_DIR)/clu_ref.v: $(METAL_DESIGN_JSON) $(METAL_RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top clu --threads $(EQUIV_THREADS) \
	    --lib $(EQUIV_LIB_SOURCE)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(EQUIV_LIB_SOURCE)/fakeram7_64x256.lib --lib $(EQUIV_LIB_SOURCE)/fakeram7_128x64.lib \
	    --remove-port scan_out --findings $(METAL_EQUIV_DIR)/clu_ref.findings -o $@ $(METAL_RTL_FILES)

# The spare flops that the edit used keep their names in the layout. In the copy each takes the instance name
# that the patched RTL's synthesis gave the register that it holds, from the edit's list
# (build/metal/registers.txt) and the register fates in the synthesis stages (ladder.txt). The hints name
# registers by these instance names, cell-type suffix included, and a bare RTL name leaves them without a
# guide, so the search finds no relation between the registers. The rule stops if a name is not found.
METAL_LADDER := $(METAL)/synth/stages/ladder.txt

$(METAL_EQUIV_DIR)/final.v: $(METAL)/synth/clu.v FORCE
	@mkdir -p $(@D)
	$(call equiv_netlist,$(METAL_FINAL)/clu.v,$@.plain)
	test -s $(METAL)/registers.txt
	awk -F '\t' 'NR == FNR { if ($$2 == "kept") instance[$$1] = $$3; next } \
	    { split($$0, word, " ") } \
	    !(word[1] in instance) { print "no kept register " word[1] " in $(METAL_LADDER)" > "/dev/stderr"; failed = 1; exit 1 } \
	    { printf "s/^(\\s*\\S+\\s+)%s \\(/$$1 . q{\\\\%s  (}/e and $$n++;\n", word[2], instance[word[1]] } \
	    END { if (!failed) print "END { exit 1 if $$n != " FNR " }" }' \
	    $(METAL_LADDER) $(METAL)/registers.txt > $(@D)/rename.pl
	perl -p $(@D)/rename.pl $@.plain > $@
