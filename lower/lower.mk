# release 1.5: release 1.4 laid out again in the lower outline of the next die
# Release 1.4's netlist, constraints, spare clusters and revision field go into a strip of 337.068 by 50.760 um. The
# north and south pins keep release 1.4's x, layer and shape, the west pins its order, and the revision is built on
# the new base by the same ECO with release 1.4's revision's L2 pins.
LOWER := build/lower
LOWER_BASE := $(LOWER)/base
LOWER_ECO := $(LOWER)/eco

.PHONY: lower lower-floorplan lower-place lower-cts lower-route lower-layout-image

lower: $(LOWER_BASE)/final.gds $(LOWER_BASE)/final.def
lower-floorplan: $(LOWER_BASE)/4_pdn.odb
lower-place: $(LOWER_BASE)/6_detail_place.odb
lower-cts: $(LOWER_BASE)/8_cts_repair.odb
lower-route: $(LOWER_BASE)/10_detail_route.odb
lower-layout-image: $(LOWER_BASE)/layout.png

# the base's settings: release 1.4's unless stated
UTILIZATION_LOWER ?= $(UTILIZATION_SPARE)
ASPECT_LOWER ?= $(ASPECT_SPARE)
OUTLINE_LOWER ?= 337.068 50.760
PLACE_DENSITY_LOWER ?= $(PLACE_DENSITY_SPARE)
FLOORPLAN_SETTINGS_LOWER ?= PINS_FROM=$(SPARE_BASE)/final.def PINS_FOLLOW_OUTLINE=1
FLOORPLAN_INPUTS_LOWER ?= $(SPARE_BASE)/final.def
PDN_SETTINGS_LOWER ?= $(PDN_SETTINGS_SPARE)
# On the first build the L2 registers piled up in the first um of their band's west edge, 93 of 243, and 45 of the
# 79 congested gcells of the global route stood in that column. Keeping the edge's first 6 um at half density during
# global placement spread them, and the column went clear.
PLACE_SETTINGS_LOWER ?= $(PLACE_SETTINGS_SPARE) L2_BAND_EDGE='6 50'
CLOCK_TREE_SCRIPT_LOWER ?= $(CLOCK_TREE_SCRIPT_SPARE)
CTS_SETTINGS_LOWER ?= $(CTS_SETTINGS_SPARE)
REPAIR_SETTINGS_LOWER ?= $(REPAIR_SETTINGS_SPARE)
ROUTE_SETTINGS_LOWER ?= $(ROUTE_SETTINGS_SPARE)

$(eval $(call layout_flow,$(LOWER_BASE),$(SPARE_SYNTH),$(CLOCK_TREE_SCRIPT_LOWER),$(GRADE_ECO_FUNC_SDC),_LOWER,$(GRADE_FUNC_SDC)))

# the floorplan revision on release 1.5's base, with the L2 pins of release 1.4's revision
ECO_PIN_SETTINGS_LOWER ?= L2_PINS_FROM=$(SPARE_ECO)/final.def
ECO_PIN_INPUTS_LOWER ?= $(SPARE_ECO)/final.def
ECO_ROUTE_LIMIT_LOWER ?= $(ECO_ROUTE_LIMIT_SPARE)
ECO_REPAIR_SETTINGS_LOWER ?= $(ECO_REPAIR_SETTINGS_SPARE)
$(eval $(call eco_layout,eco-lower,$(LOWER_ECO),$(LOWER_BASE)/10_detail_route.odb,_LOWER,$(GRADE_ECO_FUNC_SDC)))

# hand-off views of both layouts, each also with its functional SDC at 933.3 MHz
HANDOFF_LAYOUT_r15 := $(LOWER_BASE)
HANDOFF_LAYOUT_eco_r15 := $(LOWER_ECO)
HANDOFF_SYNTH_r15 := $(SPARE_SYNTH)
HANDOFF_SYNTH_eco_r15 := $(SPARE_SYNTH)
HANDOFF_SDC_r15 := $(GRADE_FUNC_SDC)
HANDOFF_SDC_eco_r15 := $(GRADE_ECO_FUNC_SDC)
HANDOFF_SDC_933_r15 := $(FUNC_SDC)
HANDOFF_SDC_933_eco_r15 := $(ECO_FUNC_SDC)
$(foreach revision,r15 eco_r15,$(eval $(call handoff_views,$(revision),$(HANDOFF)/$(revision),$(HANDOFF_LAYOUT_$(revision)),$(HANDOFF_SDC_$(revision)))))

handoff: handoff-r15 handoff-eco_r15
handoff-r15: $(HANDOFF)/r15/$(TOP)_func_933.sdc
handoff-eco_r15: $(HANDOFF)/eco_r15/$(TOP)_func_933.sdc

# the qualification of the metal-only ECO path on release 1.5's base
$(eval $(call layout_metal,metal-lower,$(LOWER)/metal,$(LOWER_BASE)/final.odb,eco/metal/changes_r15.txt))

HANDOFF_LAYOUT_metal_r15 := $(LOWER)/metal
HANDOFF_SYNTH_metal_r15 := $(METAL_SYNTH)
HANDOFF_SDC_metal_r15 := $(GRADE_FUNC_SDC)
$(eval $(call handoff_views,metal_r15,$(HANDOFF)/metal_r15,$(HANDOFF_LAYOUT_metal_r15),$(HANDOFF_SDC_metal_r15)))

# horizontal tracks left free beside the macro rows and across the middle, from each layout's global route
# A band beside the macros, or the whole column elsewhere, must keep a tenth of its tracks free in every 10 um.
BAND_TRACKS_MIN_FREE := 0.10
BAND_TRACKS_ROUTE_base := $(LOWER_BASE)/9_global_route.odb
BAND_TRACKS_ROUTE_eco := $(LOWER_ECO)/4_repair.odb
.PHONY: check-band-tracks-r15 check-band-tracks-selftest

check-band-tracks-r15: $(LOWER)/band_tracks_base.txt $(LOWER)/band_tracks_eco.txt

# $(1) is the report's folder, $(2) the layout's name and $(3) its global route
define band_tracks
$(1)/band_tracks_$(2).txt: $(3) scripts/band_tracks.tcl scripts/check_common.tcl
	-IN=$(3) REPORT=$(1)/band_tracks_$(2).tsv BIN=10 MIN_FREE=$(BAND_TRACKS_MIN_FREE) \
	    $(LAYOUT) scripts/band_tracks.tcl > $$@.new 2>&1
	@grep -E '^(core|south|north|whole|FAIL)' $$@.new || true
	@test "$$$$(tail -n 1 $$@.new)" = passed || { echo "FAIL: band tracks, see $$@.new"; exit 1; }
	mv $$@.new $$@
endef
$(foreach layout,base eco,$(eval $(call band_tracks,$(LOWER),$(layout),$(BAND_TRACKS_ROUTE_$(layout)))))

# The check must fail on a bar that no layout meets and on a database without a global route.
check-band-tracks-selftest: $(BAND_TRACKS_ROUTE_base) $(LOWER_BASE)/6_detail_place.odb
	@mkdir -p $(LOWER)/selftest
	@if IN=$(BAND_TRACKS_ROUTE_base) REPORT=$(LOWER)/selftest/band_tracks.tsv MIN_FREE=0.9 \
	    $(LAYOUT) scripts/band_tracks.tcl > $(LOWER)/selftest/band_tracks_bar.log 2>&1; then \
	    echo "FAIL: the band check passed a bar of 90% free"; exit 1; fi
	@grep -q -E '^FAIL: south keeps .* below 90.0%' $(LOWER)/selftest/band_tracks_bar.log \
	    || { echo "FAIL: the band check did not report the south band under its bar"; exit 1; }
	@if IN=$(LOWER_BASE)/6_detail_place.odb REPORT=$(LOWER)/selftest/band_tracks_unrouted.tsv MIN_FREE=0.1 \
	    $(LAYOUT) scripts/band_tracks.tcl > $(LOWER)/selftest/band_tracks_unrouted.log 2>&1; then \
	    echo "FAIL: the band check passed a layout without a global route"; exit 1; fi
	@grep -q -F 'holds no global route guides' $(LOWER)/selftest/band_tracks_unrouted.log \
	    || { echo "FAIL: the band check did not report the missing route"; exit 1; }
	@echo "selftest: the band check failed on its bad inputs"

# project checks of each configuration, as release 1.4's, with the pin check against the same layout of release 1.4
# and the floorplan check with release 1.5's bars
LOWER_CONFIGS := $(TOP)_r15 $(TOP)_eco_r15 $(TOP)_r15_5600 $(TOP)_eco_r15_5600
LOWER_LIMITS = $(subst _1_3,_1_5,$(GRADE_LIMITS))
LOWER_FLOORPLAN = check-floorplan CHECK_SYNTH_NETLIST=$(SPARE_SYNTH)/$(TOP).v CHECK_SYNCHRONIZERS=$(SPARE_SYNTH)/synchronizers.txt \
    CHECK_FLOORPLAN_OUTLINE='$(OUTLINE_LOWER)' CHECK_FLOORPLAN_START=55.6 CHECK_FLOORPLAN_PLACED=62.2
$(foreach config,$(LOWER_CONFIGS) $(TOP)_metal_r15,$(eval GRADE_LIMITS_$(config) = $(LOWER_LIMITS)))
$(foreach config,$(LOWER_CONFIGS) $(TOP)_metal_r15,$(eval GRADE_CHAINS_$(config) = $(LOWER_BASE)/scan_chains.txt))
$(foreach config,$(TOP)_r15 $(TOP)_r15_5600,$(eval GRADE_EXTRA_CHECKS_$(config) = check-spares \
    check-pins CHECK_PINS_REFERENCE=$(SPARE_BASE)/final.def $(LOWER_FLOORPLAN) CHECK_PLACED_DEF=$(LOWER_BASE)/final.def))
$(foreach config,$(TOP)_eco_r15 $(TOP)_eco_r15_5600,$(eval GRADE_EXTRA_CHECKS_$(config) = check-spares \
    check-pins CHECK_PINS_REFERENCE=$(SPARE_ECO)/final.def $(LOWER_FLOORPLAN) CHECK_PLACED_DEF=$(LOWER_ECO)/final.def L2_QUARTER=east))
GRADE_POWER_LIMIT_$(TOP)_r15 = POWER_MW:76.5:total_power_1_5
GRADE_POWER_LIMIT_$(TOP)_eco_r15 = POWER_MW:76.5:total_power_1_5
GRADE_LAYOUT_$(TOP)_r15 := $(LOWER_BASE)
GRADE_LAYOUT_$(TOP)_r15_5600 := $(LOWER_BASE)
GRADE_LAYOUT_$(TOP)_eco_r15 := $(LOWER_ECO)
GRADE_LAYOUT_$(TOP)_eco_r15_5600 := $(LOWER_ECO)
GRADE_HANDOFF_$(TOP)_r15 := r15
GRADE_HANDOFF_$(TOP)_r15_5600 := r15
GRADE_HANDOFF_$(TOP)_eco_r15 := eco_r15
GRADE_HANDOFF_$(TOP)_eco_r15_5600 := eco_r15
GRADE_SDC_$(TOP)_r15 := $(GRADE_FUNC_SDC)
GRADE_SDC_$(TOP)_r15_5600 := $(FUNC_SDC)
GRADE_SDC_$(TOP)_eco_r15 := $(GRADE_ECO_FUNC_SDC)
GRADE_SDC_$(TOP)_eco_r15_5600 := $(ECO_FUNC_SDC)
GRADE_LIMITS_FILE_$(TOP)_r15 := signoff/$(TOP)_r15.limits.toml
GRADE_LIMITS_FILE_$(TOP)_eco_r15 := signoff/$(TOP)_r15.limits.toml
GRADE_LIMITS_FILE_$(TOP)_r15_5600 := signoff/$(TOP)_r15_5600.limits.toml
GRADE_LIMITS_FILE_$(TOP)_eco_r15_5600 := signoff/$(TOP)_r15_5600.limits.toml
LOWER_ECO_CHECKS = CHECK_BASE_DEF=$(LOWER_BASE)/final.def CHECK_ECO_DEF=$(LOWER_ECO)/final.def check-eco-instances check-eco-l2-pins
GRADE_ECO_CHECKS_$(TOP)_eco_r15 = $(LOWER_ECO_CHECKS)
GRADE_ECO_CHECKS_$(TOP)_eco_r15_5600 = $(LOWER_ECO_CHECKS)
$(foreach config,$(LOWER_CONFIGS),$(eval $(call grade_checks,$(config))))

# the qualification's checks, with the spare check reading its change list
GRADE_LAYOUT_$(TOP)_metal_r15 := $(LOWER)/metal
GRADE_HANDOFF_$(TOP)_metal_r15 := metal_r15
GRADE_SDC_$(TOP)_metal_r15 := $(GRADE_FUNC_SDC)
GRADE_LIMITS_FILE_$(TOP)_metal_r15 := signoff/$(TOP)_r15.limits.toml
GRADE_EXTRA_CHECKS_$(TOP)_metal_r15 = check-spares CHECK_SPARE_CHANGES=eco/metal/changes_r15.txt
GRADE_POWER_LIMIT_$(TOP)_metal_r15 = POWER_MW:76.5:total_power_1_5
GRADE_CORRELATION_MARGIN_$(TOP)_metal_r15 = none
$(eval $(call grade_checks,$(TOP)_metal_r15))

# pictures with the spare clusters marked, release 1.4's drawn again beside them
.PHONY: spare-pictures
spare-pictures: $(LOWER_BASE)/layout_spares.png $(LOWER_ECO)/layout_spares.png $(SPARE_BASE)/layout_spares.png \
    $(SPARE_ECO)/layout_spares.png
