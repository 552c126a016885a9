ifndef LAYOUT
include tools/tools.mk
.DEFAULT_GOAL := hold-correlation
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

# a routed layout with its final database and the flow's SPEF, and a sign-off of the same layout
LAYOUT_FOLDER ?= build/r12
SIGNOFF_FOLDER ?= build/signoff/cdu_r12
CORRELATION_SDC ?= constraints/cdu_func.sdc
CORRELATION_SLACK_LIMIT ?= 50
# The routed repair's hold margin, held against the gaps where that repair may have stopped (none: reported only).
CORRELATION_MARGIN ?= none
CORRELATION_WINDOW ?= 10
CORRELATION_TIMEOUT ?= timeout 1800
CORRELATION = $(LAYOUT_FOLDER)/hold_correlation
SIGNOFF_HOLD = $(SIGNOFF_FOLDER)/timing/func/FF/sta.tsv

correlation_run = IN=$(LAYOUT_FOLDER)/final.odb SPEF=$(LAYOUT_FOLDER)/final.spef SDC=$(CORRELATION_SDC) \
    SIGNOFF=$(1) SLACK_LIMIT=$(CORRELATION_SLACK_LIMIT) MARGIN=$(or $(4),$(CORRELATION_MARGIN)) WINDOW=$(or $(5),$(CORRELATION_WINDOW)) OUT_DIR=$(2) \
    $(CORRELATION_TIMEOUT) env $(LAYOUT) scripts/hold_correlation.tcl > $(3) 2>&1

.PHONY: hold-correlation hold-correlation-selftest

# hold slack of the flow's placement estimate and extraction against sign-off, endpoint by endpoint at the fast corner
hold-correlation:
	@mkdir -p $(CORRELATION)
	-$(call correlation_run,$(SIGNOFF_HOLD),$(CORRELATION),$(CORRELATION)/report.txt)
	@sed -n '/^endpoints below/,$$p' $(CORRELATION)/report.txt | grep -v '^passed$$' || true
	@test "$$(tail -n 1 $(CORRELATION)/report.txt)" = passed || \
	    { grep -E '^(FAIL|Error)' $(CORRELATION)/report.txt | head -20; echo "FAIL: hold correlation, see $(CORRELATION)/report.txt"; exit 1; }

# each damaged copy of sign-off's slacks must fail for its own reason
hold-correlation-selftest:
	@mkdir -p $(CORRELATION)/selftest
	test -f $(SIGNOFF_HOLD)
	grep -v -x end $(SIGNOFF_HOLD) > $(CORRELATION)/selftest/cut.tsv
	awk 'BEGIN { FS = OFS = "\t" } !done && $$1 == "slack" && $$2 == "min" { $$5 = "-"; done = 1 } 1' \
	    $(SIGNOFF_HOLD) > $(CORRELATION)/selftest/garbled.tsv
	awk 'BEGIN { FS = OFS = "\t" } $$1 == "slack" { $$6 = "other/" $$6 } 1' \
	    $(SIGNOFF_HOLD) > $(CORRELATION)/selftest/renamed.tsv
	@failed=0; \
	for case in "absent:SIGNOFF .* can't be read" "cut:has no end row" "garbled:is not a hold slack row" \
	            "renamed:no endpoint to compare"; do \
	    name=$${case%%:*}; log=$(CORRELATION)/selftest/$$name.txt; \
	    mkdir -p $(CORRELATION)/selftest/$$name; \
	    $(call correlation_run,$(CORRELATION)/selftest/$$name.tsv,$(CORRELATION)/selftest/$$name,$$log); \
	    if [ "$$(tail -n 1 $$log)" != passed ] && grep -q -E "^FAIL: .*$${case#*:}" $$log; then \
	        echo "$$name: failed as expected"; \
	    else \
	        echo "FAIL: $$name was not rejected for its cause, see $$log"; failed=1; \
	    fi; \
	done; \
	log=$(CORRELATION)/selftest/margin.txt; mkdir -p $(CORRELATION)/selftest/margin; \
	$(call correlation_run,$(SIGNOFF_HOLD),$(CORRELATION)/selftest/margin,$$log,-100,200); \
	if [ "$$(tail -n 1 $$log)" != passed ] && grep -q -E "^FAIL: .*over the routed margin" $$log; then \
	    echo "margin: failed as expected"; \
	else \
	    echo "FAIL: a margin below every gap was not rejected, see $$log"; failed=1; \
	fi; \
	test $$failed = 0
