# metal-only change on a routed base with spare cells
METAL := build/metal
METAL_BASE := build/spare/base/final.odb
METAL_SDC := constraints/cdu_6400_func.sdc
METAL_ROUTE_SETTINGS ?= $(ROUTE_SETTINGS)
METAL_COMMON = flow/setup.tcl eco/l2_nets.tcl eco/metal/common.tcl
metal_env = SDC=$(METAL_SDC) CORNERS="$(CORNERS)"

# $(1) is the target, $(2) its folder, $(3) the routed database it starts from, with its final DEF beside it,
# and $(4) the change list
define layout_metal
.PHONY: $(1)

$(1): $(2)/report.txt

# the list applied to the start database, with a record of every net it touches
$(2)/1_change.stamp: $(3:.odb=.def) $(4) FORCE
	$$(call stamp,$(3) $(4) $(METAL_COMMON) eco/metal/apply.tcl,)

$(2)/1_change.odb: $(2)/1_change.stamp
	IN=$(3) CHANGES=$(4) TOUCHED=$(2)/touched_nets.txt SUMMARY=$(2)/1_change.txt OUT=$$@ \
	    $(LAYOUT) eco/metal/apply.tcl > $(2)/1_change.log 2>&1

# incremental global and detailed route of the touched nets
$(2)/2_route.stamp: $(2)/1_change.odb FORCE
	$$(call stamp,$$< $(2)/touched_nets.txt $(METAL_COMMON) eco/metal/route.tcl $(METAL_SDC) constraints/cdu_block.sdc,$(CORNERS) $(METAL_ROUTE_SETTINGS))

$(2)/2_route.odb: $(2)/2_route.stamp
	$(metal_env) $(METAL_ROUTE_SETTINGS) TOUCHED=$(2)/touched_nets.txt SUMMARY=$(2)/2_route.txt CONGESTION=$(2)/2_congestion.rpt \
	    VIOLATIONS=$(2)/2_violations.rpt DRC=$(2)/2_drc.rpt IN=$(2)/1_change.odb OUT=$$@ \
	    $(LAYOUT) eco/metal/route.tcl > $(2)/2_route.log 2>&1

# database, DEF, netlist and SPEF for sign-off, and timing through the touched nets
$(2)/final.stamp: $(2)/2_route.odb FORCE
	$$(call stamp,$$< $(2)/touched_nets.txt $(METAL_COMMON) eco/metal/finish.tcl $(METAL_SDC) constraints/cdu_block.sdc,$(CORNERS))

$(2)/final.def: $(2)/final.stamp
	$(metal_env) TOUCHED=$(2)/touched_nets.txt SUMMARY=$(2)/3_final.txt PATHS=$(2)/3_paths.rpt IN=$(2)/2_route.odb \
	    OUT=$(2)/final.odb DEF=$$@.new NETLIST=$(2)/final.v SPEF=$(2)/final.spef $(LAYOUT) eco/metal/finish.tcl > $(2)/final.log 2>&1
	mv $$@.new $$@

$(2)/final.gds: $(2)/final.def flow/gds.py
	start=$$$$(date +%s); \
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty='fakeregfile_.*' -rd top=$(TOP) -rd routed=$$< -rd out=$$@.new -r flow/gds.py > $(2)/gds.log 2>&1 && \
	echo "time: gds $$$$(( $$$$(date +%s) - start )) s" >> $(2)/gds.log
	mv $$@.new $$@

# Sign-off holds the base layers, and this guard already refuses a final layout in which any cell, fill included, was
# added, removed, resized, moved, turned or given another placement status.
$(2)/instances.txt: $(3:.odb=.def) $(2)/final.def eco/metal/instances.tcl
	tclsh eco/metal/instances.tcl $(3:.odb=.def) $(2)/final.def > $$@.new || { grep FAIL $$@.new; rm $$@.new; exit 1; }
	mv $$@.new $$@

$(2)/report.txt: $(2)/final.def $(2)/final.gds $(2)/instances.txt
	{ cat $(2)/1_change.txt $(2)/2_route.txt $(2)/3_final.txt; grep '^time:' $(2)/gds.log; tail -n 2 $(2)/instances.txt; } > $$@.new
	mv $$@.new $$@
	cat $$@
endef

$(eval $(call layout_metal,metal-trial,$(METAL)/layout,$(METAL_BASE),eco/metal/changes.txt))

# The change step must refuse every line of its bad lists with its own message, and the guard a layout whose cells moved.
.PHONY: metal-selftest

metal-selftest: $(METAL_BASE:.odb=.def)
	@mkdir -p $(METAL)/selftest
	@if IN=$(METAL_BASE) CHANGES=tests/cases/metal_changes_bad.txt TOUCHED=$(METAL)/selftest/touched_nets.txt \
	    SUMMARY=$(METAL)/selftest/change.txt OUT=$(METAL)/selftest/change.odb \
	    $(LAYOUT) eco/metal/apply.tcl > $(METAL)/selftest/change.log 2>&1; then \
	    echo "FAIL: the change step took tests/cases/metal_changes_bad.txt"; exit 1; fi
	@for line in "line 2: can't read" "line 3: no instance spare_c99_inv0" "line 4: no signal pin Z" \
	    "line 5: input spare_c00_nand2/A would be left open" "line 6: no net no_such_net" "line 7: VDD is a supply net" \
	    "net spare_c01_low would have 2 drivers" "net spare_c00_low would have no driver" \
	    "line 10: new net metal_selftest_unread drives no input" "line 11: spare_c00_inv1/A is also on line 6" "nothing written"; do \
	    grep -q -F -- "$$line" $(METAL)/selftest/change.log || { echo "FAIL: the change step did not report '$$line'"; exit 1; }; \
	done
	@test ! -e $(METAL)/selftest/change.odb || { echo "FAIL: the change step wrote a database from a bad list"; exit 1; }
	@if IN=$(METAL_BASE) CHANGES=tests/cases/metal_changes_named_bad.txt TOUCHED=$(METAL)/selftest/named_touched_nets.txt \
	    SUMMARY=$(METAL)/selftest/named_change.txt OUT=$(METAL)/selftest/named_change.odb \
	    $(LAYOUT) eco/metal/apply.tcl > $(METAL)/selftest/named_change.log 2>&1; then \
	    echo "FAIL: the change step took tests/cases/metal_changes_named_bad.txt"; exit 1; fi
	@for line in "line 2: no register u_l2_if.out_valid" "g_tie.u_tie is a TIELOx1_ASAP7_75t_R, not a register" \
	    "line 4: _031299_ is not within one cell after u_cdc.acc_addr" \
	    "line 5: _039444_ is not within one cell before u_cdc.response_rdata" "line 6: _020383_ has no register or port on it" \
	    "line 7: spare_c10_flop0_scan must be named by a register pin or port on it: spare_c10_flop0/QN" \
	    "line 8: no port no_such_port" "line 9: no signal pin Q on register u_l2_if.out_valid_q" \
	    "line 10: a guard follows only a net named by its name" "line 11: l2_req_ready on port:l2_req_ready is driven by 0 cells" \
	    "line 12: guarded net metal_selftest_new is not in the start database" "line 13: can't read" \
	    "line 14: _011094_ is not within one cell before u_bank0.x_history_hit" "nothing written"; do \
	    grep -q -F -- "$$line" $(METAL)/selftest/named_change.log || { echo "FAIL: the change step did not report '$$line'"; exit 1; }; \
	done
	@test ! -e $(METAL)/selftest/named_change.odb || { echo "FAIL: the change step wrote a database from a bad list"; exit 1; }
	@if tclsh eco/metal/instances.tcl tests/cases/eco_base.def tests/cases/eco_moved.def > $(METAL)/selftest/instances.txt; then \
	    echo "FAIL: the guard took a layout with moved cells"; exit 1; fi
	@for line in "changed hold101" "changed u_l2_if._102_" "changed u_l2_if._103_" "added split1" "removed FILLER_0_1" "11 cells differ"; do \
	    grep -q -F -- "$$line" $(METAL)/selftest/instances.txt || { echo "FAIL: the guard did not report '$$line'"; exit 1; }; \
	done
	@tclsh eco/metal/instances.tcl tests/cases/eco_base.def tests/cases/eco_base.def > $(METAL)/selftest/instances_same.txt \
	    || { echo "FAIL: the guard refused a layout against itself"; exit 1; }
	@echo "selftest: the change step and the guard failed on their bad inputs"
