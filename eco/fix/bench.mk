# fixed configurations: patched copies of the RTL and the testbench, and the testbench runs on them
FIX ?= build/fix
FIX_SRC ?= $(FIX)/src
FIX_RTL ?= $(addprefix $(FIX_SRC)/,$(RTL))
FIX_DESIGN := eco/fix/design.json
FIX_PATCHES := eco/fix/backoff.patch eco/fix/bench.patch
FIX_TB_SOURCES := $(shell cat tb/cdu_tb.f)
FIX_TB := $(addprefix $(FIX_SRC)/,$(FIX_TB_SOURCES))
FIX_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("$(FIX_DESIGN)"))["bench"]["plusargs"]))'

.PHONY: fix-sources fix-bench fix-bench-selftest

# patched copies
fix-sources: $(FIX_SRC)/ready

$(FIX)/src.stamp: FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call stamp,$(RTL) $(FIX_TB_SOURCES) tb/cdu_tb.f $(FIX_PATCHES),)

$(FIX_SRC)/ready: $(FIX)/src.stamp
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp --parents $(RTL) $(FIX_TB_SOURCES) $(FIX_SRC)
	patch -s -p0 --no-backup-if-mismatch -d $(FIX_SRC) < eco/fix/backoff.patch
	patch -s -p0 --no-backup-if-mismatch -d $(FIX_SRC) < eco/fix/bench.patch
	touch $@

# The patched testbench is built twice, on the patched RTL and on the 1.0 RTL, each in a folder of its own.
FIX_BUILD = $(MAKE) --no-print-directory -f tb/tb.mk TB_FILES="$(FIX_TB)"

$(FIX)/tb/fixed/obj/cdu_tb: $(FIX_SRC)/ready
	$(FIX_BUILD) TB_DIR=$(FIX)/tb/fixed TB_RTL="$(FIX_RTL)" tb-build

$(FIX)/tb/frozen/obj/cdu_tb: $(FIX_SRC)/ready
	$(FIX_BUILD) TB_DIR=$(FIX)/tb/frozen TB_RTL="$(RTL)" tb-build

# one run of $(1) with plusargs $(2): the log $(3) must end in BENCH PASS
define fix_run
$(1) $(2) > $(3) 2>&1; last=$$(grep -v '^- ' $(3) | tail -1); echo "$(notdir $(basename $(3))): $$last"; test "$$last" = "BENCH PASS"
endef

# every run of the fixed configurations on the patched RTL
fix-bench: $(FIX)/tb/fixed/obj/cdu_tb
	@mkdir -p $(FIX)/tb/logs
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/+[a-z]*=//g; s/ //g'); \
	  $(call fix_run,$<,$$plusargs,$(FIX)/tb/logs/$$name.log) || status=1; \
	done < <($(FIX_PLUSARGS)); \
	exit $$status

# The saturated backoff case must fail on the 1.0 RTL through the reissue check, and pass on the patched RTL.
FIX_MISS := later than its drawn delay

fix-bench-selftest: $(FIX)/tb/frozen/obj/cdu_tb $(FIX)/tb/fixed/obj/cdu_tb
	@mkdir -p $(FIX)/tb/selftest
	@if $(call fix_run,$(FIX)/tb/frozen/obj/cdu_tb,+test=backoff,$(FIX)/tb/selftest/frozen.log); then \
	  echo "FAIL: the backoff run passed on the 1.0 RTL"; exit 1; fi
	@grep -F -- '$(FIX_MISS)' $(FIX)/tb/selftest/frozen.log || { echo "FAIL: no '$(FIX_MISS)' on the 1.0 RTL"; exit 1; }
	@$(call fix_run,$(FIX)/tb/fixed/obj/cdu_tb,+test=backoff,$(FIX)/tb/selftest/fixed.log)
