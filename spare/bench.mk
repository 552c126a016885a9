# release 1.4's testbench: the patched bench on the patched RTL, and the mesh reset table's self-test
SPARE_TB := $(addprefix $(SPARE_SRC)/,$(FIX_TB_SOURCES))
SPARE_BENCH = $(MAKE) --no-print-directory -f tb/tb.mk TB_FILES="$(SPARE_TB)"
SPARE_TABLE_PERIODS := 0.9375 1.071

.PHONY: reset-table-selftest

$(SPARE)/tb/obj/cdu_tb: $(SPARE_SRC)/ready
	$(SPARE_BENCH) TB_DIR=$(SPARE)/tb TB_RTL="$(SPARE_RTL)" tb-build

# At both mesh periods the table of release 1.3 must fail at the 3rd edge after the fall and after the rise, and
# the corrected table must pass.
reset-table-selftest: $(SPARE)/tb/obj/cdu_tb
	@mkdir -p $(SPARE)/tb/selftest
	@for period in $(SPARE_TABLE_PERIODS); do \
	  if $(call fix_run,$<,+test=reset_table +reset_table=1_3 +period_ns=$$period,$(SPARE)/tb/selftest/table_1_3_$$period.log); then \
	    echo "FAIL: the table of release 1.3 passed at $$period ns"; exit 1; fi; \
	  for end in fall rise; do \
	    grep -E "reset table 1_3: (read|write) at edge 3 after the $$end" $(SPARE)/tb/selftest/table_1_3_$$period.log \
	      || { echo "FAIL: no miss at the 3rd edge after the $$end at $$period ns"; exit 1; }; \
	  done; \
	  $(call fix_run,$<,+test=reset_table +period_ns=$$period,$(SPARE)/tb/selftest/table_1_4_$$period.log) || exit 1; \
	done

# The qualification's bench, built on release 1.4's RTL, which has no STATUS bit 15, must fail its case on that bit.
METAL_TB := $(addprefix $(METAL_SRC)/,$(FIX_TB_SOURCES))

$(METAL)/tb_unchanged/obj/cdu_tb: $(METAL_SRC)/ready $(SPARE_SRC)/ready
	$(MAKE) --no-print-directory -f tb/tb.mk TB_FILES="$(METAL_TB)" TB_DIR=$(METAL)/tb_unchanged TB_RTL="$(SPARE_RTL)" tb-build

.PHONY: metal-bench-selftest

metal-bench-selftest: $(METAL)/tb_unchanged/obj/cdu_tb
	@mkdir -p $(METAL)/tb_unchanged/selftest
	@if $(call fix_run,$<,+test=l2_wait_status +period_ns=0.9375,$(METAL)/tb_unchanged/selftest/l2_wait_status.log); then \
	  echo "FAIL: the qualification's case passed on release 1.4's RTL"; exit 1; fi
	@grep -F "STATUS bit 15 is 0 while an L2 request waits on l2_req_ready" $(METAL)/tb_unchanged/selftest/l2_wait_status.log \
	  || { echo "FAIL: no STATUS bit 15 miss on release 1.4's RTL"; exit 1; }
