# floorplan revision, against the base layout
CHECK_BASE_DEF ?= $(CHECK_FLOW)/final.def
CHECK_ECO_FLOW ?= build/eco
CHECK_ECO_DEF ?= $(CHECK_ECO_FLOW)/final.def
CHECK_ECO_NETLIST ?= $(CHECK_ECO_FLOW)/final.v
CHECK_ECO_SDC_func ?= constraints/cdu_eco_func.sdc
CHECK_ECO_SCAN_CHAINS ?= $(CHECK_SCAN_CHAINS)
CHECK_ECO_REPORTS ?= build/eco_checks
CHECK_ECO_SPEF_slow ?= build/handoff/eco/$(CHECK_TOP)_slow.spef
CHECK_ECO_SPEF_typical ?= build/handoff/eco/work/$(CHECK_TOP)_typical.spef
CHECK_ECO_SPEF_fast ?= build/handoff/eco/$(CHECK_TOP)_fast.spef

.PHONY: checks-eco check-eco-instances check-eco-l2-pins

# instances added or moved since the base, fill left out
check-eco-instances:
	@mkdir -p $(CHECKS)/eco_instances
	-BASE_DEF=$(CHECK_BASE_DEF) ECO_DEF=$(CHECK_ECO_DEF) OUT_DIR=$(CHECKS)/eco_instances \
	    $(CHECK_OPENROAD) scripts/check_eco_instances.tcl > $(CHECKS)/eco_instances/report.txt 2>&1
	@grep -E '^(base|revision|added|[0-9]+ instances)' $(CHECKS)/eco_instances/report.txt || true
	@$(call check_result,$(CHECKS)/eco_instances/report.txt,passed,instance budget)

# L2 bus on its planned span, in the base's order
check-eco-l2-pins:
	@mkdir -p $(CHECKS)/eco_l2_pins
	-BASE_DEF=$(CHECK_BASE_DEF) ECO_DEF=$(CHECK_ECO_DEF) \
	    $(CHECK_OPENROAD) scripts/check_eco_l2_pins.tcl > $(CHECKS)/eco_l2_pins/report.txt 2>&1
	@grep -E '^[0-9]+ ports matching' $(CHECKS)/eco_l2_pins/report.txt || true
	@$(call check_result,$(CHECKS)/eco_l2_pins/report.txt,passed,L2 pins)

# every check on the revision, with its own constraints and parasitics
# Pins other than the L2 bus are held to the base by the sign-off configuration's frozen table, not here.
checks-eco:
	$(MAKE) --no-print-directory -k -f scripts/checks.mk CHECKS=$(CHECK_ECO_REPORTS) \
	    CHECK_BASE_DEF=$(CHECK_BASE_DEF) CHECK_ECO_DEF=$(CHECK_ECO_DEF) CHECK_FINAL_DEF=$(CHECK_ECO_DEF) \
	    CHECK_FINAL_NETLIST=$(CHECK_ECO_NETLIST) CHECK_SCAN_CHAINS=$(CHECK_ECO_SCAN_CHAINS) CHECK_SDC_func=$(CHECK_ECO_SDC_func) \
	    $(foreach corner,$(CHECK_CORNERS),CHECK_SPEF_$(corner)=$(CHECK_ECO_SPEF_$(corner))) \
	    check-eco-instances check-eco-l2-pins check-slvt check-clock-slew check-scan-shift check-xprop
