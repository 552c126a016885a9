MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_OUT := build/murphi
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300

# both models stop when their input budgets run out, so a stuck state is found by the
# liveness properties of the protocol model and not by the deadlock check
RUMUR_FLAGS_protocol := --deadlock-detection off
RUMUR_FLAGS_pipeline := --deadlock-detection off

# verifier $(1) from model $(2), with constant $(3) set to $(4) when given
define murphi_build
	mkdir -p $(MURPHI_OUT)
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(if $(3),sed 's/^  $(3): .*;$$/  $(3): $(4);/',cat) $(MURPHI_DIR)/$(2).m > $(MURPHI_OUT)/$(1).m
	$(if $(3),grep -q '^  $(3): $(4);$$' $(MURPHI_OUT)/$(1).m || { echo "$(1) model: $(2).m has no constant $(3)"; exit 1; })
	rumur --threads $(MURPHI_THREADS) $(RUMUR_FLAGS_$(2)) --output $(MURPHI_OUT)/$(1).c $(MURPHI_OUT)/$(1).m
	cc -std=gnu11 -O2 -mcx16 -o $(MURPHI_OUT)/$(1) $(MURPHI_OUT)/$(1).c -lpthread
endef

# a verifier that finds an error, crashes or runs past the limit fails the target
define murphi_check
	$(call murphi_build,$(1),$(2),$(3),$(4))
	status=0; timeout $(MURPHI_TIME_LIMIT) $(MURPHI_OUT)/$(1) > $(MURPHI_OUT)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1) model: over $(MURPHI_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_OUT)/$(1).log; then \
	  grep -A 3 "error trace for" $(MURPHI_OUT)/$(1).log; \
	  echo "$(1) model: failed, trace in $(MURPHI_OUT)/$(1).log"; exit 1; \
	fi
	@echo "$(1) model: $$(grep 'states,' $(MURPHI_OUT)/$(1).log | tr -s ' \t' ' ')"
endef

# a self-test passes only when its variant stops with the error given as $(4)
define murphi_selftest
	$(call murphi_build,$(1),$(2),$(3),true)
	status=0; timeout $(MURPHI_TIME_LIMIT) $(MURPHI_OUT)/$(1) > $(MURPHI_OUT)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1) self-test: over $(MURPHI_TIME_LIMIT) s"; exit 1; fi; \
	if ! grep -q "Assertion failed: .*$(4)" $(MURPHI_OUT)/$(1).log; then \
	  echo "$(1) self-test: no error \"$(4)\", log in $(MURPHI_OUT)/$(1).log"; exit 1; \
	fi
	@echo "$(1) self-test: $$(grep -m 1 'Assertion failed' $(MURPHI_OUT)/$(1).log | sed 's/.*[0-9]: //')"
endef

.PHONY: model model-protocol model-pipeline model-selftest

# one verifier at a time, so the run stays within its threads
model: $(MURPHI_DIR)/protocol.m $(MURPHI_DIR)/pipeline.m
	$(call murphi_check,protocol,protocol)
	$(call murphi_check,pipeline,pipeline)
	$(call murphi_check,pipeline_ungated,pipeline,GATED_READ,false)

model-protocol: $(MURPHI_DIR)/protocol.m
	$(call murphi_check,protocol,protocol)

# the gated tag read of release 1.6, then the full read of release 1.5
model-pipeline: $(MURPHI_DIR)/pipeline.m
	$(call murphi_check,pipeline,pipeline)
	$(call murphi_check,pipeline_ungated,pipeline,GATED_READ,false)

# The read enable without the mark terms must miss a conflict, and a mark without a tag
# write for a line that its way does not hold must trip the stored-tag assertion.
model-selftest: $(MURPHI_DIR)/pipeline.m
	$(call murphi_selftest,pipeline_enable_bits,pipeline,ENABLE_FROM_BITS,differs from the reference)
	$(call murphi_selftest,pipeline_stray_marks,pipeline,STRAY_MARKS,its way does not hold)
