# release 1.6: release 1.5 with each macro's read clock gated where the snoop cannot use the way's word
# The read gate is a patch to a copy of release 1.5's sources, synthesized at 0.9375 ns and laid out in release 1.5's
# outline, pins, grid and spare grid with release 1.5's settings. The revision is built on the new base by the same
# ECO, and the metal-only change is made again on the base as the qualification.
GATE := build/gate
GATE_SRC := $(GATE)/src
GATE_SYNTH := $(GATE)/synth
GATE_BASE := $(GATE)/base
GATE_ECO := $(GATE)/eco
GATE_DESIGN := gate/design.json
GATE_PATCHES := gate/read_gate.patch gate/bench.patch
GATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATE_DESIGN)"))["files"]))')

.PHONY: gate-sources gate-synth gate gate-floorplan gate-place gate-cts gate-route gate-layout-image

gate-sources: $(GATE_SRC)/ready
gate-synth: $(GATE_SYNTH)/$(TOP).v

# patched copy of release 1.5's sources
$(GATE)/src.stamp: $(SPARE_SRC)/ready $(GATE_PATCHES) FORCE
	$(call stamp,$(SPARE_RTL) $(addprefix $(SPARE_SRC)/,$(FIX_TB_SOURCES)) $(GATE_PATCHES),)

$(GATE_SRC)/ready: $(GATE)/src.stamp
	rm -rf $(GATE_SRC) && mkdir -p $(GATE_SRC)
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(GATE_SRC)
	for patch in $(GATE_PATCHES); do patch -s -p0 --no-backup-if-mismatch -d $(GATE_SRC) < $$patch || exit 1; done
	touch $@

# synthesis at the speed grade's period
$(GATE)/synth.stamp: $(GATE_SRC)/ready FORCE
	$(call stamp,$(GATE_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(GRADE_FUNC_SDC),$(TOP) MSHR_ENTRIES=$(MSHR_ENTRIES))

$(GATE_SYNTH)/$(TOP).v: $(GATE)/synth.stamp
	rm -rf $(GATE_SYNTH) && mkdir -p $(GATE_SYNTH)
	$(SYNTHESIZE) $(GATE_SYNTH) $(TOP) $(GRADE_FUNC_SDC) "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(GATE_RTL) > $(GATE)/synth.log 2>&1
	cat $(GATE_SYNTH)/summary.txt

# the qualification's sources: the gated RTL and release 1.5's bench, each with release 1.4's metal-only change
GATE_METAL_SRC := $(GATE)/metal_src
GATE_METAL_SYNTH := $(GATE)/metal_synth
GATE_METAL_DESIGN := gate/metal_design.json
GATE_METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATE_METAL_DESIGN)"))["files"]))')

.PHONY: gate-metal-sources gate-metal-synth
gate-metal-sources: $(GATE_METAL_SRC)/ready
gate-metal-synth: $(GATE_METAL_SYNTH)/$(TOP).v

$(GATE)/metal_src.stamp: $(GATE_SRC)/ready $(SPARE_SRC)/ready $(METAL_PATCHES) FORCE
	$(call stamp,$(GATE_RTL) $(addprefix $(SPARE_SRC)/,$(FIX_TB_SOURCES)) $(METAL_PATCHES),)

$(GATE_METAL_SRC)/ready: $(GATE)/metal_src.stamp
	rm -rf $(GATE_METAL_SRC) && mkdir -p $(GATE_METAL_SRC)
	cp -r $(GATE_SRC)/rtl $(SPARE_SRC)/tb $(GATE_METAL_SRC)
	for patch in $(METAL_PATCHES); do patch -s -p0 --no-backup-if-mismatch -d $(GATE_METAL_SRC) < $$patch || exit 1; done
	touch $@

$(GATE)/metal_synth.stamp: $(GATE_METAL_SRC)/ready FORCE
	$(call stamp,$(GATE_METAL_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(GRADE_FUNC_SDC),$(TOP) MSHR_ENTRIES=$(MSHR_ENTRIES))

$(GATE_METAL_SYNTH)/$(TOP).v: $(GATE)/metal_synth.stamp
	rm -rf $(GATE_METAL_SYNTH) && mkdir -p $(GATE_METAL_SYNTH)
	$(SYNTHESIZE) $(GATE_METAL_SYNTH) $(TOP) $(GRADE_FUNC_SDC) "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(GATE_METAL_RTL) > $(GATE)/metal_synth.log 2>&1
	cat $(GATE_METAL_SYNTH)/summary.txt

gate: $(GATE_BASE)/final.gds $(GATE_BASE)/final.def
gate-floorplan: $(GATE_BASE)/4_pdn.odb
gate-place: $(GATE_BASE)/6_detail_place.odb
gate-cts: $(GATE_BASE)/8_cts_repair.odb
gate-route: $(GATE_BASE)/10_detail_route.odb
gate-layout-image: $(GATE_BASE)/layout.png

# the base's settings: release 1.5's unless stated
UTILIZATION_GATE ?= $(UTILIZATION_LOWER)
ASPECT_GATE ?= $(ASPECT_LOWER)
OUTLINE_GATE ?= $(OUTLINE_LOWER)
PLACE_DENSITY_GATE ?= $(PLACE_DENSITY_LOWER)
FLOORPLAN_SETTINGS_GATE ?= PINS_FROM=$(LOWER_BASE)/final.def
FLOORPLAN_INPUTS_GATE ?= $(LOWER_BASE)/final.def
PDN_SETTINGS_GATE ?= $(PDN_SETTINGS_LOWER)
# The L2 registers are pulled east by the logic they feed and west by the base's L2 pins, nearly alike, so in release
# 1.5's band of 20 um the netlist's draw decided the edge where they piled: release 1.5's first build put 93 of 243 at
# the west edge, release 1.6's first 177 at the east edge, and both overflowed. A band of 6 um about the centre line
# held at half density leaves them no edge to pile at more than 3 um from the line, whatever the draw.
PLACE_SETTINGS_GATE ?= $(PLACE_SETTINGS_SPARE) L2_BAND_HALF_WIDTH=3 L2_BAND_EDGE='6 50'
CLOCK_TREE_SCRIPT_GATE ?= $(CLOCK_TREE_SCRIPT_LOWER)
# Release 1.6's placement splits the line registers of the miss entries into more gate clones, 737 gates against
# release 1.5's 607. Under release 1.5's 16 taps the balance sized them up to ICGx8DC, branches at their largest
# size then drove up to 11 of them, 20 gate clock pins passed the 60 ps slew limit at SS, and the registers' arrivals
# spread over 50 ps. Taps 10.5 um apart, 32 of them, halve the load of each tap and each branch.
CTS_SETTINGS_GATE ?= $(CTS_SETTINGS_LOWER) CTS_READ_GATE_CELL=ICGx4_ASAP7_75t_L CTS_READ_CLOCK_PIN=rclk CTS_TAP_PITCH=10.5
REPAIR_SETTINGS_GATE ?= $(REPAIR_SETTINGS_LOWER)
ROUTE_SETTINGS_GATE ?= $(ROUTE_SETTINGS_LOWER)

$(eval $(call layout_flow,$(GATE_BASE),$(GATE_SYNTH),$(CLOCK_TREE_SCRIPT_GATE),$(GRADE_ECO_FUNC_SDC),_GATE,$(GRADE_FUNC_SDC)))

# the floorplan revision on release 1.6's base, with the L2 pins of release 1.4's revision
ECO_PIN_SETTINGS_GATE ?= $(ECO_PIN_SETTINGS_LOWER)
ECO_PIN_INPUTS_GATE ?= $(ECO_PIN_INPUTS_LOWER)
ECO_ROUTE_LIMIT_GATE ?= $(ECO_ROUTE_LIMIT_LOWER)
ECO_REPAIR_SETTINGS_GATE ?= $(ECO_REPAIR_SETTINGS_LOWER)
$(eval $(call eco_layout,eco-gate,$(GATE_ECO),$(GATE_BASE)/10_detail_route.odb,_GATE,$(GRADE_ECO_FUNC_SDC)))

# hand-off views of both layouts, each also with its functional SDC at 933.3 MHz
HANDOFF_LAYOUT_r16 := $(GATE_BASE)
HANDOFF_LAYOUT_eco_r16 := $(GATE_ECO)
HANDOFF_SYNTH_r16 := $(GATE_SYNTH)
HANDOFF_SYNTH_eco_r16 := $(GATE_SYNTH)
HANDOFF_SDC_r16 := $(GRADE_FUNC_SDC)
HANDOFF_SDC_eco_r16 := $(GRADE_ECO_FUNC_SDC)
HANDOFF_SDC_933_r16 := $(FUNC_SDC)
HANDOFF_SDC_933_eco_r16 := $(ECO_FUNC_SDC)
$(foreach revision,r16 eco_r16,$(eval $(call handoff_views,$(revision),$(HANDOFF)/$(revision),$(HANDOFF_LAYOUT_$(revision)),$(HANDOFF_SDC_$(revision)))))

handoff: handoff-r16 handoff-eco_r16
handoff-r16: $(HANDOFF)/r16/$(TOP)_func_933.sdc
handoff-eco_r16: $(HANDOFF)/eco_r16/$(TOP)_func_933.sdc

# the qualification of the metal-only ECO path on release 1.6's base
$(eval $(call layout_metal,metal-gate,$(GATE)/metal,$(GATE_BASE)/final.odb,eco/metal/changes_r16.txt))

HANDOFF_LAYOUT_metal_r16 := $(GATE)/metal
HANDOFF_SYNTH_metal_r16 := $(GATE_METAL_SYNTH)
HANDOFF_SDC_metal_r16 := $(GRADE_FUNC_SDC)
$(eval $(call handoff_views,metal_r16,$(HANDOFF)/metal_r16,$(HANDOFF_LAYOUT_metal_r16),$(HANDOFF_SDC_metal_r16)))

# free horizontal tracks beside the macro rows and across the middle, as release 1.5's
.PHONY: check-band-tracks-r16
check-band-tracks-r16: $(GATE)/band_tracks_base.txt $(GATE)/band_tracks_eco.txt
$(eval $(call band_tracks,$(GATE),base,$(GATE_BASE)/9_global_route.odb))
$(eval $(call band_tracks,$(GATE),eco,$(GATE_ECO)/4_repair.odb))

# project checks of each configuration, as release 1.5's, with the pin check against the same layout of release 1.5
# and the floorplan check with release 1.6's bars
# Release 1.6's synthesis with its scan cells is 8,162.6 um2 and the macros 1,225.7 um2 in the core of 16,276.5 um2, so
# it starts at 57.7%. Placed, the cells grow as release 1.4's did from synthesis to sign-off (8,898.5 against 7,849.7 um2),
# which gives 64.4%.
GATE_START_UTILIZATION := 57.7
GATE_PLACED_UTILIZATION := 64.4
GATE_CONFIGS := $(TOP)_r16 $(TOP)_eco_r16 $(TOP)_r16_5600 $(TOP)_eco_r16_5600
GATE_FLOORPLAN = check-floorplan CHECK_SYNTH_NETLIST=$(GATE_SYNTH)/$(TOP).v CHECK_SYNCHRONIZERS=$(GATE_SYNTH)/synchronizers.txt \
    CHECK_FLOORPLAN_OUTLINE='$(OUTLINE_GATE)' CHECK_FLOORPLAN_START=$(GATE_START_UTILIZATION) CHECK_FLOORPLAN_PLACED=$(GATE_PLACED_UTILIZATION)
$(foreach config,$(GATE_CONFIGS) $(TOP)_metal_r16,$(eval GRADE_LIMITS_$(config) = $(LOWER_LIMITS)))
$(foreach config,$(GATE_CONFIGS) $(TOP)_metal_r16,$(eval GRADE_CHAINS_$(config) = $(GATE_BASE)/scan_chains.txt))
$(foreach config,$(TOP)_r16 $(TOP)_r16_5600,$(eval GRADE_EXTRA_CHECKS_$(config) = check-spares \
    check-pins CHECK_PINS_REFERENCE=$(LOWER_BASE)/final.def $(GATE_FLOORPLAN) CHECK_PLACED_DEF=$(GATE_BASE)/final.def))
$(foreach config,$(TOP)_eco_r16 $(TOP)_eco_r16_5600,$(eval GRADE_EXTRA_CHECKS_$(config) = check-spares \
    check-pins CHECK_PINS_REFERENCE=$(LOWER_ECO)/final.def $(GATE_FLOORPLAN) CHECK_PLACED_DEF=$(GATE_ECO)/final.def L2_QUARTER=east))
GRADE_LAYOUT_$(TOP)_r16 := $(GATE_BASE)
GRADE_LAYOUT_$(TOP)_r16_5600 := $(GATE_BASE)
GRADE_LAYOUT_$(TOP)_eco_r16 := $(GATE_ECO)
GRADE_LAYOUT_$(TOP)_eco_r16_5600 := $(GATE_ECO)
GRADE_HANDOFF_$(TOP)_r16 := r16
GRADE_HANDOFF_$(TOP)_r16_5600 := r16
GRADE_HANDOFF_$(TOP)_eco_r16 := eco_r16
GRADE_HANDOFF_$(TOP)_eco_r16_5600 := eco_r16
GRADE_SDC_$(TOP)_r16 := $(GRADE_FUNC_SDC)
GRADE_SDC_$(TOP)_r16_5600 := $(FUNC_SDC)
GRADE_SDC_$(TOP)_eco_r16 := $(GRADE_ECO_FUNC_SDC)
GRADE_SDC_$(TOP)_eco_r16_5600 := $(ECO_FUNC_SDC)
GRADE_LIMITS_FILE_$(TOP)_r16 := signoff/$(TOP)_r16.limits.toml
GRADE_LIMITS_FILE_$(TOP)_eco_r16 := signoff/$(TOP)_r16.limits.toml
GRADE_LIMITS_FILE_$(TOP)_r16_5600 := signoff/$(TOP)_r16_5600.limits.toml
GRADE_LIMITS_FILE_$(TOP)_eco_r16_5600 := signoff/$(TOP)_r16_5600.limits.toml
GATE_ECO_CHECKS = CHECK_BASE_DEF=$(GATE_BASE)/final.def CHECK_ECO_DEF=$(GATE_ECO)/final.def check-eco-instances check-eco-l2-pins
GRADE_ECO_CHECKS_$(TOP)_eco_r16 = $(GATE_ECO_CHECKS)
GRADE_ECO_CHECKS_$(TOP)_eco_r16_5600 = $(GATE_ECO_CHECKS)
$(foreach config,$(GATE_CONFIGS),$(eval $(call grade_checks,$(config))))

# the qualification's checks, with the spare check reading its change list
GRADE_LAYOUT_$(TOP)_metal_r16 := $(GATE)/metal
GRADE_HANDOFF_$(TOP)_metal_r16 := metal_r16
GRADE_SDC_$(TOP)_metal_r16 := $(GRADE_FUNC_SDC)
GRADE_LIMITS_FILE_$(TOP)_metal_r16 := signoff/$(TOP)_r16.limits.toml
GRADE_EXTRA_CHECKS_$(TOP)_metal_r16 = check-spares CHECK_SPARE_CHANGES=eco/metal/changes_r16.txt
GRADE_CORRELATION_MARGIN_$(TOP)_metal_r16 = none
$(eval $(call grade_checks,$(TOP)_metal_r16))

# pictures with the spare clusters and the read gates marked
.PHONY: gate-pictures
gate-pictures: $(GATE_BASE)/layout_gates.png $(GATE_ECO)/layout_gates.png

# Read gates are drawn with their leaves beside the macros, apart from the spare clusters.
$(GATE_BASE)/layout_gates.png $(GATE_ECO)/layout_gates.png: %/layout_gates.png: %/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(GDS_LEFS)" DEF=$< IMAGE=$(abspath $(@:.png=.new.png)) KEEP_CELLS='l2_repeater*' KEEP_PORTS='l2_*' \
	    MARK_CELLS='spare_*' MARK_CLOCK_CELLS='u_bank*.u_read_gate.u_icg clock_macro_*' MARK_CLOCK_LABEL=read \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > $*/layout_gates.log 2>&1
	mv $(@:.png=.new.png) $@

