# testbench runs in Verilator; every output goes under build/tb

TB_DIR        := build/tb
TB_FILES      := $(shell cat tb/cdu_tb.f)
TB_RTL_LIST   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TB_RTL        ?= $(if $(TB_RTL_LIST),$(TB_RTL_LIST),$(wildcard rtl/*.sv))
TB_MODELS     ?= $(filter-out $(TB_RTL),$(wildcard model/*.v))
TB_PERIOD_NS  ?= 1.0714
TB_THREADS    ?= 4

TB_RUNS       := workload directed ordering mshr regs reset_mesh reset_fabric reset_both random1 random2
tb_args        = $(if $(filter random%,$(1)),+test=random +seed=$(patsubst random%,%,$(1)),+test=$(1))

TB_VERILATOR  := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 --build-jobs $(TB_THREADS) --top-module cdu_tb

.PHONY: tb-build tb-run tb-stub-build tb-stub-run tb-clean $(addprefix tb-,$(TB_RUNS))

$(TB_DIR)/obj/cdu_tb: $(TB_FILES) $(TB_RTL) $(TB_MODELS) tb/cdu_tb.f
	@mkdir -p $(TB_DIR)/obj
	$(TB_VERILATOR) -Mdir $(TB_DIR)/obj -o cdu_tb $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/build.log; exit 1)

tb-build: $(TB_DIR)/obj/cdu_tb

# one run: the log must end in BENCH PASS
$(addprefix tb-,$(TB_RUNS)): tb-%: $(TB_DIR)/obj/cdu_tb
	@mkdir -p $(TB_DIR)/logs
	@$(TB_DIR)/obj/cdu_tb $(call tb_args,$*) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/logs/$*.log 2>&1; \
	  grep -E '^(CASE|FIGURE|ERROR)' $(TB_DIR)/logs/$*.log | head -60; \
	  last=$$(grep -v '^- ' $(TB_DIR)/logs/$*.log | tail -1); echo "$*: $$last"; \
	  test "$$last" = "BENCH PASS"

tb-run:
	@status=0; for run in $(TB_RUNS); do $(MAKE) -f tb/tb.mk --no-print-directory tb-$$run || status=1; done; exit $$status

# bench build against a port-only stub of the top, for use before the design exists
$(TB_DIR)/stub/cdu.sv: rtl/cdu.sv
	@mkdir -p $(TB_DIR)/stub
	sed -n '1,/^);/p' rtl/cdu.sv > $@
	grep -oE 'output +logic( +\[[^]]+\])? +[a-z0-9_]+' rtl/cdu.sv | awk '{print "  assign " $$NF " = '"'"'0;"}' >> $@
	echo endmodule >> $@

tb-stub-build: $(TB_DIR)/stub/cdu.sv
	$(MAKE) -f tb/tb.mk --no-print-directory TB_RTL=$(TB_DIR)/stub/cdu.sv TB_MODELS= TB_DIR=$(TB_DIR)/stub tb-build

tb-stub-run: tb-stub-build
	-$(MAKE) -f tb/tb.mk --no-print-directory TB_RTL=$(TB_DIR)/stub/cdu.sv TB_MODELS= TB_DIR=$(TB_DIR)/stub tb-run

tb-clean:
	rm -rf $(TB_DIR)
