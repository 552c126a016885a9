# backoff fix on both released layouts
FIX := build/fix
FIX_SRC := $(FIX)/src
FIX_RTL := $(addprefix $(FIX_SRC)/,$(RTL))
FIX_REVISIONS := fix-base fix-eco
FIX_COMMON = flow/setup.tcl eco/l2_nets.tcl eco/fix/cells.tcl
# The base's register paths read a worst slow-corner setup slack of 29 ps at the global route's estimate, so a path through the changed nets below 25 ps could become its worst.
FIX_SETTINGS = SETUP_FLOOR=25

include eco/fix/bench.mk

.PHONY: fix fix-synth fix-trial fix-nets-selftest $(FIX_REVISIONS) $(addsuffix -trial,$(FIX_REVISIONS))

fix: $(FIX_REVISIONS)
fix-trial: $(addsuffix -trial,$(FIX_REVISIONS))
fix-synth: $(FIX)/synth/$(TOP).v

# The net search must refuse the fixed netlist, whose top delay bit follows the clamp and no longer the frozen exponent.
fix-nets-selftest: $(FIX)/base/final.def
	@if python3 eco/fix/backoff_nets.py $(FIX)/base/final.v $(FIX)/selftest_nets.tcl > $(FIX)/selftest_nets.log 2>&1; then \
	    echo "FAIL: the net search accepted the fixed netlist"; exit 1; fi
	@grep -F "differs from the frozen design's exponent" $(FIX)/selftest_nets.log

# synthesis of the patched copy, for the equivalence with the final netlists
$(FIX)/synth.stamp: $(FIX_SRC)/ready FORCE
	$(call stamp,$(FIX_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES),$(TOP) MSHR_ENTRIES=$(MSHR_ENTRIES))

$(FIX)/synth/$(TOP).v: $(FIX)/synth.stamp
	rm -rf $(FIX)/synth && mkdir -p $(FIX)/synth
	$(SYNTHESIZE) $(FIX)/synth $(TOP) $(FUNC_SDC) "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(FIX_RTL) > $(FIX)/synth.log 2>&1
	cat $(FIX)/synth/summary.txt

# $(1) is the revision, $(2) its folder, $(3) the routed database it starts from, $(4) the folder of that layout's
# final DEF and netlist, and $(5) its functional SDC
define fix_layout
$(1): $(2)/final.gds $(2)/final.def

$(1)-trial: $(2)/2_global_route.odb
	grep -E "^(count bit|delay top bit|[0-9]+ (cells added|patterns)|backoff_fix.* legalized|paths through|judged:)" \
	    $(2)/backoff_nets.log $(2)/1_patch.log $(2)/2_global_route.log

# nets of the count, INIT and the delay, found in the netlist of the start layout
$(2)/backoff_nets.stamp: $(4)/final.def FORCE
	$$(call stamp,$(4)/final.v eco/fix/backoff_nets.py,)

$(2)/backoff_nets.tcl: $(2)/backoff_nets.stamp
	python3 eco/fix/backoff_nets.py $(4)/final.v $$@.new > $(2)/backoff_nets.log 2>&1 || { cat $(2)/backoff_nets.log; exit 1; }
	mv $$@.new $$@

# new cells beside the delay's top bit
$(2)/1_patch.stamp: $(3) $(2)/backoff_nets.tcl FORCE
	$$(call stamp,$(3) $(2)/backoff_nets.tcl $(FIX_COMMON) eco/fix/patch.tcl,)

$(2)/1_patch.odb: $(2)/1_patch.stamp
	SDC=$(5) BACKOFF_NETS=$(2)/backoff_nets.tcl IN=$(3) OUT=$$@ $(LAYOUT) eco/fix/patch.tcl > $(2)/1_patch.log 2>&1

# incremental global route of the changed nets, where the fix is judged
$(2)/2_global_route.stamp: $(2)/1_patch.odb FORCE
	$$(call stamp,$$< $(FIX_COMMON) eco/fix/global_route.tcl $(5) constraints/cdu_block.sdc,$(CORNERS) $(ROUTE_SETTINGS) $(FIX_SETTINGS))

$(2)/2_global_route.odb: $(2)/2_global_route.stamp
	SDC=$(5) CORNERS="$(CORNERS)" $(ROUTE_SETTINGS) $(FIX_SETTINGS) CONGESTION=$(2)/2_congestion.rpt PATHS=$(2)/2_fix_paths.rpt \
	    IN=$(2)/1_patch.odb OUT=$$@ $(LAYOUT) eco/fix/global_route.tcl > $(2)/2_global_route.log 2>&1

# timing and hold repair held to the changed nets
$(2)/3_repair.stamp: $(2)/2_global_route.odb FORCE
	$$(call stamp,$$< $(FIX_COMMON) eco/fix/repair.tcl $(5) constraints/cdu_block.sdc,$(CORNERS) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS))

$(2)/3_repair.odb: $(2)/3_repair.stamp
	SDC=$(5) CORNERS="$(CORNERS)" $(REPAIR_SETTINGS) $(ROUTE_SETTINGS) CONGESTION=$(2)/3_congestion.rpt PATHS=$(2)/3_fix_paths.rpt \
	    IN=$(2)/2_global_route.odb OUT=$$@ $(LAYOUT) eco/fix/repair.tcl > $(2)/3_repair.log 2>&1

# detailed route
$(2)/4_detail_route.stamp: $(2)/3_repair.odb FORCE
	$$(call stamp,$$< $(FIX_COMMON) eco/fix/detail_route.tcl $(5) constraints/cdu_block.sdc,$(CORNERS) $(ROUTE_SETTINGS))

$(2)/4_detail_route.odb: $(2)/4_detail_route.stamp
	SDC=$(5) CORNERS="$(CORNERS)" $(ROUTE_SETTINGS) CONGESTION=$(2)/3_congestion.rpt VIOLATIONS=$(2)/4_violations.rpt \
	    SPEF=$(2)/4_detail_route.spef PATHS=$(2)/4_fix_paths.rpt IN=$(2)/3_repair.odb OUT=$$@ \
	    $(LAYOUT) eco/fix/detail_route.tcl > $(2)/4_detail_route.log 2>&1

# fill, and the database, DEF, netlist and SPEF for sign-off, as the release's finish
$(2)/final.stamp: $(2)/4_detail_route.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/finish.tcl $(5) constraints/cdu_block.sdc,$(CORNERS))

$(2)/final.def: $(2)/final.stamp
	SDC=$(5) CORNERS="$(CORNERS)" IN=$(2)/4_detail_route.odb OUT=$(2)/final.odb DEF=$$@.new NETLIST=$(2)/final.v \
	    SPEF=$(2)/final.spef $(LAYOUT) flow/finish.tcl > $(2)/final.log 2>&1
	mv $$@.new $$@

$(2)/final.gds: $(2)/final.def flow/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty='fakeregfile_.*' -rd top=$(TOP) -rd routed=$$< -rd out=$$@.new -r flow/gds.py > $(2)/gds.log 2>&1
	mv $$@.new $$@
endef

$(eval $(call fix_layout,fix-base,$(FIX)/base,$(FLOW)/10_detail_route.odb,$(FLOW),$(FUNC_SDC)))
$(eval $(call fix_layout,fix-eco,$(FIX)/eco,$(ECO)/5_detail_route.odb,$(ECO),$(ECO_FUNC_SDC)))

# project checks on both fixed layouts, as on the release's, with each revision's constraints and parasitics
.PHONY: checks-fix checks-eco-fix

checks-fix:
	$(MAKE) --no-print-directory -k -f scripts/checks.mk CHECKS=$(FIX)/checks/base CHECK_FINAL_DEF=$(FIX)/base/final.def \
	    CHECK_FINAL_NETLIST=$(FIX)/base/final.v $(foreach corner,$(CHECK_CORNERS),CHECK_SPEF_$(corner)=$(FIX_SPEF_fix_$(corner))) \
	    check-slvt check-clock-slew check-scan-shift check-xprop

checks-eco-fix:
	$(MAKE) --no-print-directory -k -f scripts/checks.mk CHECKS=$(FIX)/checks/eco CHECK_BASE_DEF=$(FLOW)/final.def \
	    CHECK_ECO_DEF=$(FIX)/eco/final.def CHECK_FINAL_DEF=$(FIX)/eco/final.def CHECK_FINAL_NETLIST=$(FIX)/eco/final.v \
	    CHECK_SDC_func=$(ECO_FUNC_SDC) $(foreach corner,$(CHECK_CORNERS),CHECK_SPEF_$(corner)=$(FIX_SPEF_eco_fix_$(corner))) \
	    check-eco-instances check-eco-l2-pins check-slvt check-clock-slew check-scan-shift check-xprop

FIX_SPEF_fix_slow := $(HANDOFF)/fix/$(TOP)_slow.spef
FIX_SPEF_fix_typical := $(HANDOFF)/fix/work/$(TOP)_typical.spef
FIX_SPEF_fix_fast := $(HANDOFF)/fix/$(TOP)_fast.spef
FIX_SPEF_eco_fix_slow := $(HANDOFF)/eco_fix/$(TOP)_slow.spef
FIX_SPEF_eco_fix_typical := $(HANDOFF)/eco_fix/work/$(TOP)_typical.spef
FIX_SPEF_eco_fix_fast := $(HANDOFF)/eco_fix/$(TOP)_fast.spef
