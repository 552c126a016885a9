# proofs that surviving mutants of the MSHR change no output

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PROOF_DIR          ?= build/proofs
MSHR_ENTRIES       ?= 52
MUTANT_EQUIVALENCE ?= tools/mutant_equivalence.sh
KEEP_PATCH         ?= tb/proofs/store_keep.patch
ENTRY_PATCH        ?= tb/proofs/fill_hit_free_entry.patch
DESIGN_PATCH       ?=
PROOF_MSHR_RTL     := rtl/cdu_mshr.sv rtl/cdu_mshr_entry.sv rtl/cdu_mshr_arbiter.sv rtl/cdu_mshr_note_queue.sv

.PHONY: mutant-proof mutant-proof-keep mutant-proof-free-entry proof-free-entry-fill proof-entry-miter mutant-proof-selftest

mutant-proof: mutant-proof-keep mutant-proof-free-entry

# the store keep mutant of an entry, against the entry from a reset
mutant-proof-keep:
	@mkdir -p $(PROOF_DIR)
	@$(MUTANT_EQUIVALENCE) $(PROOF_DIR)/store_keep cdu_mshr_entry clk rst_n $(KEEP_PATCH) \
	    rtl/cdu_mshr_entry.sv rtl/cdu_clock_gate.sv > $(PROOF_DIR)/store_keep.log 2>&1; status=$$?; \
	  grep -E '^(netlist|mutant)' $(PROOF_DIR)/store_keep.log; exit $$status

# The free-entry mutant takes two proofs. The MSHR gives a fill on a free entry no effect, and under that rule
# the mutant entry matches the entry. Each entry's clock gates become load enables, which is what a latch-based
# gate does with scan_en held at 0, and the sed below must find all three.
define proof_sources
	rm -rf $(1) && mkdir -p $(1)
	cp --parents $(PROOF_MSHR_RTL) $(1)
	sed -i -e 's/always_ff @(posedge \([a-z]*\)_clk) begin/always_ff @(posedge clk) if (\1_enable) begin/' \
	    -e '/cdu_clock_gate u_[a-z]*_gate (/,/^  );/d' $(1)/rtl/cdu_mshr_entry.sv
	test $$(grep -c 'always_ff @(posedge clk) if ([a-z]*_enable) begin' $(1)/rtl/cdu_mshr_entry.sv) -eq 3
	! grep -qE 'cdu_clock_gate|posedge [a-z]+_clk' $(1)/rtl/cdu_mshr_entry.sv
endef

define run_sby
	cd $(1) && sby -f $(2).sby > sby.log 2>&1; status=$$?; \
	  grep -E 'summary: (engine|successful|  failed)|DONE' sby.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS' sby.log
endef

mutant-proof-free-entry: proof-free-entry-fill proof-entry-miter

proof-free-entry-fill:
	$(call proof_sources,$(PROOF_DIR)/free_entry_fill)
	$(if $(DESIGN_PATCH),patch -s -p0 --no-backup-if-mismatch -d $(PROOF_DIR)/free_entry_fill < $(DESIGN_PATCH))
	cp tb/proofs/free_entry_fill.sv $(PROOF_DIR)/free_entry_fill/
	sed 's/@ENTRIES@/$(MSHR_ENTRIES)/' tb/proofs/free_entry_fill.sby > $(PROOF_DIR)/free_entry_fill/free_entry_fill.sby
	@$(call run_sby,$(PROOF_DIR)/free_entry_fill,free_entry_fill)

proof-entry-miter:
	$(call proof_sources,$(PROOF_DIR)/entry_miter)
	mkdir -p $(PROOF_DIR)/entry_miter/mutant
	cp -r $(PROOF_DIR)/entry_miter/rtl $(PROOF_DIR)/entry_miter/mutant/
	patch -s -p0 --no-backup-if-mismatch -d $(PROOF_DIR)/entry_miter/mutant < $(ENTRY_PATCH)
	sed 's/^module cdu_mshr_entry /module cdu_mshr_entry_mutant /' $(PROOF_DIR)/entry_miter/mutant/rtl/cdu_mshr_entry.sv \
	    > $(PROOF_DIR)/entry_miter/mutant/cdu_mshr_entry_mutant.sv
	cp tb/proofs/entry_miter.sv tb/proofs/entry_miter.sby $(PROOF_DIR)/entry_miter/
	@$(call run_sby,$(PROOF_DIR)/entry_miter,entry_miter)

# Each proof runs on its bad input from tests/cases and must end in a difference, not in no answer.
PROOF_SELF = $(MAKE) --no-print-directory -f tb/proofs.mk PROOF_DIR=$(PROOF_DIR)/selftest
PROOF_FAILED := DONE (FAIL

define expect_difference
	@echo "selftest: $(1)"
	@if $(PROOF_SELF) $(2) > $(PROOF_DIR)/selftest/$(1).log 2>&1; then echo "FAIL: $(1) passed on its bad input"; exit 1; fi
	@grep -q -F -- '$(3)' $(PROOF_DIR)/selftest/$(1).log || { echo "FAIL: $(1) did not report '$(3)'"; exit 1; }
endef

mutant-proof-selftest:
	@mkdir -p $(PROOF_DIR)/selftest
	$(call expect_difference,store_keep,mutant-proof-keep KEEP_PATCH=tests/cases/mutant_inequivalent.patch,mutant: not equivalent)
	$(call expect_difference,entry_miter,proof-entry-miter ENTRY_PATCH=tests/cases/mutant_inequivalent.patch,$(PROOF_FAILED))
	$(call expect_difference,free_entry_fill,proof-free-entry-fill DESIGN_PATCH=tests/cases/fill_guard_broken.patch,$(PROOF_FAILED))
	@echo "selftest: every proof failed on its bad input"
