# testbench runs in Poppy: four-state runs, and runs from random start states of the design.
# Include after tb/tb.mk, whose file lists and run arguments it uses.

POPPY_DIR      := $(TB_DIR)/poppy
POPPY_RUNS     := reset_mesh reset_fabric reset_both
POPPY_STARTS   := 1 2 3
POPPY_SIM      := poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(TB_THREADS) --top cdu_tb

.PHONY: tb-poppy tb-poppy-starts

$(POPPY_DIR)/files.f: tb/cdu_tb.f $(TB_RTL) $(TB_MODELS)
	@mkdir -p $(POPPY_DIR)
	@( for file in $(TB_MODELS) $(TB_RTL); do echo $$file; done; cat tb/cdu_tb.f ) > $@

# four states throughout: no output may stay unknown after reset
tb-poppy-%: $(POPPY_DIR)/files.f
	@$(POPPY_SIM) -f $(POPPY_DIR)/files.f --seed 1 $(call tb_args,$*) +period_ns=$(TB_PERIOD_NS) \
	  > $(POPPY_DIR)/$*.log 2>&1; \
	  last=$$(grep -v '^- ' $(POPPY_DIR)/$*.log | tail -1); echo "poppy $*: $$last"; \
	  test "$$last" = "BENCH PASS"

# the design starts from random state, in two states, checked against a four-state run
tb-poppy-start-%: $(POPPY_DIR)/files.f
	@run=$$(echo $* | sed 's/-[0-9]*$$//'); start=$$(echo $* | sed 's/.*-//'); \
	  $(POPPY_SIM) -f $(POPPY_DIR)/files.f --seed $$start --two-state=random:$$start --two-state-module cdu \
	    $$(if [ $$run = random1 ]; then echo +test=random +seed=1; else echo +test=$$run; fi) \
	    +period_ns=$(TB_PERIOD_NS) > $(POPPY_DIR)/start-$*.log 2>&1; \
	  last=$$(grep -v '^- ' $(POPPY_DIR)/start-$*.log | tail -1); echo "poppy $$run from start $$start: $$last"; \
	  test "$$last" = "BENCH PASS"

tb-poppy-starts:
	@status=0; for run in $(POPPY_RUNS); do for start in $(POPPY_STARTS); do \
	  $(MAKE) -f tb/tb.mk -f tools/poppy_tb.mk --no-print-directory tb-poppy-start-$$run-$$start || status=1; \
	  done; done; exit $$status

tb-poppy:
	@status=0; for run in $(TB_RUNS); do \
	  $(MAKE) -f tb/tb.mk -f tools/poppy_tb.mk --no-print-directory tb-poppy-$$run || status=1; done; exit $$status
