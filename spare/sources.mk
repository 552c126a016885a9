# release 1.4's sources and the metal-only change, each patched and synthesized
SPARE := build/spare
SPARE_SRC := $(SPARE)/src
SPARE_SYNTH := $(SPARE)/synth
SPARE_DESIGN := spare/design.json
SPARE_PATCHES := $(FIX_PATCHES) spare/revision.patch spare/reset_table.patch
SPARE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARE_DESIGN)"))["files"]))')

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_SYNTH := $(METAL)/synth
METAL_DESIGN := eco/metal/design.json
METAL_PATCHES := eco/metal/status.patch eco/metal/bench.patch
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

.PHONY: spare-sources spare-synth metal-sources metal-synth

spare-sources: $(SPARE_SRC)/ready
spare-synth: $(SPARE_SYNTH)/$(TOP).v
metal-sources: $(METAL_SRC)/ready
metal-synth: $(METAL_SYNTH)/$(TOP).v

# patched copies
$(SPARE)/src.stamp: $(SPARE_PATCHES) FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call stamp,$(RTL) $(FIX_TB_SOURCES) tb/cdu_tb.f $(SPARE_PATCHES),)

$(SPARE_SRC)/ready: $(SPARE)/src.stamp
	rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cp --parents $(RTL) $(FIX_TB_SOURCES) $(SPARE_SRC)
	for patch in $(SPARE_PATCHES); do patch -s -p0 --no-backup-if-mismatch -d $(SPARE_SRC) < $$patch || exit 1; done
	touch $@

$(METAL)/src.stamp: $(SPARE_SRC)/ready $(METAL_PATCHES) FORCE
	$(call stamp,$(SPARE_RTL) $(addprefix $(SPARE_SRC)/,$(FIX_TB_SOURCES)) $(METAL_PATCHES),)

$(METAL_SRC)/ready: $(METAL)/src.stamp
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(METAL_SRC)
	for patch in $(METAL_PATCHES); do patch -s -p0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of both copies at the speed grade's period
$(SPARE)/synth.stamp: $(SPARE_SRC)/ready FORCE
	$(call stamp,$(SPARE_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(GRADE_FUNC_SDC),$(TOP) MSHR_ENTRIES=$(MSHR_ENTRIES))

$(SPARE_SYNTH)/$(TOP).v: $(SPARE)/synth.stamp
	rm -rf $(SPARE_SYNTH) && mkdir -p $(SPARE_SYNTH)
	$(SYNTHESIZE) $(SPARE_SYNTH) $(TOP) $(GRADE_FUNC_SDC) "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(SPARE_RTL) > $(SPARE)/synth.log 2>&1
	cat $(SPARE_SYNTH)/summary.txt

$(METAL)/synth.stamp: $(METAL_SRC)/ready FORCE
	$(call stamp,$(METAL_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(GRADE_FUNC_SDC),$(TOP) MSHR_ENTRIES=$(MSHR_ENTRIES))

$(METAL_SYNTH)/$(TOP).v: $(METAL)/synth.stamp
	rm -rf $(METAL_SYNTH) && mkdir -p $(METAL_SYNTH)
	$(SYNTHESIZE) $(METAL_SYNTH) $(TOP) $(GRADE_FUNC_SDC) "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(METAL_RTL) > $(METAL)/synth.log 2>&1
	cat $(METAL_SYNTH)/summary.txt
