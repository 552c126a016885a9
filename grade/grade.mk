# release 1.3: the speed grade at 1066.7 MHz
# Release 1.2's RTL (the patched copy of release 1.1) is synthesized at 0.9375 ns and laid out again inside release 1.2's
# outline and pins, then revised by the same floorplan ECO. The same two layouts are signed off at both clocks.
GRADE := build/grade
GRADE_SYNTH := $(GRADE)/synth
GRADE_BASE := $(GRADE)/base
GRADE_ECO := $(GRADE)/eco
GRADE_FUNC_SDC := constraints/cdu_6400_func.sdc
GRADE_ECO_FUNC_SDC := constraints/cdu_eco_6400_func.sdc

.PHONY: grade grade-synth grade-floorplan grade-place grade-cts grade-route grade-layout-image

grade: $(GRADE_BASE)/final.gds $(GRADE_BASE)/final.def
grade-synth: $(GRADE_SYNTH)/$(TOP).v
grade-floorplan: $(GRADE_BASE)/4_pdn.odb
grade-place: $(GRADE_BASE)/6_detail_place.odb
grade-cts: $(GRADE_BASE)/8_cts_repair.odb
grade-route: $(GRADE_BASE)/10_detail_route.odb
grade-layout-image: $(GRADE_BASE)/layout.png

# synthesis of the patched copy at the speed grade's period
$(GRADE)/synth.stamp: $(FIX_SRC)/ready FORCE
	$(call stamp,$(FIX_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(GRADE_FUNC_SDC),$(TOP) MSHR_ENTRIES=$(MSHR_ENTRIES))

$(GRADE_SYNTH)/$(TOP).v: $(GRADE)/synth.stamp
	rm -rf $(GRADE_SYNTH) && mkdir -p $(GRADE_SYNTH)
	$(SYNTHESIZE) $(GRADE_SYNTH) $(TOP) $(GRADE_FUNC_SDC) "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(FIX_RTL) > $(GRADE)/synth.log 2>&1
	cat $(GRADE_SYNTH)/summary.txt

# the base's settings: release 1.2's unless stated
UTILIZATION_GRADE ?= $(UTILIZATION)
ASPECT_GRADE ?= $(ASPECT)
OUTLINE_GRADE ?= $(OUTLINE)
PLACE_DENSITY_GRADE ?= $(PLACE_DENSITY)
# The pins are release 1.2's base's, taken from its DEF after the placer.
FLOORPLAN_SETTINGS_GRADE ?= PINS_FROM=$(R12)/final.def
FLOORPLAN_INPUTS_GRADE ?= $(R12)/final.def
# On release 1.2's layout at 1066.7 MHz the worst static drop, 2.84% on VDD, lies at bank 1's macros, each of which draws about 6 mA through single V5 and V6 cuts in the stacks of its own straps. Straps at 0.75 um give each macro eight stacks a net in place of six and leave one signal track between them.
PDN_SETTINGS_GRADE ?= MACRO_STRAP_PITCH=0.75 MACRO_STRAP_SPACING=0.255 MACRO_STRAP_OFFSET=0.2
PLACE_SETTINGS_GRADE ?=
CLOCK_TREE_SCRIPT_GRADE ?= $(CLOCK_TREE_SCRIPT_R12)
# Release 1.2's tree with two more gate sizes, gates of at most 12 flops, and port registers without a neighbour within
# reach on ordinary leaves. On the first builds of this base the MSHR line gates clocked their 16 flops up to 28 ps
# after the mean at ICGx5, the largest size the balance had, and still up to 39 ps after it at ICGx8DC once the pins
# were release 1.2's. Six core port registers, each alone on a BUFx2 leaf, ran 29 ps ahead of the mean.
CTS_SETTINGS_GRADE ?= CTS_TAP_PITCH=21 CTS_TRUNK_REACH=90 CTS_TRUNK_LAYERS=M6-M7 CTS_TRUNK_CLEARANCE=5 CTS_ESTIMATE_LAYER=M3 \
    CTS_TRUNK_BUFFER=BUFx24_ASAP7_75t_SL CTS_TAP_BUFFER=BUFx24_ASAP7_75t_SL CTS_TAP_FANOUT=10 \
    CTS_BRANCH_BUFFER=BUFx16f_ASAP7_75t_L CTS_BRANCH_REACH=60 \
    CTS_LEAF_BUFFER=BUFx6f_ASAP7_75t_L CTS_MACRO_BUFFER=BUFx12f_ASAP7_75t_SL CTS_LEAF_GROUP=16 CTS_LEAF_REACH=28 \
    CTS_GATE_CELL=ICGx4_ASAP7_75t_L CTS_WRITE_GATE_CELL=ICGx8DC_ASAP7_75t_SL CTS_GATE_GROUP=12 CTS_GATE_REACH=50 \
    CTS_PORT_BUFFER=BUFx12f_ASAP7_75t_SL CTS_PORT_GROUP=8 CTS_PORT_MIN=2 CTS_PORT_OFFSET=20 CTS_PORT_EXCLUDE="l2_* rst_* scan_*" \
    CTS_BRANCH_SIZES="BUFx4f BUFx6f BUFx12f BUFx16f" CTS_LEAF_SIZES="BUFx4f BUFx6f BUFx12f" \
    CTS_GATE_SIZES="ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC" CTS_PORT_SIZES="BUFx2 BUFx4f BUFx6f BUFx12f" CTS_BALANCE_TOLERANCE=4 \
    CTS_SIZES="BUFx2 BUFx4f BUFx6f BUFx12f BUFx16f BUFx24 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC" \
    CTS_FABRIC_BUFFERS="BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R" \
    CTS_MAX_SLEW=40 CTS_SLEW_AIM=50 CTS_SLEW_LIMIT=60 CTS_MAX_SKEW=30
REPAIR_SETTINGS_GRADE ?= $(REPAIR_SETTINGS_R12)
ROUTE_SETTINGS_GRADE ?= $(ROUTE_SETTINGS_R12)

# The base's timing repair and routing read the revision's constraints at the new period, so that its snoop paths
# already meet the revision's 55% share; its other stages read the base's own.
$(eval $(call layout_flow,$(GRADE_BASE),$(GRADE_SYNTH),$(CLOCK_TREE_SCRIPT_GRADE),$(GRADE_ECO_FUNC_SDC),_GRADE,$(GRADE_FUNC_SDC)))

# the floorplan revision on release 1.3's base
ECO_ROUTE_LIMIT_GRADE ?= $(ECO_ROUTE_LIMIT_R12)
ECO_REPAIR_SETTINGS_GRADE ?=
$(eval $(call eco_layout,eco-grade,$(GRADE_ECO),$(GRADE_BASE)/10_detail_route.odb,_GRADE,$(GRADE_ECO_FUNC_SDC)))

# hand-off views of both layouts, each also with its functional SDC at 933.3 MHz
HANDOFF_LAYOUT_r13 := $(GRADE_BASE)
HANDOFF_LAYOUT_eco_r13 := $(GRADE_ECO)
HANDOFF_SYNTH_r13 := $(GRADE_SYNTH)
HANDOFF_SYNTH_eco_r13 := $(GRADE_SYNTH)
HANDOFF_SDC_r13 := $(GRADE_FUNC_SDC)
HANDOFF_SDC_eco_r13 := $(GRADE_ECO_FUNC_SDC)
HANDOFF_SDC_933_r13 := $(FUNC_SDC)
HANDOFF_SDC_933_eco_r13 := $(ECO_FUNC_SDC)
$(foreach revision,r13 eco_r13,$(eval $(call handoff_views,$(revision),$(HANDOFF)/$(revision),$(HANDOFF_LAYOUT_$(revision)),$(HANDOFF_SDC_$(revision)))))

handoff: handoff-r13 handoff-eco_r13
handoff-r13: $(HANDOFF)/r13/$(TOP)_func_933.sdc
handoff-eco_r13: $(HANDOFF)/eco_r13/$(TOP)_func_933.sdc

$(HANDOFF)/%/$(TOP)_func_933.sdc: $(HANDOFF)/%/$(TOP)_slow.spef $(SDC_FILES) flow/handoff_sdc.tcl
	SYNCHRONIZERS=$(GRADE_SYNTH)/synchronizers.txt SDC=$(HANDOFF_SDC_933_$*) SPEF=$< IN=$(HANDOFF)/$*/$(TOP).odb OUT=$@ \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF)/$*/work/func_933_sdc.log 2>&1

# project checks of each configuration
# The checks that read the layout alone run while the configurations are signed off. Power by class and the hold
# correlation read a configuration's sign-off, so they run after it.
# Release 1.3's targets, under keys of their own in signoff/pending.
GRADE_LIMITS = MEAN_ARRIVAL_PS:450:clock_mean_arrival_1_3 SPREAD_PS:50:clock_arrival_spread_1_3 \
    GATE_TO_REGISTER_PS:150:clock_gate_to_register_1_3 TREE_BUFFERS:1500:clock_tree_buffers_1_3 HOLD_CELLS:1600:hold_cells_1_3 \
    PORT_FED_HOLD_CELLS:700:port_fed_hold_cells_1_3
grade_pending = $(foreach limit,$(1),$(if $(call r12_limit,$(limit)),,$(word 3,$(subst :, ,$(limit)))))
GRADE_POWER_LIMIT_cdu_6400 = POWER_MW:76.5:total_power_1_3
GRADE_POWER_LIMIT_cdu_eco_6400 = POWER_MW:76.5:total_power_1_3

GRADE_CONFIGS := $(TOP)_6400 $(TOP)_eco_6400 $(TOP)_5600 $(TOP)_eco_5600
GRADE_LAYOUT_$(TOP)_6400 := $(GRADE_BASE)
GRADE_LAYOUT_$(TOP)_5600 := $(GRADE_BASE)
GRADE_LAYOUT_$(TOP)_eco_6400 := $(GRADE_ECO)
GRADE_LAYOUT_$(TOP)_eco_5600 := $(GRADE_ECO)
GRADE_HANDOFF_$(TOP)_6400 := r13
GRADE_HANDOFF_$(TOP)_5600 := r13
GRADE_HANDOFF_$(TOP)_eco_6400 := eco_r13
GRADE_HANDOFF_$(TOP)_eco_5600 := eco_r13
GRADE_SDC_$(TOP)_6400 := $(GRADE_FUNC_SDC)
GRADE_SDC_$(TOP)_5600 := $(FUNC_SDC)
GRADE_SDC_$(TOP)_eco_6400 := $(GRADE_ECO_FUNC_SDC)
GRADE_SDC_$(TOP)_eco_5600 := $(ECO_FUNC_SDC)
GRADE_LIMITS_FILE_$(TOP)_6400 := signoff/$(TOP)_6400.limits.toml
GRADE_LIMITS_FILE_$(TOP)_eco_6400 := signoff/$(TOP)_6400.limits.toml
GRADE_LIMITS_FILE_$(TOP)_5600 := signoff/$(TOP).limits.toml
GRADE_LIMITS_FILE_$(TOP)_eco_5600 := signoff/$(TOP).limits.toml
GRADE_ROUTED_HOLD_MARGIN = $(patsubst ROUTED_HOLD_MARGIN=%,%,$(filter ROUTED_HOLD_MARGIN=%,$(REPAIR_SETTINGS_GRADE)))
GRADE_ECO_CHECKS = CHECK_BASE_DEF=$(GRADE_BASE)/final.def CHECK_ECO_DEF=$(GRADE_ECO)/final.def check-eco-instances check-eco-l2-pins

# $(1) is the configuration. Release 1.3's scan chains, revision checks and limits serve unless the configuration
# names its own in GRADE_CHAINS_, GRADE_ECO_CHECKS_, GRADE_LIMITS_ and GRADE_CORRELATION_MARGIN_, and
# GRADE_EXTRA_CHECKS_ adds checks.
define grade_checks
.PHONY: layout-checks-$(1) signoff-checks-$(1) checks-$(1)

checks-$(1): layout-checks-$(1) signoff-checks-$(1)

layout-checks-$(1):
	@test -z "$$(strip $$(call grade_pending,$(or $(GRADE_LIMITS_$(1)),$(GRADE_LIMITS))))" || echo "limits not held, listed in signoff/pending: $$(strip $$(call grade_pending,$(or $(GRADE_LIMITS_$(1)),$(GRADE_LIMITS))))"
	status=0; \
	$(MAKE) --no-print-directory -k -f scripts/checks.mk CHECKS=$(GRADE_LAYOUT_$(1))/checks_$(1) CHECK_FINAL_DEF=$(GRADE_LAYOUT_$(1))/final.def \
	    CHECK_FINAL_NETLIST=$(GRADE_LAYOUT_$(1))/final.v CHECK_SCAN_CHAINS=$(or $(GRADE_CHAINS_$(1)),$(GRADE_BASE)/scan_chains.txt) CHECK_SDC_func=$(GRADE_SDC_$(1)) \
	    $(call handoff_spefs,$(GRADE_HANDOFF_$(1))) $(if $(findstring _eco_,$(1)),$(or $(GRADE_ECO_CHECKS_$(1)),$(GRADE_ECO_CHECKS))) \
	    check-slvt check-clock-slew check-scan-shift check-xprop $(GRADE_EXTRA_CHECKS_$(1)) || status=1; \
	$(MAKE) --no-print-directory -k -j1 -f scripts/clock_checks.mk CHECKS=$(GRADE_LAYOUT_$(1))/checks_$(1) CHECK_FINAL_DEF=$(GRADE_LAYOUT_$(1))/final.def \
	    CHECK_SDC_func=$(GRADE_SDC_$(1)) $(call handoff_spefs,$(GRADE_HANDOFF_$(1))) \
	    $$(foreach limit,$(or $(GRADE_LIMITS_$(1)),$(GRADE_LIMITS)),$$(call r12_limit,$$(limit))) check-clock-tree check-hold-cells || status=1; \
	exit $$$$status

signoff-checks-$(1):
	status=0; \
	$(MAKE) --no-print-directory -k -f scripts/clock_checks.mk CHECKS=$(GRADE_LAYOUT_$(1))/checks_$(1) CHECK_FINAL_DEF=$(GRADE_LAYOUT_$(1))/final.def \
	    CHECK_POWER_INSTANCES=build/signoff/$(1)/power/instances.tsv CHECK_POWER_LIMITS=$(GRADE_LIMITS_FILE_$(1)) \
	    $$(foreach limit,$(GRADE_POWER_LIMIT_$(1)),$$(call r12_limit,$$(limit))) check-power-classes || status=1; \
	$(MAKE) --no-print-directory -f scripts/correlation.mk LAYOUT_FOLDER=$(GRADE_LAYOUT_$(1)) SIGNOFF_FOLDER=build/signoff/$(1) \
	    CORRELATION_SDC=$(GRADE_SDC_$(1)) CORRELATION=$(GRADE_LAYOUT_$(1))/hold_correlation_$(1) \
	    CORRELATION_MARGIN=$(or $(GRADE_CORRELATION_MARGIN_$(1)),$(GRADE_ROUTED_HOLD_MARGIN)) hold-correlation || status=1; \
	exit $$$$status
endef

$(foreach config,$(GRADE_CONFIGS),$(eval $(call grade_checks,$(config))))
