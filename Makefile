include tools/tools.mk
.DEFAULT_GOAL := gds

TOP := cdu
THREADS := 4
MSHR_ENTRIES ?= 52
UTILIZATION ?= 50
ASPECT ?= 6
PLACE_DENSITY ?= 0.60
OUTLINE ?= 337.068 56.430

FLOW := build/flow
R12 := build/r12
FUNC_SDC := constraints/cdu_func.sdc
ECO_FUNC_SDC := constraints/cdu_eco_func.sdc
SHIFT_SDC := constraints/cdu_shift.sdc
# the floorplan revision's and the speed grade's constraints count only in the stamps of the stages that read them
SDC_FILES := $(filter-out constraints/cdu_eco_% constraints/%_6400_func.sdc,$(wildcard constraints/*.sdc))
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export THREADS FLOW_HOME
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final gds handoff layout-image signoff ci ci-function ci-fix ci-floorplan ci-selftest timing FORCE
.PHONY: r12 r12-floorplan r12-place r12-cts r12-route r12-layout-image checks-r12

synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/4_pdn.odb
place: $(FLOW)/6_detail_place.odb
cts: $(FLOW)/8_cts_repair.odb
route: $(FLOW)/10_detail_route.odb
final: $(FLOW)/final.def
gds: $(FLOW)/final.gds
layout-image: $(FLOW)/layout.png
r12: $(R12)/final.gds $(R12)/final.def
r12-floorplan: $(R12)/4_pdn.odb
r12-place: $(R12)/6_detail_place.odb
r12-cts: $(R12)/8_cts_repair.odb
r12-route: $(R12)/10_detail_route.odb
r12-layout-image: $(R12)/layout.png
ci: ci-function gate-early gate-bench-selftest gate-mutant-proof gate-bench gate-check placed-check-selftest gate-equivalence \
    ci-floorplan ci-selftest

# content stamps: a stage runs again only when the bytes of its inputs or its settings change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
# The RTL is copied as synthesis reads it, and the equivalence check takes the same copy.
SNAPSHOT = $(addprefix $(FLOW)/synth/rtl/,$(RTL))

$(FLOW)/synth.stamp: FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES),$(TOP) MSHR_ENTRIES=$(MSHR_ENTRIES))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.stamp
	rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth/rtl
	cp --parents $(RTL) $(FLOW)/synth/rtl
	$(SYNTHESIZE) $(FLOW)/synth $(TOP) $(FUNC_SDC) "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(SNAPSHOT) > $(FLOW)/synth.log 2>&1
	cat $(FLOW)/synth/summary.txt

# settings of the base layout, by stage
SYNC_ENV = SYNCHRONIZERS=$(FLOW)/synth/synchronizers.txt
CORNERS := slow fast

# The script builds the trunk and its taps, and the tree builder the subtrees below them.
CTS_SETTINGS = CTS_TAP_PITCH=50 CTS_TRUNK_REACH=70 CTS_TRUNK_LAYERS=M6-M7 \
    CTS_TRUNK_BUFFER=BUFx24_ASAP7_75t_R CTS_GATE_BUFFER=BUFx12f_ASAP7_75t_R CTS_MACRO_BUFFER=BUFx12f_ASAP7_75t_R \
    CTS_BUFFERS="BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R" \
    CTS_SIZES="BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24" \
    CTS_MAX_SLEW=40 CTS_SLEW_AIM=50 CTS_SLEW_LIMIT=60 CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=20 CTS_MAX_SKEW=30 \
    CTS_BUFFER_DISTANCE=15
# Hold margins cover what the flow's parasitics miss against sign-off's, measured endpoint by endpoint on the frozen layout at the fast corner: placement estimates read up to 13.6 ps more hold slack, the routed extraction up to 8.5 ps.
REPAIR_SETTINGS = SETUP_MARGIN=10 HOLD_MARGIN=14 ROUTED_HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=30
ROUTE_SETTINGS = ROUTE_ADJUST_M2=0.4 ROUTE_ADJUST_M3=0.3 ROUTE_ADJUST_M4=0.1 ROUTE_ITERATIONS=100 ROUTE_THREADS=8

# release 1.2: release 1.1's netlist placed again, with a clock tree script of its own
# Its timing repair and routing read the floorplan revision's constraints, so that the base already meets the revision's snoop budgets before the revision is applied.
R12_SYNTH := build/fix/synth
CLOCK_TREE_SCRIPT_R12 ?= flow/clock_tree_r12.tcl
UTILIZATION_R12 ?= $(UTILIZATION)
ASPECT_R12 ?= $(ASPECT)
OUTLINE_R12 ?= $(OUTLINE)
PLACE_DENSITY_R12 ?= $(PLACE_DENSITY)
# The trunk is an H-tree of BUFx24 on a line north of the macro row down to 16 taps. Below each tap, branch buffers feed leaf buffers and clock gates, each at the centre of its own group of flops, and port registers have leaves of their own. Branches, leaves and gates are LVT, whose internal energy is 10 to 20% below SLVT's, and the port registers' leaves stay SLVT, so that they run ahead of the others. The L2 bus is left out of them, because in the floorplan revision its 215 to 271 um of wire make its inputs setup-critical.
CTS_SETTINGS_R12 = CTS_TAP_PITCH=21 CTS_TRUNK_REACH=90 CTS_TRUNK_LAYERS=M6-M7 CTS_TRUNK_CLEARANCE=5 CTS_ESTIMATE_LAYER=M3 \
    CTS_TRUNK_BUFFER=BUFx24_ASAP7_75t_SL CTS_TAP_BUFFER=BUFx24_ASAP7_75t_SL CTS_TAP_FANOUT=10 \
    CTS_BRANCH_BUFFER=BUFx16f_ASAP7_75t_L CTS_BRANCH_REACH=60 \
    CTS_LEAF_BUFFER=BUFx6f_ASAP7_75t_L CTS_MACRO_BUFFER=BUFx12f_ASAP7_75t_SL CTS_LEAF_GROUP=16 CTS_LEAF_REACH=28 \
    CTS_GATE_CELL=ICGx4_ASAP7_75t_L CTS_WRITE_GATE_CELL=ICGx8DC_ASAP7_75t_SL CTS_GATE_GROUP=16 CTS_GATE_REACH=50 \
    CTS_PORT_BUFFER=BUFx12f_ASAP7_75t_SL CTS_PORT_GROUP=8 CTS_PORT_OFFSET=20 CTS_PORT_EXCLUDE="l2_* rst_* scan_*" \
    CTS_BRANCH_SIZES="BUFx4f BUFx6f BUFx12f BUFx16f" CTS_LEAF_SIZES="BUFx4f BUFx6f BUFx12f" \
    CTS_GATE_SIZES="ICGx3 ICGx4 ICGx5" CTS_PORT_SIZES="BUFx4f BUFx6f BUFx12f" CTS_BALANCE_TOLERANCE=4 \
    CTS_SIZES="BUFx4f BUFx6f BUFx12f BUFx16f BUFx24 ICGx3 ICGx4 ICGx5 ICGx8DC" \
    CTS_FABRIC_BUFFERS="BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R" \
    CTS_MAX_SLEW=40 CTS_SLEW_AIM=50 CTS_SLEW_LIMIT=60 CTS_MAX_SKEW=30
# On the first build of this layout the flow's extraction read at most 4.9 ps more hold slack than sign-off at the fast corner (scripts/hold_correlation.tcl), so the routed repair keeps 5 ps; make checks-r12 measures it again on every build. The placement estimate reads up to 28.6 ps more, mostly at bank 1's macro address inputs, which the later stages repair.
REPAIR_SETTINGS_R12 = SETUP_MARGIN=10 HOLD_MARGIN=14 ROUTED_HOLD_MARGIN=5 HOLD_BUFFER_PERCENT=30
ROUTE_SETTINGS_R12 = $(ROUTE_SETTINGS)

# extra variables for this layout's floorplan and global placement alone
FLOORPLAN_SETTINGS_R12 ?=
PLACE_SETTINGS_R12 ?=

# GDS: the routed DEF merged with the cells' layouts
# The macro's view has no layout, so its cell is left empty as the platform allows.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# environment of a stage: $(1) is its SDC and $(2) the folder of the netlist and its synchronizer list
stage_env = SDC=$(1) SYNCHRONIZERS=$(2)/synchronizers.txt
timed_env = $(call stage_env,$(1),$(2)) CORNERS="$(CORNERS)"

# $(1) is the layout's folder, $(2) the folder of its netlist, $(3) its clock tree script, $(4) the SDC of its
# timing repair and routing, $(5) the suffix of its settings and $(6) the SDC of its other stages
define layout_flow
# floorplan, scan swap and power grid
$(1)/2_floorplan.stamp: $(2)/$(TOP).v $(FLOORPLAN_INPUTS$(5)) FORCE
	$$(call stamp,$$< $(2)/synchronizers.txt flow/setup.tcl flow/scan_cells.tcl flow/floorplan.tcl $(SDC_FILES) $(filter-out $(SDC_FILES),$(6)) $(FLOORPLAN_INPUTS$(5)),UTILIZATION=$(UTILIZATION$(5)) ASPECT=$(ASPECT$(5)) OUTLINE=$(OUTLINE$(5))$(if $(FLOORPLAN_SETTINGS$(5)), $(FLOORPLAN_SETTINGS$(5))))

$(1)/2_floorplan.odb: $(1)/2_floorplan.stamp
	$(call stage_env,$(6),$(2)) NETLIST=$(2)/$(TOP).v TOP=$(TOP) UTILIZATION=$(UTILIZATION$(5)) ASPECT=$(ASPECT$(5)) \
	    OUTLINE="$(OUTLINE$(5))" $(FLOORPLAN_SETTINGS$(5)) OUT=$$@ $(LAYOUT) flow/floorplan.tcl > $(1)/2_floorplan.log 2>&1

$(1)/3_scan.stamp: $(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< $(2)/synchronizers.txt flow/setup.tcl flow/scan_cells.tcl flow/scan_swap.tcl,)

$(1)/3_scan.odb: $(1)/3_scan.stamp
	$(call stage_env,$(6),$(2)) IN=$(1)/2_floorplan.odb OUT=$$@ $(LAYOUT) flow/scan_swap.tcl > $(1)/3_scan.log 2>&1

$(1)/4_pdn.stamp: $(1)/3_scan.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/pdn.tcl,$(PDN_SETTINGS$(5)))

$(1)/4_pdn.odb: $(1)/4_pdn.stamp
	$(call stage_env,$(6),$(2)) $(PDN_SETTINGS$(5)) IN=$(1)/3_scan.odb OUT=$$@ $(LAYOUT) flow/pdn.tcl > $(1)/4_pdn.log 2>&1

# placement
$(1)/5_global_place.stamp: $(1)/4_pdn.odb FORCE
	$$(call stamp,$$< $(2)/synchronizers.txt flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(filter-out $(SDC_FILES),$(6)),PLACE_DENSITY=$(PLACE_DENSITY$(5))$(if $(PLACE_SETTINGS$(5)), $(PLACE_SETTINGS$(5))))

$(1)/5_global_place.odb: $(1)/5_global_place.stamp
	$(call stage_env,$(6),$(2)) PLACE_DENSITY=$(PLACE_DENSITY$(5)) $(PLACE_SETTINGS$(5)) IN=$(1)/4_pdn.odb OUT=$$@ \
	    DEF=$(1)/5_global_place.def CHAINS=$(1)/scan_chains.txt $(LAYOUT) flow/global_place.tcl > $(1)/5_global_place.log 2>&1

$(1)/6_detail_place.stamp: $(1)/5_global_place.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/detail_place.tcl $(SDC_FILES) $(filter-out $(SDC_FILES),$(6)),)

$(1)/6_detail_place.odb: $(1)/6_detail_place.stamp
	$(call stage_env,$(6),$(2)) IN=$(1)/5_global_place.odb OUT=$$@ DEF=$(1)/6_detail_place.def \
	    $(LAYOUT) flow/detail_place.tcl > $(1)/6_detail_place.log 2>&1

# clock tree and its timing repair
$(1)/7_clock_tree.stamp: $(1)/6_detail_place.odb FORCE
	$$(call stamp,$$< flow/setup.tcl $(3) flow/scan_order.tcl tools/layout_hooks.tcl $(SDC_FILES) $(filter-out $(SDC_FILES),$(6)),$(CORNERS) $(CTS_SETTINGS$(5)))

$(1)/7_clock_tree.odb: $(1)/7_clock_tree.stamp
	$(call timed_env,$(6),$(2)) $(CTS_SETTINGS$(5)) IN=$(1)/6_detail_place.odb OUT=$$@ $(LAYOUT) $(3) > $(1)/7_clock_tree.log 2>&1

$(1)/8_cts_repair.stamp: $(1)/7_clock_tree.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/cts_repair.tcl $(SDC_FILES) $(filter-out $(SDC_FILES),$(4) $(6)),$(CORNERS) $(REPAIR_SETTINGS$(5)))

$(1)/8_cts_repair.odb: $(1)/8_cts_repair.stamp
	$(call timed_env,$(4),$(2)) $(REPAIR_SETTINGS$(5)) IN=$(1)/7_clock_tree.odb OUT=$$@ $(LAYOUT) flow/cts_repair.tcl > $(1)/8_cts_repair.log 2>&1

# routing
$(1)/9_global_route.stamp: $(1)/8_cts_repair.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/global_route.tcl $(SDC_FILES) $(filter-out $(SDC_FILES),$(4) $(6)),$(CORNERS) $(REPAIR_SETTINGS$(5)) $(ROUTE_SETTINGS$(5)))

$(1)/9_global_route.odb: $(1)/9_global_route.stamp
	$(call timed_env,$(4),$(2)) $(REPAIR_SETTINGS$(5)) $(ROUTE_SETTINGS$(5)) CONGESTION=$(1)/9_congestion.rpt IN=$(1)/8_cts_repair.odb OUT=$$@ \
	    $(LAYOUT) flow/global_route.tcl > $(1)/9_global_route.log 2>&1

$(1)/10_detail_route.stamp: $(1)/9_global_route.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/detail_route.tcl tools/layout_hooks.tcl $(filter-out $(SDC_FILES),$(4)),$(CORNERS) $(REPAIR_SETTINGS$(5)) $(ROUTE_SETTINGS$(5)))

$(1)/10_detail_route.odb: $(1)/10_detail_route.stamp
	$(call timed_env,$(4),$(2)) $(REPAIR_SETTINGS$(5)) $(ROUTE_SETTINGS$(5)) VIOLATIONS=$(1)/10_violations.rpt IN=$(1)/9_global_route.odb OUT=$$@ \
	    $(LAYOUT) flow/detail_route.tcl > $(1)/10_detail_route.log 2>&1

# fill, and the database, DEF and netlist for sign-off
$(1)/final.stamp: $(1)/10_detail_route.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/finish.tcl $(SDC_FILES) $(filter-out $(SDC_FILES),$(6)),$(CORNERS))

$(1)/final.def: $(1)/final.stamp
	$(call timed_env,$(6),$(2)) IN=$(1)/10_detail_route.odb OUT=$(1)/final.odb DEF=$$@.new NETLIST=$(1)/final.v SPEF=$(1)/final.spef \
	    $(LAYOUT) flow/finish.tcl > $(1)/final.log 2>&1
	mv $$@.new $$@

$(1)/final.gds: $(1)/final.def flow/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty='fakeregfile_.*' -rd top=$(TOP) -rd routed=$$< -rd out=$$@.new -r flow/gds.py > $(1)/gds.log 2>&1
	mv $$@.new $$@

# picture of the whole strip
$(1)/layout.png: $(1)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(GDS_LEFS)" DEF=$$< IMAGE=$$(abspath $$@) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > $(1)/layout_image.log 2>&1

# the same picture with the spare cells marked
$(1)/layout_spares.png: $(1)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(GDS_LEFS)" DEF=$$< IMAGE=$$(abspath $$(@:.png=.new.png)) MARK_CELLS='spare_*' \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > $(1)/layout_spares.log 2>&1
	mv $$(@:.png=.new.png) $$@
endef

$(eval $(call layout_flow,$(FLOW),$(FLOW)/synth,flow/clock_tree.tcl,$(FUNC_SDC),,$(FUNC_SDC)))
$(eval $(call layout_flow,$(R12),$(R12_SYNTH),$(CLOCK_TREE_SCRIPT_R12),$(ECO_FUNC_SDC),_R12,$(FUNC_SDC)))

# hand-off views of every revision, each in a folder of its own
# Each corner's Liberty, SPEF and timing report come from a session of their own, since with several corners loaded a view can take another corner's delays.
HANDOFF := build/handoff
HANDOFF_REVISIONS := base eco fix eco_fix r12 eco_r12
HANDOFF_LIBERTY_CORNERS := slow typical fast
HANDOFF_CORNERS := slow fast
HANDOFF_LAYOUT_base := $(FLOW)
HANDOFF_LAYOUT_eco := build/eco
HANDOFF_LAYOUT_fix := build/fix/base
HANDOFF_LAYOUT_eco_fix := build/fix/eco
HANDOFF_LAYOUT_r12 := $(R12)
HANDOFF_SYNTH_r12 := $(R12_SYNTH)
HANDOFF_SYNTH_eco_r12 := $(R12_SYNTH)
HANDOFF_LAYOUT_eco_r12 := build/eco_r12
HANDOFF_SDC_base := $(FUNC_SDC)
HANDOFF_SDC_eco := constraints/cdu_eco_func.sdc
HANDOFF_SDC_fix := $(FUNC_SDC)
HANDOFF_SDC_eco_fix := constraints/cdu_eco_func.sdc
HANDOFF_SDC_r12 := $(FUNC_SDC)
HANDOFF_SDC_eco_r12 := constraints/cdu_eco_func.sdc

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(1) is the revision, $(2) its folder, $(3) the folder of its final layout and $(4) its functional SDC
define handoff_views
.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(2)/$(TOP),.odb .gds .v .lef _func.sdc _shift.sdc) \
    $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(2)/$(TOP)_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(TOP)_$(corner).spef $(2)/$(TOP)_$(corner).rpt)

$(2)/$(TOP).odb $(2)/$(TOP).v: $(2)/$(TOP).%: $(3)/final.def
	@mkdir -p $(2)/work
	cp $(3)/final.$$* $$@

$(2)/$(TOP).gds: $(3)/final.gds
	@mkdir -p $(2)/work
	cp $$< $$@

# The timing model comes from a copy of the constraints without driving cells, which would otherwise count into every arc.
$(2)/work/constraints/$(notdir $(4)): $(4) $(SDC_FILES)
	@mkdir -p $$(@D)
	for sdc in $(sort $(4) $(SDC_FILES)); do grep -v '^set_driving_cell' $$$$sdc > $$(@D)/$$$$(basename $$$$sdc); done

$(2)/$(TOP)_%.lib: $(2)/$(TOP).odb $(2)/work/constraints/$(notdir $(4)) flow/handoff_views.tcl
	SYNCHRONIZERS=$(or $(HANDOFF_SYNTH_$(1)),$(FLOW)/synth)/synchronizers.txt CORNERS=$$* SDC=$(2)/work/constraints/$(notdir $(4)) IN=$(2)/$(TOP).odb SPEF=$(2)/work/$(TOP)_$$*.spef \
	    LIBRARY=$(TOP)_$$* TOP=$(TOP) LIBERTY=$$@ $(LAYOUT) flow/handoff_views.tcl > $(2)/work/$$*_views.log 2>&1

$(2)/$(TOP)_%.spef: $(2)/$(TOP)_%.lib
	cp $(2)/work/$(TOP)_$$*.spef $$@

$(2)/$(TOP)_%.rpt: $(2)/$(TOP)_%.spef $(4) $(SDC_FILES) flow/handoff_timing.tcl
	SYNCHRONIZERS=$(or $(HANDOFF_SYNTH_$(1)),$(FLOW)/synth)/synchronizers.txt CORNERS=$$* SDC=$(4) SPEF=$$< IN=$(2)/$(TOP).odb REVISION=$(1) REPORT=$$@ \
	    $(LAYOUT) flow/handoff_timing.tcl > $(2)/work/$$*_timing.log 2>&1

$(2)/$(TOP).lef $(2)/$(TOP)_func.sdc &: $(2)/$(TOP)_slow.spef $(4) $(SDC_FILES) flow/handoff_sdc.tcl
	SYNCHRONIZERS=$(or $(HANDOFF_SYNTH_$(1)),$(FLOW)/synth)/synchronizers.txt SDC=$(4) SPEF=$(2)/$(TOP)_slow.spef IN=$(2)/$(TOP).odb OUT=$(2)/$(TOP)_func.sdc LEF=$(2)/$(TOP).lef \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(2)/work/func_sdc.log 2>&1

$(2)/$(TOP)_shift.sdc: $(2)/$(TOP)_slow.spef $(SDC_FILES) flow/handoff_sdc.tcl
	SYNCHRONIZERS=$(or $(HANDOFF_SYNTH_$(1)),$(FLOW)/synth)/synchronizers.txt SDC=$(SHIFT_SDC) SPEF=$(2)/$(TOP)_slow.spef IN=$(2)/$(TOP).odb OUT=$$@ \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(2)/work/shift_sdc.log 2>&1
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views,$(revision),$(HANDOFF)/$(revision),$(HANDOFF_LAYOUT_$(revision)),$(HANDOFF_SDC_$(revision)))))

# sign-off, then the project's own checks on the final layout
# A whole run takes over 20 minutes and up to 30 GB, so only one may run at a time.
CHECK_FINAL_DEF := $(FLOW)/final.def
CHECK_FINAL_NETLIST := $(FLOW)/final.v
CHECK_SPEF_slow := $(HANDOFF)/base/$(TOP)_slow.spef
CHECK_SPEF_typical := $(HANDOFF)/base/work/$(TOP)_typical.spef
CHECK_SPEF_fast := $(HANDOFF)/base/$(TOP)_fast.spef
handoff_spefs = CHECK_SPEF_slow=$(HANDOFF)/$(1)/$(TOP)_slow.spef CHECK_SPEF_typical=$(HANDOFF)/$(1)/work/$(TOP)_typical.spef \
    CHECK_SPEF_fast=$(HANDOFF)/$(1)/$(TOP)_fast.spef

# checks of a globally placed design, its early sign-off and the equivalence of its netlist with the RTL
# arguments: target prefix, layout folder, synthesis folder, functional SDC, outline aspect, starting utilization,
# sign-off configuration, RTL
define placed_checks
.PHONY: $(1)check $(1)check-func $(1)check-shift $(1)early $(1)equivalence
$(1)check: $(1)check-func $(1)check-shift

$(1)check-func $(1)check-shift: $(1)check-%: $(2)/5_global_place.odb
	SDC=$$(if $$(filter func,$$*),$(4),$(SHIFT_SDC)) MODE=$$* SYNCHRONIZERS=$(3)/synchronizers.txt ASPECT=$(5) UTILIZATION=$(6) \
	    IN=$$< $(LAYOUT) flow/check_placed.tcl > $(2)/check_$$*.log 2>&1 || { grep FAIL $(2)/check_$$*.log | head -20; exit 1; }
	tail -2 $(2)/check_$$*.log

$(1)early: $(2)/5_global_place.odb
	signoff run signoff/$(7).toml -j $(THREADS) --early $(2)/5_global_place.def --out build/signoff_early_$(7)

$(2)/5_global_place.v: $(2)/5_global_place.odb flow/write_netlist.tcl
	IN=$$< NETLIST=$$@ FUNCTIONAL_NETLIST=$(2)/5_global_place_functional.v SDC=$(4) \
	    $(LAYOUT) flow/write_netlist.tcl > $(2)/5_global_place_netlist.log 2>&1

$(1)equivalence: $(2)/5_global_place.v
	$(EQUIVALENCE) $(2)/equivalence $(TOP) $(2)/5_global_place_functional.v $(3)/stages \
	    "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(8) > $(2)/equivalence.log 2>&1 || { tail -20 $(2)/equivalence.log; exit 1; }
	tail -3 $(2)/equivalence.log
endef

$(eval $(call placed_checks,,$(FLOW),$(FLOW)/synth,$(FUNC_SDC),$(ASPECT),$(UTILIZATION),$(TOP),$(SNAPSHOT)))

-include scripts/checks.mk
-include scripts/clock_checks.mk
-include scripts/correlation.mk
-include murphi/murphi.mk
include tb/proofs.mk
include eco/eco.mk
include eco/fix/fix.mk
include grade/grade.mk
include spare/spare.mk
include eco/metal/metal.mk
include lower/lower.mk
include gate/gate.mk
include gate/bench.mk

# project checks on release 1.2's base, with its own scan chains and parasitics
# Release 1.2's targets for its tree, hold cells and power, each measured by the project's own scripts. The power check reads the classes that the clock tree check writes, so they run one after the other. A target that is listed by its key in signoff/pending is measured and reported but not held, and the run says so.
R12_LIMITS = MEAN_ARRIVAL_PS:450:clock_mean_arrival SPREAD_PS:50:clock_arrival_spread GATE_TO_REGISTER_PS:150:clock_gate_to_register \
    TREE_BUFFERS:1500:clock_tree_buffers HOLD_CELLS:1600:hold_cells PORT_FED_HOLD_CELLS:700:port_fed_hold_cells \
    TREE_POWER_MW:4.358:clock_tree_power POWER_MW:66.81:total_power
r12_limit = $(if $(shell grep -qs '^$(word 3,$(subst :, ,$(1)))[[:space:]]' signoff/pending && echo pending),,CHECK_MAX_$(word 1,$(subst :, ,$(1)))=$(word 2,$(subst :, ,$(1))))
r12_pending = $(foreach limit,$(R12_LIMITS),$(if $(call r12_limit,$(limit)),,$(word 3,$(subst :, ,$(limit)))))

checks-r12:
	@test -z "$(strip $(call r12_pending))" || echo "limits not held, listed in signoff/pending: $(strip $(call r12_pending))"
	status=0; \
	$(MAKE) --no-print-directory -k -f scripts/checks.mk CHECKS=$(R12)/checks CHECK_FINAL_DEF=$(R12)/final.def \
	    CHECK_FINAL_NETLIST=$(R12)/final.v CHECK_SCAN_CHAINS=$(R12)/scan_chains.txt $(call handoff_spefs,r12) \
	    check-slvt check-clock-slew check-scan-shift check-xprop || status=1; \
	$(MAKE) --no-print-directory -k -j1 -f scripts/clock_checks.mk CHECKS=$(R12)/checks CHECK_FINAL_DEF=$(R12)/final.def \
	    $(call handoff_spefs,r12) CHECK_POWER_INSTANCES=build/signoff/$(TOP)_r12/power/instances.tsv \
	    $(foreach limit,$(R12_LIMITS),$(call r12_limit,$(limit))) clock-checks || status=1; \
	$(MAKE) --no-print-directory -f scripts/correlation.mk LAYOUT_FOLDER=$(R12) SIGNOFF_FOLDER=build/signoff/$(TOP)_r12 \
	    hold-correlation || status=1; \
	exit $$status

# Release 1.6 signs off release 1.5 with gated macro read clocks, base and revision at 1066.7 MHz and at 933.3 MHz, and
# the qualification of the metal-only ECO path on its base. RELEASE=1.5 signs off release 1.4 laid out in the next
# die's lower outline, both layouts at both clocks and its qualification, RELEASE=1.4 signs off release 1.4's base
# and revision with spare cells at both clocks and its qualification, RELEASE=1.3 signs off release 1.3's two layouts at both clocks, RELEASE=1.2 the base laid
# out again from the fixed netlist and its floorplan revision, RELEASE=1.1 the two fixed revisions and RELEASE=1.0 the
# base and the floorplan revision as they were released.
# Every layout is built first, then the configurations are signed off one after the other. Checks that read a layout
# alone run beside the sign-offs, and those that read a sign-off after them. SIGNOFF_FLAGS=--record records the figures.
RELEASE ?= 1.6
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS_1.0 := $(TOP) $(TOP)_eco
SIGNOFF_CONFIGS_1.1 := $(TOP)_fix $(TOP)_eco_fix
SIGNOFF_CONFIGS_1.2 := $(TOP)_r12 $(TOP)_eco_r12
SIGNOFF_CONFIGS_1.3 := $(GRADE_CONFIGS)
SIGNOFF_CONFIGS_1.4 := $(SPARE_CONFIGS) $(TOP)_metal_trial
SIGNOFF_CONFIGS_1.5 := $(LOWER_CONFIGS) $(TOP)_metal_r15
SIGNOFF_CONFIGS_1.6 := $(GATE_CONFIGS) $(TOP)_metal_r16
SIGNOFF_LAYOUTS_1.0 := $(FLOW)/final.gds eco handoff-base handoff-eco
SIGNOFF_LAYOUTS_1.1 := $(FLOW)/final.gds eco fix fix-synth handoff-fix handoff-eco_fix
SIGNOFF_LAYOUTS_1.2 := $(R12)/final.gds eco-r12 fix-synth handoff-r12 handoff-eco_r12
SIGNOFF_LAYOUTS_1.3 := $(R12)/final.def $(GRADE_BASE)/final.gds eco-grade grade-synth handoff-r13 handoff-eco_r13
SIGNOFF_LAYOUTS_1.4 := $(GRADE_BASE)/final.def $(SPARE_BASE)/final.gds eco-spare spare-synth metal-synth metal-trial \
    handoff-r14 handoff-eco_r14 handoff-metal
SIGNOFF_LAYOUTS_1.5 := $(SPARE_BASE)/final.def $(SPARE_ECO)/final.def $(LOWER_BASE)/final.gds eco-lower spare-synth metal-synth \
    metal-lower handoff-r15 handoff-eco_r15 handoff-metal_r15
SIGNOFF_LAYOUTS_1.6 := $(LOWER_BASE)/final.def $(LOWER_ECO)/final.def $(GATE_BASE)/final.gds eco-gate gate-synth gate-metal-synth \
    metal-gate handoff-r16 handoff-eco_r16 handoff-metal_r16
SIGNOFF_LAYOUT_CHECKS_1.3 := $(addprefix layout-checks-,$(GRADE_CONFIGS))
SIGNOFF_LAYOUT_CHECKS_1.4 := $(addprefix layout-checks-,$(SIGNOFF_CONFIGS_1.4)) reset-table-selftest metal-bench-selftest
SIGNOFF_LAYOUT_CHECKS_1.5 := $(addprefix layout-checks-,$(SIGNOFF_CONFIGS_1.5)) check-band-tracks-r15 check-band-tracks-selftest \
    reset-table-selftest metal-bench-selftest
SIGNOFF_LAYOUT_CHECKS_1.6 := $(addprefix layout-checks-,$(SIGNOFF_CONFIGS_1.6)) check-band-tracks-r16 check-band-tracks-selftest \
    gate-bench gate-bench-selftest gate-read-share
SIGNOFF_CHECKS_1.0 := checks checks-eco
SIGNOFF_CHECKS_1.1 := checks-fix checks-eco-fix
SIGNOFF_CHECKS_1.2 := checks-r12 checks-eco-r12
SIGNOFF_CHECKS_1.3 := $(addprefix signoff-checks-,$(GRADE_CONFIGS))
SIGNOFF_CHECKS_1.4 := $(addprefix signoff-checks-,$(SIGNOFF_CONFIGS_1.4))
SIGNOFF_CHECKS_1.5 := $(addprefix signoff-checks-,$(SIGNOFF_CONFIGS_1.5))
SIGNOFF_CHECKS_1.6 := $(addprefix signoff-checks-,$(SIGNOFF_CONFIGS_1.6))

signoff: $(SIGNOFF_LAYOUTS_$(RELEASE))
	@test -n "$(SIGNOFF_CONFIGS_$(RELEASE))" || { echo "no release $(RELEASE)"; exit 1; }
	status=0; \
	if [ -n "$(SIGNOFF_LAYOUT_CHECKS_$(RELEASE))" ]; then \
	    mkdir -p build/checks_$(RELEASE); \
	    ( $(MAKE) --no-print-directory -k $(SIGNOFF_LAYOUT_CHECKS_$(RELEASE)) > build/checks_$(RELEASE)/layout.log 2>&1; \
	      echo $$? > build/checks_$(RELEASE)/layout.status ) & \
	fi; \
	for config in $(SIGNOFF_CONFIGS_$(RELEASE)); do \
	    signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	wait; \
	if [ -n "$(SIGNOFF_LAYOUT_CHECKS_$(RELEASE))" ]; then \
	    cat build/checks_$(RELEASE)/layout.log; \
	    test "$$(cat build/checks_$(RELEASE)/layout.status 2>/dev/null)" = 0 || { echo "FAIL: layout checks, see build/checks_$(RELEASE)/layout.log"; status=1; }; \
	fi; \
	for checks in $(SIGNOFF_CHECKS_$(RELEASE)); do \
	    $(MAKE) --no-print-directory -k $$checks || status=1; \
	done; \
	exit $$status

# slow-corner timing of the placed design
timing: $(FLOW)/6_detail_place.odb
	IN=$< SDC=$(FUNC_SDC) $(LAYOUT) flow/report_timing.tcl > $(FLOW)/6_detail_place_timing.txt 2>&1
	grep -E "^(worst slack|tns)" $(FLOW)/6_detail_place_timing.txt

# slow-corner paths of the specification's named risks on the final layout
# The layout is taken as it stands and not rebuilt, because the SPEF must come from sign-off's extraction of the same layout.
RISK_LAYOUT ?= $(FLOW)/final.odb
RISK_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef
RISK_REPORT ?= $(FLOW)/risk_paths.txt
.PHONY: risk-paths

risk-paths: $(RISK_LAYOUT) $(RISK_SPEF) flow/report_risk_paths.tcl
	IN=$(RISK_LAYOUT) SPEF=$(RISK_SPEF) SDC=$(FUNC_SDC) $(LAYOUT) flow/report_risk_paths.tcl > $(RISK_REPORT) 2>&1
	sed -n '/^worst slack/,/^$$/p;/^risk /,/^$$/p' $(RISK_REPORT)

# CI takes release 1.6: its bench, coverage and mutants, the floorplan and scan targets on its placement, and the
# self-tests of the project's checks
ci-function: gate-sources
	signoff run signoff/$(TOP)_r16.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# The placed utilization's bar is for the final layout, which CI does not build.
ci-floorplan: gate-place
	$(MAKE) --no-print-directory $(GATE_FLOORPLAN) CHECK_PLACED_DEF=$(GATE_BASE)/6_detail_place.def CHECK_FLOORPLAN_PLACED=none \
	    CHECKS=build/checks_ci

ci-selftest:
	$(MAKE) --no-print-directory check-selftest check-spares-selftest check-pins-selftest check-clock-selftest

# the fixed configurations' bench on the patched RTL, and its saturated backoff run on both RTLs
ci-fix: fix-bench-selftest
	signoff run signoff/$(TOP)_fix.toml -j $(THREADS) --only lock,design,bench --out build/signoff_ci_fix

FORCE:
