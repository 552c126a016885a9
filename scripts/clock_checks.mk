ifndef check_result
include scripts/checks.mk
endif

# clock tree, hold cells and power by class of a final layout
CHECK_CLASSES ?= $(CHECKS)/clock_tree/classes.tsv
CHECK_POWER_INSTANCES ?= build/signoff/$(CHECK_TOP)/power/instances.tsv
CHECK_POWER_LIMITS ?= signoff/$(CHECK_TOP).limits.toml

# limits, none by default
# The clock tree's limits hold at one corner, in every mode.
CHECK_LIMIT_CORNER ?= slow
CHECK_MAX_MEAN_ARRIVAL_PS ?=
CHECK_MAX_SPREAD_PS ?=
CHECK_MAX_GATE_TO_REGISTER_PS ?=
CHECK_MAX_TREE_BUFFERS ?=
CHECK_MAX_HOLD_CELLS ?=
CHECK_MAX_PORT_FED_HOLD_CELLS ?=
CHECK_MAX_TREE_POWER_MW ?=
CHECK_MAX_POWER_MW ?=
CLOCK_TREE_LIMITS = $(foreach name,MAX_MEAN_ARRIVAL_PS MAX_SPREAD_PS MAX_GATE_TO_REGISTER_PS MAX_TREE_BUFFERS,\
    $(if $(CHECK_$(name)),$(name)=$(CHECK_$(name))))

.PHONY: clock-checks check-clock-tree check-hold-cells check-power-classes check-clock-selftest

clock-checks: check-clock-tree check-hold-cells check-power-classes

# register arrival, gates, port registers and tree buffers at every corner and mode, without derates
check-clock-tree:
	@mkdir -p $(CHECKS)/clock_tree
	@rm -f $(CHECKS)/clock_tree/figures*.tsv
	@failed=0; \
	for mode_sdc in $(foreach mode,$(CHECK_MODES),$(mode):$(CHECK_SDC_$(mode))); do \
	    for corner_spef in $(foreach corner,$(CHECK_CORNERS),$(corner):$(CHECK_SPEF_$(corner))); do \
	        mode=$${mode_sdc%%:*}; corner=$${corner_spef%%:*}; \
	        log=$(CHECKS)/clock_tree/$${mode}_$${corner}.txt; \
	        limits=; test $$corner != $(CHECK_LIMIT_CORNER) || limits="$(strip $(CLOCK_TREE_LIMITS))"; \
	        env $$limits DEF=$(CHECK_FINAL_DEF) SDC=$${mode_sdc#*:} SPEF=$${corner_spef#*:} CORNER=$$corner MODE=$$mode \
	            OUT_DIR=$(CHECKS)/clock_tree $(CHECK_OPENROAD) scripts/report_clock_tree.tcl > $$log 2>&1; \
	        echo "$$mode $$corner:"; \
	        grep -E '^(clk_mesh:|clock gates:|tree buffers)' $$log; \
	        if [ "$$(tail -n 1 $$log)" != passed ]; then \
	            grep -E '^(FAIL|Error)' $$log | head -20; failed=1; \
	        fi; \
	    done; \
	done; \
	cat $(CHECKS)/clock_tree/figures_*.tsv > $(CHECKS)/clock_tree/figures.tsv 2>/dev/null; \
	test $$failed = 0 || { echo "FAIL: clock tree, see $(CHECKS)/clock_tree"; exit 1; }

# hold buffers by what they feed, from the flow's own report on a database read from the final DEF
check-hold-cells:
	@mkdir -p $(CHECKS)/hold_cells
	@rm -f $(CHECKS)/hold_cells/layout.odb
	-printf '%s\n' 'source scripts/check_common.tcl' 'require_env DEF' read_kit_lefs 'read_def $$::env(DEF)' \
	    'write_db $$::env(OUT)' | DEF=$(CHECK_FINAL_DEF) OUT=$(CHECKS)/hold_cells/layout.odb \
	    $(CHECK_OPENROAD) /dev/stdin > $(CHECKS)/hold_cells/layout.log 2>&1
	-IN=$(CHECKS)/hold_cells/layout.odb THREADS=4 $(CHECK_OPENROAD) flow/report_hold_buffers.tcl \
	    > $(CHECKS)/hold_cells/buffers.txt 2>&1
	@rm -f $(CHECKS)/hold_cells/layout.odb
	@awk -v all_limit=$(or $(CHECK_MAX_HOLD_CELLS),-1) -v port_limit=$(or $(CHECK_MAX_PORT_FED_HOLD_CELLS),-1) ' \
	    /^hold buffers: [0-9]+$$/ { all = $$3 } \
	    /^register fed by a port / { port = $$6 } \
	    /^cells: / { done = 1 } \
	    END { \
	        if (!done || all == "") { print "FAIL: no hold buffer count"; exit } \
	        printf "hold cells %d, fed by a port %d\n", all, port; \
	        if (all_limit >= 0 && all > all_limit) { printf "FAIL: %d hold cells, over %d\n", all, all_limit; failed++ } \
	        if (port_limit >= 0 && port > port_limit) { printf "FAIL: %d hold cells fed by a port, over %d\n", port, port_limit; failed++ } \
	        print failed ? failed " failed" : "passed" \
	    }' $(CHECKS)/hold_cells/buffers.txt > $(CHECKS)/hold_cells/report.txt
	@grep -E '^hold cells' $(CHECKS)/hold_cells/report.txt || true
	@$(call check_result,$(CHECKS)/hold_cells/report.txt,passed,hold cells)

# sign-off's instance power by the clock tree report's classes
check-power-classes:
	@mkdir -p $(CHECKS)/power_classes
	-python3 scripts/report_power_classes.py --instances $(CHECK_POWER_INSTANCES) --classes $(CHECK_CLASSES) \
	    --limits $(CHECK_POWER_LIMITS) $(if $(CHECK_MAX_TREE_POWER_MW),--max-tree-mw $(CHECK_MAX_TREE_POWER_MW)) \
	    $(if $(CHECK_MAX_POWER_MW),--max-total-mw $(CHECK_MAX_POWER_MW)) > $(CHECKS)/power_classes/report.txt 2>&1
	@sed -n '/^power by class/,/^total/p' $(CHECKS)/power_classes/report.txt
	@$(call check_result,$(CHECKS)/power_classes/report.txt,passed,power by class)

# The small layout has one gate, pad, macro leaf and hold buffer, and a register on each port group.
SMALL_LAYOUT = CHECK_FINAL_DEF=tests/cases/clock_tree_small.def CHECK_SDC_func=tests/cases/clock_tree_small.sdc \
    CHECK_SPEF_slow=tests/cases/clock_tree_small.spef CHECK_MODES=func CHECK_CORNERS=slow
SMALL_POWER = CHECK_CLASSES=$(SELFTEST)/clock_tree/classes.tsv CHECK_POWER_INSTANCES=tests/cases/clock_tree_small_power

check-clock-selftest: CHECK_SELF = $(MAKE) --no-print-directory -f scripts/clock_checks.mk CHECKS=$(SELFTEST)
check-clock-selftest:
	@mkdir -p $(SELFTEST)
	$(call expect_pass,clock_tree_good,check-clock-tree $(SMALL_LAYOUT))
	$(call expect_failure,clock_tree_limits,check-clock-tree $(SMALL_LAYOUT) CHECK_MAX_MEAN_ARRIVAL_PS=100 \
	    CHECK_MAX_SPREAD_PS=50 CHECK_MAX_GATE_TO_REGISTER_PS=100 CHECK_MAX_TREE_BUFFERS=5,'arrival 173.8 ps is over 100' \
	    'spread 102.8 ps is over 50' 'gap 146.6 ps at u_gate.u_icg is over 100' '7 tree buffers$(comma) over 5')
	$(call expect_failure,clock_tree_spef,check-clock-tree $(SMALL_LAYOUT) CHECK_SPEF_slow=tests/cases/missing.spef,\
	    'missing.spef can')
	$(call expect_pass,hold_cells_good,check-hold-cells $(SMALL_LAYOUT))
	$(call expect_failure,hold_cells,check-hold-cells $(SMALL_LAYOUT) CHECK_MAX_HOLD_CELLS=0 \
	    CHECK_MAX_PORT_FED_HOLD_CELLS=0,'1 hold cells$(comma) over 0' '1 hold cells fed by a port$(comma) over 0')
	$(call expect_failure,hold_cells_missing,check-hold-cells CHECK_FINAL_DEF=tests/cases/missing.def,'no hold buffer count')
	$(call expect_pass,power_classes_good,check-power-classes $(SMALL_POWER).tsv)
	$(call expect_failure,power_classes_limits,check-power-classes $(SMALL_POWER).tsv CHECK_MAX_TREE_POWER_MW=0.01 \
	    CHECK_MAX_POWER_MW=1,'take 0.051 mW$(comma) over 0.01' 'total 4.056 mW is over 1')
	$(call expect_failure,power_classes_truncated,check-power-classes $(SMALL_POWER)_truncated.tsv,\
	    'line 13 is not parsed' 'u_macro is missing')
	$(call expect_failure,power_classes_unclassified,check-power-classes $(SMALL_POWER)_extra.tsv,'spare_0 has no class')
	$(call expect_failure,power_classes_missing,check-power-classes CHECK_POWER_INSTANCES=tests/cases/missing.tsv \
	    CHECK_CLASSES=$(SELFTEST)/clock_tree/classes.tsv,'missing.tsv can')
	@echo "selftest: every clock tree, hold cell and power check failed on its bad input"
