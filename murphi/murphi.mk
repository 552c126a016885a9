MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_OUT := build/murphi
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300

# both models stop when their input budgets run out, so a stuck state is found by the
# liveness properties of the protocol model and not by the deadlock check
RUMUR_FLAGS_protocol := --deadlock-detection off
RUMUR_FLAGS_pipeline := --deadlock-detection off

# a verifier that finds an error, crashes or runs past the limit fails the target
define murphi_check
	mkdir -p $(MURPHI_OUT)
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --threads $(MURPHI_THREADS) $(RUMUR_FLAGS_$(1)) --output $(MURPHI_OUT)/$(1).c $(MURPHI_DIR)/$(1).m
	cc -std=gnu11 -O2 -mcx16 -o $(MURPHI_OUT)/$(1) $(MURPHI_OUT)/$(1).c -lpthread
	status=0; timeout $(MURPHI_TIME_LIMIT) $(MURPHI_OUT)/$(1) > $(MURPHI_OUT)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1) model: over $(MURPHI_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_OUT)/$(1).log; then \
	  grep -A 3 "error trace for" $(MURPHI_OUT)/$(1).log; \
	  echo "$(1) model: failed, trace in $(MURPHI_OUT)/$(1).log"; exit 1; \
	fi
	@echo "$(1) model: $$(grep 'states,' $(MURPHI_OUT)/$(1).log | tr -s ' \t' ' ')"
endef

.PHONY: model model-protocol model-pipeline

# one model at a time, so the run stays within its threads
model: $(MURPHI_DIR)/protocol.m $(MURPHI_DIR)/pipeline.m
	$(call murphi_check,protocol)
	$(call murphi_check,pipeline)

model-protocol: $(MURPHI_DIR)/protocol.m
	$(call murphi_check,protocol)

model-pipeline: $(MURPHI_DIR)/pipeline.m
	$(call murphi_check,pipeline)
