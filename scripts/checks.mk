include tools/checks_sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

CHECKS ?= build/checks
CHECK_FLOW ?= build/flow
CHECK_TOP ?= cdu

# inputs from the flow
CHECK_SYNTH_NETLIST ?= $(CHECK_FLOW)/synth/$(CHECK_TOP).v
CHECK_SYNCHRONIZERS ?= $(CHECK_FLOW)/synth/synchronizers.txt
CHECK_PLACED_DEF ?= $(CHECK_FLOW)/6_detail_place.def
CHECK_FINAL_DEF ?= $(CHECK_FLOW)/6_detail_place.def
CHECK_FINAL_NETLIST ?= $(CHECK_FLOW)/5_global_place.v
CHECK_SCAN_CHAINS ?= $(CHECK_FLOW)/scan_chains.txt
CHECK_UTILIZATION ?= $(UTILIZATION)
CHECK_ASPECT ?= $(ASPECT)

# timing views, with extracted parasitics where a SPEF is named
CHECK_MODES ?= func shift
CHECK_SDC_func ?= constraints/cdu_func.sdc
CHECK_SDC_shift ?= constraints/cdu_shift.sdc
CHECK_CORNERS ?= slow typical fast
CHECK_SPEF_slow ?=
CHECK_SPEF_typical ?=
CHECK_SPEF_fast ?=

CHECK_TIMEOUT ?= timeout 1800
CHECK_OPENROAD = $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit
CHECK_MODELS = $(CHECKS)/models

# A check passes only when it ends on its own pass line, so a crash or a cut-off log fails too.
define check_result
	test "$$(tail -n 1 $(1))" = "$(2)" || { grep -E '^(FAIL|Error|ERROR|%Error)' $(1) | head -40; echo "FAIL: $(3), see $(1)"; exit 1; }
endef

.PHONY: checks check-floorplan check-clock-slew check-slvt check-scan-shift check-xprop check-selftest
.PHONY: check-spares check-spares-selftest
.PHONY: check-pins check-pins-selftest

checks: check-floorplan check-clock-slew check-slvt check-scan-shift check-xprop

# floorplan, pins, layers and scan chains of the placed design
check-floorplan:
	@mkdir -p $(CHECKS)/floorplan
	-DEF=$(CHECK_PLACED_DEF) NETLIST=$(CHECK_SYNTH_NETLIST) SYNCHRONIZERS=$(CHECK_SYNCHRONIZERS) FLOW_DIR=flow \
	    FLOW_UTILIZATION=$(CHECK_UTILIZATION) FLOW_ASPECT=$(CHECK_ASPECT) OUT_DIR=$(CHECKS)/floorplan \
	    $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/floorplan/report.txt 2>&1
	@grep -E '^(die|utilization|chain [0-9]+:)' $(CHECKS)/floorplan/report.txt || true
	@$(call check_result,$(CHECKS)/floorplan/report.txt,passed,floorplan)

# release 1.5 bars: the top level's outline in um, starting and placed utilization in percent
# They replace the aspect and utilization settings, so they reach the check only when set.
CHECK_FLOORPLAN_OUTLINE ?=
CHECK_FLOORPLAN_START ?=
CHECK_FLOORPLAN_PLACED ?=
ifneq ($(CHECK_FLOORPLAN_OUTLINE),)
check-floorplan: export FLOORPLAN_OUTLINE = $(CHECK_FLOORPLAN_OUTLINE)
endif
ifneq ($(CHECK_FLOORPLAN_START),)
check-floorplan: export FLOORPLAN_START = $(CHECK_FLOORPLAN_START)
endif
ifneq ($(CHECK_FLOORPLAN_PLACED),)
check-floorplan: export FLOORPLAN_PLACED = $(CHECK_FLOORPLAN_PLACED)
endif

# clock tree slew at every corner and mode of the final layout
check-clock-slew:
	@mkdir -p $(CHECKS)/clock_slew
	@failed=0; \
	for mode_sdc in $(foreach mode,$(CHECK_MODES),$(mode):$(CHECK_SDC_$(mode))); do \
	    for corner_spef in $(foreach corner,$(CHECK_CORNERS),$(corner):$(CHECK_SPEF_$(corner))); do \
	        mode=$${mode_sdc%%:*}; corner=$${corner_spef%%:*}; \
	        log=$(CHECKS)/clock_slew/$${mode}_$${corner}.txt; \
	        DEF=$(CHECK_FINAL_DEF) SDC=$${mode_sdc#*:} SPEF=$${corner_spef#*:} CORNER=$$corner MODE=$$mode \
	            OUT_DIR=$(CHECKS)/clock_slew $(CHECK_OPENROAD) scripts/check_clock_slew.tcl > $$log 2>&1; \
	        grep -E '^(clock slew at|[0-9]+ clock network pins)' $$log; \
	        if [ "$$(tail -n 1 $$log)" != passed ]; then \
	            grep -E '^(FAIL|Error)' $$log | head -20; failed=1; \
	        fi; \
	    done; \
	done; \
	test $$failed = 0 || { echo "FAIL: clock slew, see $(CHECKS)/clock_slew"; exit 1; }

# threshold voltage share of the final layout
check-slvt:
	@mkdir -p $(CHECKS)/slvt
	-DEF=$(CHECK_FINAL_DEF) $(CHECK_OPENROAD) scripts/check_cells.tcl > $(CHECKS)/slvt/report.txt 2>&1
	@grep -E '^(RVT|LVT|SLVT) ' $(CHECKS)/slvt/report.txt || true
	@$(call check_result,$(CHECKS)/slvt/report.txt,passed,SLVT share)

# cell models: functions from the kit's Liberty for two-state simulation, the kit's own models for four states
# Every size of the kit's clock gate shares the ICGx1 model's ports and function, so the layout's tree may use any of them.
$(CHECK_MODELS)/cells.v: scripts/cell_models.tcl model/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	OUT=$@ $(CHECK_TIMEOUT) yosys -q -c scripts/cell_models.tcl
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" model/ICGx1_ASAP7_75t_R.v > $(@D)/ICGx1_ASAP7_75t_$$vt.v; done

$(CHECK_MODELS)/clock_gates.v: model/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	for vt in R L SL; do for size in 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC; do \
	    sed "s/ICGx1_ASAP7_75t_R\b/ICGx$${size}_ASAP7_75t_$$vt/" model/ICGx1_ASAP7_75t_R.v; done; done > $@

$(CHECK_MODELS)/kit.v: scripts/kit_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/kit_models.tcl $@

# scan shift through every chain of the final netlist
check-scan-shift: $(CHECK_MODELS)/cells.v $(CHECK_MODELS)/clock_gates.v
	@mkdir -p $(CHECKS)/scan_shift
	tclsh scripts/testbench_setup.tcl $(CHECK_FINAL_NETLIST) $(CHECK_TOP) $(CHECKS)/scan_shift $(CHECK_SCAN_CHAINS)
	rm -rf $(CHECKS)/scan_shift/obj
	$(CHECK_TIMEOUT) verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -I$(CHECKS)/scan_shift -Mdir $(CHECKS)/scan_shift/obj \
	    scripts/scan_shift_tb.sv $(CHECK_FINAL_NETLIST) $(CHECK_MODELS)/cells.v $(CHECK_MODELS)/ICGx1_ASAP7_75t_L.v \
	    $(CHECK_MODELS)/ICGx1_ASAP7_75t_SL.v model/ICGx1_ASAP7_75t_R.v $(CHECK_MODELS)/clock_gates.v model/fakeregfile_32x46.v \
	    > $(CHECKS)/scan_shift/build.log 2>&1 || { grep -E '%Error' $(CHECKS)/scan_shift/build.log | head -20; exit 1; }
	-$(CHECK_TIMEOUT) $(CHECKS)/scan_shift/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 \
	    > $(CHECKS)/scan_shift/sim.log 2>&1
	@grep -E '^(chain|FAIL)' $(CHECKS)/scan_shift/sim.log || true
	@grep -q -x '[0-9]* passed, 0 failed' $(CHECKS)/scan_shift/sim.log \
	    || { tail -n 5 $(CHECKS)/scan_shift/sim.log; echo "FAIL: scan shift, see $(CHECKS)/scan_shift/sim.log"; exit 1; }

# control outputs known after reset, from all-X
check-xprop: $(CHECK_MODELS)/kit.v
	@mkdir -p $(CHECKS)/xprop
	tclsh scripts/testbench_setup.tcl $(CHECK_FINAL_NETLIST) $(CHECK_TOP) $(CHECKS)/xprop
	-$(CHECK_TIMEOUT) $(FOUR_STATE_SIM) xprop_tb -I$(CHECKS)/xprop scripts/xprop_tb.sv $(CHECK_FINAL_NETLIST) \
	    $(CHECK_MODELS)/kit.v model/fakeregfile_32x46.v > $(CHECKS)/xprop/sim.log 2>&1
	@grep -E '^([0-9]+ control outputs|FAIL)' $(CHECKS)/xprop/sim.log | head -40 || true
	@$(call check_result,$(CHECKS)/xprop/sim.log,1 passed$(comma) 0 failed,four-state reset)

# spare clusters and revision field of the final layout, with the change list of a metal-only change if there was one
# The revision field's tie cells are found by a glob on their instance names, as the synthesis names them.
CHECK_SPARE_CHANGES ?=
CHECK_REVISION_TIES ?= *revision*
CHECK_SPARE_SHARE ?= 0.5 2.0
CHECK_SPARE_REACH ?= 25
CHECK_REVISION_REACH ?= 3

check-spares:
	@mkdir -p $(CHECKS)/spares
	-DEF=$(CHECK_FINAL_DEF) CHANGES=$(CHECK_SPARE_CHANGES) REVISION_TIES='$(CHECK_REVISION_TIES)' \
	    SPARE_SHARE='$(CHECK_SPARE_SHARE)' SPARE_REACH=$(CHECK_SPARE_REACH) REVISION_REACH=$(CHECK_REVISION_REACH) \
	    $(CHECK_OPENROAD) scripts/check_spares.tcl > $(CHECKS)/spares/report.txt 2>&1
	@grep -E '^(standard cells:|spares:|kind |reach:|revision field|change list|chain [0-9]+:|PASS)' $(CHECKS)/spares/report.txt || true
	@$(call check_result,$(CHECKS)/spares/report.txt,passed,spare cells)

comma := ,

# signal pins of the final layout against the same layout of the previous release
CHECK_PINS_REFERENCE ?=

check-pins:
	@mkdir -p $(CHECKS)/pins
	-DEF=$(CHECK_FINAL_DEF) REFERENCE_DEF=$(CHECK_PINS_REFERENCE) $(CHECK_TIMEOUT) tclsh scripts/check_pins.tcl \
	    > $(CHECKS)/pins/report.txt 2>&1
	@grep -E '^(reference|layout|north|south|west|other):' $(CHECKS)/pins/report.txt || true
	@$(call check_result,$(CHECKS)/pins/report.txt,passed,pins)

include scripts/eco_checks.mk

# Each check runs on its bad input from tests/cases and must fail there with the expected report line.
SELFTEST = $(CHECKS)/selftest
CHECK_SELF = $(MAKE) --no-print-directory -f scripts/checks.mk CHECKS=$(SELFTEST)

define expect_failure
	@echo "selftest: $(1)"
	@if $(CHECK_SELF) $(2) > $(SELFTEST)/$(1).log 2>&1; then echo "FAIL: $(1) passed on its bad input"; exit 1; fi
	@for line in $(3); do \
	    grep -q -F -- "$$line" $(SELFTEST)/$(1).log || { echo "FAIL: $(1) did not report '$$line'"; exit 1; }; \
	done
endef

define expect_pass
	@echo "selftest: $(1)"
	@$(CHECK_SELF) $(2) > $(SELFTEST)/$(1).log 2>&1 || { tail -n 5 $(SELFTEST)/$(1).log; echo "FAIL: $(1) failed on its good input"; exit 1; }
endef

check-selftest:
	@mkdir -p $(SELFTEST)
	$(call expect_failure,floorplan,check-floorplan CHECK_PLACED_DEF=tests/cases/floorplan_bad.def \
	    CHECK_SYNTH_NETLIST=tests/cases/floorplan_bad.v CHECK_SYNCHRONIZERS=tests/cases/floorplan_bad_synchronizers.txt \
	    CHECK_UTILIZATION=50 CHECK_ASPECT=6,'R180' 'planned north' 'holds synchronizer flop' 'no supply wiring on M8' \
	    'l2 register u_l2_if.fill_seen_q is 40.1 um from the centre line')
	$(call expect_failure,floorplan_outline,check-floorplan CHECK_PLACED_DEF=tests/cases/floorplan_bad.def \
	    CHECK_SYNTH_NETLIST=tests/cases/floorplan_bad.v CHECK_SYNCHRONIZERS=tests/cases/floorplan_bad_synchronizers.txt \
	    CHECK_FLOORPLAN_OUTLINE='337.068 50.760' CHECK_FLOORPLAN_START=55.6 CHECK_FLOORPLAN_PLACED=62.2,\
	    'die 120.960 x 20.160 um is not the outline 337.068 x 50.760 um')
	$(call expect_failure,clock_slew,check-clock-slew CHECK_FINAL_DEF=tests/cases/clock_slew_bad.def \
	    CHECK_SDC_func=tests/cases/clock_slew_bad.sdc CHECK_MODES=func CHECK_CORNERS=slow,'limit 55.0 ps' 'FAIL: slew')
	$(call expect_failure,slvt,check-slvt CHECK_FINAL_DEF=tests/cases/slvt_bad.def,'SLVT is 50.0% of 4 cells')
	$(call expect_failure,slvt_missing,check-slvt CHECK_FINAL_DEF=tests/cases/missing.def,'missing.def can')
	$(call expect_failure,scan_shift,check-scan-shift CHECK_FINAL_NETLIST=tests/cases/bad_netlist.v \
	    CHECK_SCAN_CHAINS=tests/cases/bad_netlist_chains.txt,'FAIL: chain 7:' '15 passed')
	$(call expect_failure,xprop,check-xprop CHECK_FINAL_NETLIST=tests/cases/bad_netlist.v,'snp0_ready is x')
	@! grep -q 'core_cmd_ready is' $(SELFTEST)/xprop.log || { echo "FAIL: xprop flagged an output that reset clears"; exit 1; }
	$(call expect_pass,eco_instances_good,check-eco-instances CHECK_BASE_DEF=tests/cases/eco_base.def \
	    CHECK_ECO_DEF=tests/cases/eco_revision.def)
	$(call expect_failure,eco_instances,check-eco-instances CHECK_BASE_DEF=tests/cases/eco_base.def \
	    CHECK_ECO_DEF=tests/cases/eco_moved.def,'3 instances added or moved' '12.0% of the base' 'moved u_l2_if._102_')
	$(call expect_failure,eco_instances_missing,check-eco-instances CHECK_BASE_DEF=tests/cases/eco_base.def \
	    CHECK_ECO_DEF=tests/cases/missing.def,'missing.def can')
	$(call expect_pass,eco_l2_pins_good,check-eco-l2-pins CHECK_BASE_DEF=tests/cases/eco_base.def \
	    CHECK_ECO_DEF=tests/cases/eco_revision.def)
	$(call expect_failure,eco_l2_order,check-eco-l2-pins CHECK_BASE_DEF=tests/cases/eco_base.def \
	    CHECK_ECO_DEF=tests/cases/eco_swapped.def,'port 2 from the west is l2_req_valid' '2 of 5 ports')
	$(call expect_failure,eco_l2_side,check-eco-l2-pins CHECK_BASE_DEF=tests/cases/eco_base.def \
	    CHECK_ECO_DEF=tests/cases/eco_base.def,'planned south 0.75 to 1.00')
	@echo "selftest: every check failed on its bad input"

# The small layouts hold few cells beside their two clusters, so their share bar is raised.
SPARE_CASE = CHECK_SPARE_SHARE='50 80'

check-spares-selftest:
	@mkdir -p $(SELFTEST)
	$(call expect_pass,spares_good,check-spares CHECK_FINAL_DEF=tests/cases/spare_good.def $(SPARE_CASE))
	$(call expect_pass,spares_changed_good,check-spares CHECK_FINAL_DEF=tests/cases/spare_eco.def \
	    CHECK_SPARE_CHANGES=tests/cases/spare_changes.txt $(SPARE_CASE))
	$(call expect_failure,spares,check-spares CHECK_FINAL_DEF=tests/cases/spare_bad.def $(SPARE_CASE),\
	    'cluster c00 has no xor2' 'spare_c01_flop0 is on no scan chain' 'spare_c01_flop1 is on clk_fabric and on chain 0' \
	    'spare_c00_flop1 is clocked through u_gate.u_icg' 'spare_c00_nand2 is not tied: B is on reg_a_q' \
	    'spare_revision_3 is 8.16 um from')
	$(call expect_failure,spares_unconnected,check-spares CHECK_FINAL_DEF=tests/cases/spare_eco.def \
	    CHECK_SPARE_CHANGES=tests/cases/spare_changes_unconnected.txt $(SPARE_CASE),\
	    'spare_c00_nor2 is named in the change list but is still tied')
	$(call expect_failure,spares_unlisted,check-spares CHECK_FINAL_DEF=tests/cases/spare_eco.def $(SPARE_CASE),\
	    'spare_c01_and2 is not tied' 'revision bit 0: spare_revision_0 still drives a load')
	$(call expect_failure,spares_garbled,check-spares CHECK_FINAL_DEF=tests/cases/spare_eco.def \
	    CHECK_SPARE_CHANGES=tests/cases/spare_changes_garbled.txt $(SPARE_CASE),'spare_changes_garbled.txt can')
	$(call expect_failure,spares_missing,check-spares CHECK_FINAL_DEF=tests/cases/missing.def,'missing.def can')
	$(call expect_pass,spares_named_good,check-spares CHECK_FINAL_DEF=tests/cases/spare_eco.def \
	    CHECK_SPARE_CHANGES=tests/cases/metal_changes_named_spare.txt $(SPARE_CASE))
	$(call expect_failure,spares_named,check-spares CHECK_FINAL_DEF=tests/cases/spare_eco.def \
	    CHECK_SPARE_CHANGES=tests/cases/metal_changes_named_spare_bad.txt $(SPARE_CASE),'where line 8 connects it to reg_c_q')
	$(call expect_failure,spares_named_unresolved,check-spares CHECK_FINAL_DEF=tests/cases/spare_eco.def \
	    CHECK_SPARE_CHANGES=tests/cases/metal_changes_named_spare_unresolved.txt $(SPARE_CASE),'logic_0 is no register of the layout')
	@echo "selftest: the spare check failed on each bad input"

# The layout's pin section is checked against the previous release's, written small by tests/cases/pin_cases.py.
PIN_CASE = CHECK_PINS_REFERENCE=tests/cases/pins_reference.def

check-pins-selftest:
	@mkdir -p $(SELFTEST)
	$(call expect_pass,pins_good,check-pins CHECK_FINAL_DEF=tests/cases/pins_good.def $(PIN_CASE))
	$(call expect_failure,pins_l2_moved,check-pins CHECK_FINAL_DEF=tests/cases/pins_l2_moved.def $(PIN_CASE),\
	    'south pin l2_req_data[1] spans x 66.000 to 66.024 um$(comma) the reference 65.952 to 65.976 um')
	$(call expect_failure,pins_layer,check-pins CHECK_FINAL_DEF=tests/cases/pins_layer.def $(PIN_CASE),\
	    'pin snp0_valid is on M7$(comma) the reference on M5')
	$(call expect_failure,pins_swapped,check-pins CHECK_FINAL_DEF=tests/cases/pins_swapped.def $(PIN_CASE),\
	    'west pin 6 from the south is clk_fabric$(comma) the reference has clk_mesh' 'west: 2 of 12 pins out of')
	$(call expect_failure,pins_missing,check-pins CHECK_FINAL_DEF=tests/cases/pins_missing.def $(PIN_CASE),\
	    'pin core_note_valid of the reference is missing from the layout')
	$(call expect_failure,pins_north_off,check-pins CHECK_FINAL_DEF=tests/cases/pins_north_off.def $(PIN_CASE),\
	    'north pin core_cmd_ready is not on the top edge')
	$(call expect_failure,pins_no_section,check-pins CHECK_FINAL_DEF=tests/cases/pins_no_section.def $(PIN_CASE),\
	    'pins_no_section.def has no PINS section')
	$(call expect_failure,pins_garbled,check-pins CHECK_FINAL_DEF=tests/cases/pins_garbled.def $(PIN_CASE),\
	    'pins_garbled.def line 77$(comma) pin snp0_addr[0] can')
	$(call expect_failure,pins_missing_def,check-pins CHECK_FINAL_DEF=tests/cases/missing.def $(PIN_CASE),'missing.def can')
	$(call expect_failure,pins_no_reference,check-pins CHECK_FINAL_DEF=tests/cases/pins_good.def,'REFERENCE_DEF is not set')
	@echo "selftest: the pin check failed on each bad input"
