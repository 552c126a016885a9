# release 1.4: release 1.3 laid out again with spare cells and a metal-programmable revision field
# The patched copy of release 1.3's RTL is synthesized at 0.9375 ns and laid out inside release 1.3's outline and pins
# with release 1.3's settings, and the spare clusters are placed after global placement. The floorplan revision is
# built on it by the same ECO, and the same two layouts are signed off at both clocks.
SPARE := build/spare
SPARE_BASE := $(SPARE)/base
SPARE_ECO := $(SPARE)/eco

include spare/sources.mk
include spare/bench.mk

.PHONY: spare spare-floorplan spare-place spare-cts spare-route spare-layout-image

spare: $(SPARE_BASE)/final.gds $(SPARE_BASE)/final.def
spare-floorplan: $(SPARE_BASE)/4_pdn.odb
spare-place: $(SPARE_BASE)/6_detail_place.odb
spare-cts: $(SPARE_BASE)/8_cts_repair.odb
spare-route: $(SPARE_BASE)/10_detail_route.odb
spare-layout-image: $(SPARE_BASE)/layout.png

# the base's settings: release 1.3's unless stated
UTILIZATION_SPARE ?= $(UTILIZATION_GRADE)
ASPECT_SPARE ?= $(ASPECT_GRADE)
OUTLINE_SPARE ?= $(OUTLINE_GRADE)
PLACE_DENSITY_SPARE ?= $(PLACE_DENSITY_GRADE)
FLOORPLAN_SETTINGS_SPARE ?= PINS_FROM=$(GRADE_BASE)/final.def
FLOORPLAN_INPUTS_SPARE ?= $(GRADE_BASE)/final.def
PDN_SETTINGS_SPARE ?= $(PDN_SETTINGS_GRADE)
# Clusters 24 um apart in three bands keep every cell within about 22 um of one, and a clearance of 2 um keeps them
# off the macros' pins.
REVISION_TIES := u_regs.u_revision.*
PLACE_SETTINGS_SPARE ?= SPARE_PITCH=24 SPARE_BANDS=3 SPARE_MACRO_CLEARANCE=2 REVISION_TIES=$(REVISION_TIES)
CLOCK_TREE_SCRIPT_SPARE ?= $(CLOCK_TREE_SCRIPT_GRADE)
CTS_SETTINGS_SPARE ?= $(CTS_SETTINGS_GRADE)
REPAIR_SETTINGS_SPARE ?= $(REPAIR_SETTINGS_GRADE)
ROUTE_SETTINGS_SPARE ?= $(ROUTE_SETTINGS_GRADE)

$(eval $(call layout_flow,$(SPARE_BASE),$(SPARE_SYNTH),$(CLOCK_TREE_SCRIPT_SPARE),$(GRADE_ECO_FUNC_SDC),_SPARE,$(GRADE_FUNC_SDC)))

# the floorplan revision on release 1.4's base
ECO_ROUTE_LIMIT_SPARE ?= $(ECO_ROUTE_LIMIT_GRADE)
ECO_REPAIR_SETTINGS_SPARE ?= $(ECO_REPAIR_SETTINGS_GRADE)
$(eval $(call eco_layout,eco-spare,$(SPARE_ECO),$(SPARE_BASE)/10_detail_route.odb,_SPARE,$(GRADE_ECO_FUNC_SDC)))

# hand-off views of both layouts, each also with its functional SDC at 933.3 MHz
HANDOFF_LAYOUT_r14 := $(SPARE_BASE)
HANDOFF_LAYOUT_eco_r14 := $(SPARE_ECO)
HANDOFF_SYNTH_r14 := $(SPARE_SYNTH)
HANDOFF_SYNTH_eco_r14 := $(SPARE_SYNTH)
HANDOFF_SDC_r14 := $(GRADE_FUNC_SDC)
HANDOFF_SDC_eco_r14 := $(GRADE_ECO_FUNC_SDC)
HANDOFF_SDC_933_r14 := $(FUNC_SDC)
HANDOFF_SDC_933_eco_r14 := $(ECO_FUNC_SDC)
$(foreach revision,r14 eco_r14,$(eval $(call handoff_views,$(revision),$(HANDOFF)/$(revision),$(HANDOFF_LAYOUT_$(revision)),$(HANDOFF_SDC_$(revision)))))

handoff: handoff-r14 handoff-eco_r14
handoff-r14: $(HANDOFF)/r14/$(TOP)_func_933.sdc
handoff-eco_r14: $(HANDOFF)/eco_r14/$(TOP)_func_933.sdc

# project checks of each configuration, as release 1.3's, with the spare check on every layout
SPARE_CONFIGS := $(TOP)_r14 $(TOP)_eco_r14 $(TOP)_r14_5600 $(TOP)_eco_r14_5600
SPARE_LIMITS = $(subst _1_3,_1_4,$(GRADE_LIMITS))
$(foreach config,$(SPARE_CONFIGS),$(eval GRADE_LIMITS_$(config) = $(SPARE_LIMITS)))
$(foreach config,$(SPARE_CONFIGS),$(eval GRADE_CHAINS_$(config) = $(SPARE_BASE)/scan_chains.txt))
$(foreach config,$(SPARE_CONFIGS),$(eval GRADE_EXTRA_CHECKS_$(config) = check-spares))
GRADE_POWER_LIMIT_$(TOP)_r14 = POWER_MW:76.5:total_power_1_4
GRADE_POWER_LIMIT_$(TOP)_eco_r14 = POWER_MW:76.5:total_power_1_4
GRADE_LAYOUT_$(TOP)_r14 := $(SPARE_BASE)
GRADE_LAYOUT_$(TOP)_r14_5600 := $(SPARE_BASE)
GRADE_LAYOUT_$(TOP)_eco_r14 := $(SPARE_ECO)
GRADE_LAYOUT_$(TOP)_eco_r14_5600 := $(SPARE_ECO)
GRADE_HANDOFF_$(TOP)_r14 := r14
GRADE_HANDOFF_$(TOP)_r14_5600 := r14
GRADE_HANDOFF_$(TOP)_eco_r14 := eco_r14
GRADE_HANDOFF_$(TOP)_eco_r14_5600 := eco_r14
GRADE_SDC_$(TOP)_r14 := $(GRADE_FUNC_SDC)
GRADE_SDC_$(TOP)_r14_5600 := $(FUNC_SDC)
GRADE_SDC_$(TOP)_eco_r14 := $(GRADE_ECO_FUNC_SDC)
GRADE_SDC_$(TOP)_eco_r14_5600 := $(ECO_FUNC_SDC)
GRADE_LIMITS_FILE_$(TOP)_r14 := signoff/$(TOP)_6400.limits.toml
GRADE_LIMITS_FILE_$(TOP)_eco_r14 := signoff/$(TOP)_6400.limits.toml
GRADE_LIMITS_FILE_$(TOP)_r14_5600 := signoff/$(TOP).limits.toml
GRADE_LIMITS_FILE_$(TOP)_eco_r14_5600 := signoff/$(TOP).limits.toml
SPARE_ECO_CHECKS = CHECK_BASE_DEF=$(SPARE_BASE)/final.def CHECK_ECO_DEF=$(SPARE_ECO)/final.def check-eco-instances check-eco-l2-pins
GRADE_ECO_CHECKS_$(TOP)_eco_r14 = $(SPARE_ECO_CHECKS)
GRADE_ECO_CHECKS_$(TOP)_eco_r14_5600 = $(SPARE_ECO_CHECKS)
$(foreach config,$(SPARE_CONFIGS),$(eval $(call grade_checks,$(config))))

# the qualification of the metal-only ECO path on release 1.4's base, with its project checks
# Its views serve the checks alone: the hand-off keeps release 1.3's function. Its metal-only change has no timing
# repair, so the hold correlation is reported without the routed repair's margin.
HANDOFF_LAYOUT_metal := $(METAL)/layout
HANDOFF_SYNTH_metal := $(METAL_SYNTH)
HANDOFF_SDC_metal := $(GRADE_FUNC_SDC)
$(eval $(call handoff_views,metal,$(HANDOFF)/metal,$(HANDOFF_LAYOUT_metal),$(HANDOFF_SDC_metal)))

GRADE_LAYOUT_$(TOP)_metal_trial := $(METAL)/layout
GRADE_HANDOFF_$(TOP)_metal_trial := metal
GRADE_SDC_$(TOP)_metal_trial := $(GRADE_FUNC_SDC)
GRADE_LIMITS_FILE_$(TOP)_metal_trial := signoff/$(TOP)_6400.limits.toml
GRADE_LIMITS_$(TOP)_metal_trial = $(SPARE_LIMITS)
GRADE_CHAINS_$(TOP)_metal_trial = $(SPARE_BASE)/scan_chains.txt
GRADE_EXTRA_CHECKS_$(TOP)_metal_trial = check-spares CHECK_SPARE_CHANGES=eco/metal/changes.txt
GRADE_POWER_LIMIT_$(TOP)_metal_trial = POWER_MW:76.5:total_power_1_4
GRADE_CORRELATION_MARGIN_$(TOP)_metal_trial = none
$(eval $(call grade_checks,$(TOP)_metal_trial))
