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
FLOORPLAN_SETTINGS_GRADE ?=
# On release 1.2's layout at 1066.7 MHz the worst static drop, 2.84% on VDD, lies at bank 1's macros, each of which draws about 6 mA through single V5 and V6 cuts in the stacks of its own straps. Straps at 0.75 um give each macro eight stacks a net in place of six and leave one signal track between them.
PDN_SETTINGS_GRADE ?= MACRO_STRAP_PITCH=0.75 MACRO_STRAP_SPACING=0.255 MACRO_STRAP_OFFSET=0.2
PLACE_SETTINGS_GRADE ?=
CLOCK_TREE_SCRIPT_GRADE ?= $(CLOCK_TREE_SCRIPT_R12)
CTS_SETTINGS_GRADE ?= $(CTS_SETTINGS_R12)
REPAIR_SETTINGS_GRADE ?= $(REPAIR_SETTINGS_R12)
ROUTE_SETTINGS_GRADE ?= $(ROUTE_SETTINGS_R12)

# The base's timing repair and routing read the revision's constraints at the new period, so that its snoop paths
# already meet the revision's 55% share; its other stages read the base's own.
$(eval $(call layout_flow,$(GRADE_BASE),$(GRADE_SYNTH),$(CLOCK_TREE_SCRIPT_GRADE),$(GRADE_ECO_FUNC_SDC),_GRADE,$(GRADE_FUNC_SDC)))
