include tools/tools.mk

TOP := cdu
THREADS := 4
MSHR_ENTRIES ?= 48
UTILIZATION ?= 50
ASPECT ?= 6
PLACE_DENSITY ?= 0.60
OUTLINE ?=

FLOW := build/flow
FUNC_SDC := constraints/cdu_func.sdc
SHIFT_SDC := constraints/cdu_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export THREADS FLOW_HOME
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci check check-func check-shift early equivalence timing FORCE

synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/4_pdn.odb
place: $(FLOW)/6_detail_place.odb
ci: check early equivalence

# content stamps: a stage runs again only when the bytes of its inputs or its settings change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
# The RTL is copied as synthesis reads it, and the equivalence check takes the same copy.
SNAPSHOT = $(addprefix $(FLOW)/synth/rtl/,$(RTL))

$(FLOW)/synth.stamp: FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES),$(TOP) MSHR_ENTRIES=$(MSHR_ENTRIES))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.stamp
	rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth/rtl
	cp --parents $(RTL) $(FLOW)/synth/rtl
	$(SYNTHESIZE) $(FLOW)/synth $(TOP) $(FUNC_SDC) "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(SNAPSHOT) > $(FLOW)/synth.log 2>&1
	cat $(FLOW)/synth/summary.txt

# floorplan, scan swap and power grid
LAYOUT_ENV = SDC=$(FUNC_SDC) SYNCHRONIZERS=$(FLOW)/synth/synchronizers.txt

$(FLOW)/2_floorplan.stamp: $(FLOW)/synth/$(TOP).v FORCE
	$(call stamp,$< $(FLOW)/synth/synchronizers.txt flow/setup.tcl flow/scan_cells.tcl flow/floorplan.tcl $(SDC_FILES),UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) OUTLINE=$(OUTLINE))

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.stamp
	$(LAYOUT_ENV) NETLIST=$(FLOW)/synth/$(TOP).v TOP=$(TOP) UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) OUTLINE="$(OUTLINE)" \
	    OUT=$@ $(LAYOUT) flow/floorplan.tcl > $(FLOW)/2_floorplan.log 2>&1

$(FLOW)/3_scan.stamp: $(FLOW)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW)/synth/synchronizers.txt flow/setup.tcl flow/scan_cells.tcl flow/scan_swap.tcl,)

$(FLOW)/3_scan.odb: $(FLOW)/3_scan.stamp
	$(LAYOUT_ENV) IN=$(FLOW)/2_floorplan.odb OUT=$@ $(LAYOUT) flow/scan_swap.tcl > $(FLOW)/3_scan.log 2>&1

$(FLOW)/4_pdn.stamp: $(FLOW)/3_scan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl,)

$(FLOW)/4_pdn.odb: $(FLOW)/4_pdn.stamp
	$(LAYOUT_ENV) IN=$(FLOW)/3_scan.odb OUT=$@ $(LAYOUT) flow/pdn.tcl > $(FLOW)/4_pdn.log 2>&1

# placement
$(FLOW)/5_global_place.stamp: $(FLOW)/4_pdn.odb FORCE
	$(call stamp,$< $(FLOW)/synth/synchronizers.txt flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FILES),PLACE_DENSITY=$(PLACE_DENSITY))

$(FLOW)/5_global_place.odb: $(FLOW)/5_global_place.stamp
	$(LAYOUT_ENV) PLACE_DENSITY=$(PLACE_DENSITY) IN=$(FLOW)/4_pdn.odb OUT=$@ DEF=$(FLOW)/5_global_place.def \
	    $(LAYOUT) flow/global_place.tcl > $(FLOW)/5_global_place.log 2>&1

$(FLOW)/6_detail_place.stamp: $(FLOW)/5_global_place.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/detail_place.tcl $(SDC_FILES),)

$(FLOW)/6_detail_place.odb: $(FLOW)/6_detail_place.stamp
	$(LAYOUT_ENV) IN=$(FLOW)/5_global_place.odb OUT=$@ DEF=$(FLOW)/6_detail_place.def \
	    $(LAYOUT) flow/detail_place.tcl > $(FLOW)/6_detail_place.log 2>&1

# slow-corner timing of the placed design
timing: $(FLOW)/6_detail_place.odb
	IN=$< SDC=$(FUNC_SDC) $(LAYOUT) flow/report_timing.tcl > $(FLOW)/6_detail_place_timing.txt 2>&1
	grep -E "^(worst slack|tns)" $(FLOW)/6_detail_place_timing.txt

# checks of the globally placed design
check: check-func check-shift

check-func check-shift: check-%: $(FLOW)/5_global_place.odb
	SDC=constraints/cdu_$*.sdc MODE=$* SYNCHRONIZERS=$(FLOW)/synth/synchronizers.txt ASPECT=$(ASPECT) UTILIZATION=$(UTILIZATION) \
	    IN=$< $(LAYOUT) flow/check_placed.tcl > $(FLOW)/check_$*.log 2>&1 || { grep FAIL $(FLOW)/check_$*.log | head -20; exit 1; }
	tail -2 $(FLOW)/check_$*.log

early: $(FLOW)/5_global_place.odb
	signoff run signoff/cdu.toml -j $(THREADS) --early $(FLOW)/5_global_place.def

$(FLOW)/5_global_place.v: $(FLOW)/5_global_place.odb flow/write_netlist.tcl
	IN=$< NETLIST=$@ FUNCTIONAL_NETLIST=$(FLOW)/5_global_place_functional.v SDC=$(FUNC_SDC) \
	    $(LAYOUT) flow/write_netlist.tcl > $(FLOW)/5_global_place_netlist.log 2>&1

equivalence: $(FLOW)/5_global_place.v
	$(EQUIVALENCE) $(FLOW)/equivalence $(TOP) $(FLOW)/5_global_place_functional.v $(FLOW)/synth/stages \
	    "MSHR_ENTRIES=$(MSHR_ENTRIES)" $(SNAPSHOT) > $(FLOW)/equivalence.log 2>&1 || { tail -20 $(FLOW)/equivalence.log; exit 1; }
	tail -3 $(FLOW)/equivalence.log

FORCE:
