# release 1.6's testbench on the gated RTL, with the read clock counter bound in
GATE_TB := $(addprefix $(GATE_SRC)/,$(FIX_TB_SOURCES)) gate/read_count.sv
# The model's largest generated files take minutes each at the compiler's default optimization, and every run is
# short, so the bench is built at -O0. The settings reach the model's makefile through MAKEFLAGS.
GATE_BENCH = $(MAKE) --no-print-directory -f tb/tb.mk TB_THREADS=4 TB_FILES="$(GATE_TB)" OPT_FAST=-O0 OPT_GLOBAL=-O0
GATE_PERIOD = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(GATE_DESIGN)"))["clocks"] if c["port"] == "clk_mesh"][0])')
GATE_PLUSARGS = { python3 -c 'import json; print("\n".join(json.load(open("$(GATE_DESIGN)"))["bench"]["plusargs"]))'; \
    printf '%s\n' +test=reset_table +test=revive +test=parity_flag +test=read_count; } | awk '!seen[$$0]++'

.PHONY: gate-bench gate-read-share gate-bench-selftest

$(GATE)/tb/obj/cdu_tb: $(GATE_SRC)/ready gate/read_count.sv
	$(GATE_BENCH) TB_DIR=$(GATE)/tb TB_RTL="$(GATE_RTL)" tb-build

# every run of the design file, release 1.4's reset table, which sign-off's twelve runs leave out here, and each case
# of the read gate on its own
# The read_count case passes without the counter, so its log must show the counter's comparison.
gate-bench: $(GATE)/tb/obj/cdu_tb
	@mkdir -p $(GATE)/tb/logs
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/+[a-z]*=//g; s/ //g'); \
	  $(call fix_run,$<,$$plusargs +period_ns=$(GATE_PERIOD),$(GATE)/tb/logs/$$name.log) || status=1; \
	done < <($(GATE_PLUSARGS)); \
	grep -F 'read count: all 12 macros match' $(GATE)/tb/logs/read_count.log \
	  || { echo "FAIL: no read clock comparison in the read_count run"; status=1; }; \
	exit $$status

# share of the macro reads left in the workload
gate-read-share: $(GATE)/tb/obj/cdu_tb
	@mkdir -p $(GATE)/tb/logs
	@$(call fix_run,$<,+test=workload +period_ns=$(GATE_PERIOD),$(GATE)/tb/logs/workload_share.log)
	@grep '^read share:' $(GATE)/tb/logs/workload_share.log > $(GATE)/tb/read_share.txt
	@test $$(wc -l < $(GATE)/tb/read_share.txt) -eq 14 || { echo "FAIL: no read share for both banks"; exit 1; }
	@cat $(GATE)/tb/read_share.txt

# Each mutant is built on a copy of the gated RTL and must fail its case with the message given.
GATE_MUTANTS := gate_open enable_bits_only flag_set flag_way
GATE_MUTANT_TEST_gate_open := read_count
GATE_MUTANT_MISS_gate_open := read count: bank [01] way [0-5]: [0-9]+ read clock edges, expected
GATE_MUTANT_TEST_enable_bits_only := revive
GATE_MUTANT_MISS_enable_bits_only := \(revive_[a-z0-9_]+\): snp[01]_rsp_nack 0, expected 1
GATE_MUTANT_TEST_flag_set := parity_flag
GATE_MUTANT_MISS_flag_set := \(parity_flag_set_[a-z0-9_]+\): snp[01]_rsp_nack [01], expected [01]
GATE_MUTANT_TEST_flag_way := parity_flag
GATE_MUTANT_MISS_flag_way := \(parity_flag_way_[a-z0-9_]+\): snp[01]_rsp_nack [01], expected [01]

define gate_mutant
$(GATE)/tb_$(1)/src/ready: $(GATE_SRC)/ready gate/mutants/$(1).patch
	rm -rf $(GATE)/tb_$(1)/src && mkdir -p $(GATE)/tb_$(1)/src
	cp -r $(GATE_SRC)/rtl $(GATE)/tb_$(1)/src
	patch -s -p0 --no-backup-if-mismatch -d $(GATE)/tb_$(1)/src < gate/mutants/$(1).patch
	touch $$@

$(GATE)/tb_$(1)/obj/cdu_tb: $(GATE)/tb_$(1)/src/ready gate/read_count.sv
	$(GATE_BENCH) TB_DIR=$(GATE)/tb_$(1) TB_RTL="$(patsubst $(GATE_SRC)/%,$(GATE)/tb_$(1)/src/%,$(GATE_RTL))" tb-build

.PHONY: gate-selftest-$(1)

gate-selftest-$(1): $(GATE)/tb_$(1)/obj/cdu_tb
	@if $$(call fix_run,$$<,+test=$(GATE_MUTANT_TEST_$(1)) +period_ns=$(GATE_PERIOD),$(GATE)/tb_$(1)/$(GATE_MUTANT_TEST_$(1)).log); then \
	  echo "FAIL: $(GATE_MUTANT_TEST_$(1)) passed on mutant $(1)"; exit 1; fi
	@grep -m 3 -E '$(GATE_MUTANT_MISS_$(1))' $(GATE)/tb_$(1)/$(GATE_MUTANT_TEST_$(1)).log \
	  || { echo "FAIL: mutant $(1) did not fail on '$(GATE_MUTANT_MISS_$(1))'"; exit 1; }
endef

$(foreach mutant,$(GATE_MUTANTS),$(eval $(call gate_mutant,$(mutant))))

gate-bench-selftest: $(addprefix gate-selftest-,$(GATE_MUTANTS))
	@echo "selftest: each read gate mutant failed its case"

# The two mutants that no case can kill are proved on release 1.6's MSHR. The proofs name their sources from the
# repository's top, so they run in a folder that holds the gated RTL beside copies of the proof files.
GATE_PROOF := $(GATE)/proof
.PHONY: gate-mutant-proof

gate-mutant-proof: $(GATE_SRC)/ready
	rm -rf $(GATE_PROOF) && mkdir -p $(GATE_PROOF)
	cp -r $(GATE_SRC)/rtl tb tools tests $(GATE_PROOF)
	$(MAKE) --no-print-directory -C $(GATE_PROOF) -f tb/proofs.mk PROOF_DIR=build/proofs mutant-proof mutant-proof-selftest
