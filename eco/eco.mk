# floorplan revision on a routed base
ECO := build/eco
ECO_R12 := build/eco_r12
ECO_BASE_ODB ?= $(FLOW)/10_detail_route.odb
ECO_SETTINGS = REPEATER_CELL=BUFx12f_ASAP7_75t_L REPEATER_SPACING=100
eco_env = SDC=$(1) CORNERS="$(CORNERS)"
ECO_COMMON = flow/setup.tcl eco/l2_nets.tcl
# On release 1.2's base the 147 L2 connections converge on the west end of the eastern pin span (x 248 to 254 um, y 0 to 4 um), where the base's snoop wiring leaves 3 to 7 horizontal tracks per gcell edge, and the global route keeps up to 24 edges there one track over. The detailed router clears them.
ECO_ROUTE_LIMIT_R12 = ECO_OVERFLOW_EDGES=30

# $(1) is the revision's target, $(2) its folder, $(3) the routed base it starts from, $(4) the suffix of the base's
# repair and route settings and $(5) the revision's functional SDC
define eco_layout
.PHONY: $(1) $(1)-trial $(1)-layout-image

$(1): $(2)/final.gds $(2)/final.def

$(1)-trial: $(2)/3_global_route.odb $(2)/trial_congestion.png
	grep -E "^(base:|revision:|lanes:|(south|centre|north) band|[0-9]+ (connections|buffers and|inverters moved)|l2 ports:|snoop ports:|trial:)" \
	    $(2)/1_pins.log $(2)/2_repeaters.log $(2)/3_global_route.log

# pins
$(2)/1_pins.stamp: $(3) $(ECO_PIN_INPUTS$(4)) FORCE
	$$(call stamp,$$< $(ECO_COMMON) eco/pins.tcl $(ECO_PIN_INPUTS$(4)),$(ECO_PIN_SETTINGS$(4)))

$(2)/1_pins.odb: $(2)/1_pins.stamp
	$(call eco_env,$(5)) $(ECO_PIN_SETTINGS$(4)) IN=$(3) OUT=$$@ $(LAYOUT) eco/pins.tcl > $(2)/1_pins.log 2>&1

# L2 nets and their repeaters
$(2)/2_repeaters.stamp: $(2)/1_pins.odb FORCE
	$$(call stamp,$$< $(ECO_COMMON) eco/repeaters.tcl,$(ECO_SETTINGS))

$(2)/2_repeaters.odb: $(2)/2_repeaters.stamp
	$(call eco_env,$(5)) $(ECO_SETTINGS) IN=$(2)/1_pins.odb OUT=$$@ $(LAYOUT) eco/repeaters.tcl > $(2)/2_repeaters.log 2>&1

# incremental global route, judged by the trial's criterion
$(2)/3_global_route.stamp: $(2)/2_repeaters.odb FORCE
	$$(call stamp,$$< $(ECO_COMMON) eco/global_route.tcl $(5) constraints/cdu_block.sdc,$(CORNERS) $(ROUTE_SETTINGS$(4)))

$(2)/3_global_route.odb: $(2)/3_global_route.stamp
	$(call eco_env,$(5)) $(ROUTE_SETTINGS$(4)) CONGESTION=$(2)/3_congestion.rpt PATHS=$(2)/3_port_paths.rpt \
	    DEF=$(2)/3_global_route.def IN=$(2)/2_repeaters.odb OUT=$$@ $(LAYOUT) eco/global_route.tcl > $(2)/3_global_route.log 2>&1

# The heat map is drawn only in a session with the GUI, which runs offscreen here.
$(2)/trial_congestion.png: $(2)/3_global_route.odb eco/congestion_image.tcl
	QT_QPA_PLATFORM=offscreen $(ROUTE_SETTINGS$(4)) LEFS="$(GDS_LEFS)" DEF=$(2)/3_global_route.def CONGESTION=$(2)/3_congestion.rpt \
	    IMAGE=$$(abspath $$@) openroad -gui -no_init -no_splash -threads $(THREADS) eco/congestion_image.tcl > $(2)/trial_congestion.log 2>&1

# timing and hold repair of the L2 connections
$(2)/4_repair.stamp: $(2)/3_global_route.odb FORCE
	$$(call stamp,$$< $(ECO_COMMON) eco/repair.tcl $(5) constraints/cdu_block.sdc,$(CORNERS) $(REPAIR_SETTINGS$(4)) $(ROUTE_SETTINGS$(4))$(if $(ECO_REPAIR_SETTINGS$(4)), $(ECO_REPAIR_SETTINGS$(4))))

$(2)/4_repair.odb: $(2)/4_repair.stamp
	$(call eco_env,$(5)) $(REPAIR_SETTINGS$(4)) $(ROUTE_SETTINGS$(4)) $(ECO_REPAIR_SETTINGS$(4)) CONGESTION=$(2)/4_congestion.rpt PATHS=$(2)/4_port_paths.rpt \
	    IN=$(2)/3_global_route.odb OUT=$$@ $(LAYOUT) eco/repair.tcl > $(2)/4_repair.log 2>&1

# detailed route
$(2)/5_detail_route.stamp: $(2)/4_repair.odb FORCE
	$$(call stamp,$$< $(ECO_COMMON) eco/detail_route.tcl $(5) constraints/cdu_block.sdc,$(CORNERS) $(ROUTE_SETTINGS$(4))$(if $(ECO_ROUTE_LIMIT$(4)), $(ECO_ROUTE_LIMIT$(4))))

$(2)/5_detail_route.odb: $(2)/5_detail_route.stamp
	$(call eco_env,$(5)) $(ROUTE_SETTINGS$(4)) $(ECO_ROUTE_LIMIT$(4)) CONGESTION=$(2)/3_congestion.rpt VIOLATIONS=$(2)/5_violations.rpt SPEF=$(2)/5_detail_route.spef \
	    PATHS=$(2)/5_port_paths.rpt IN=$(2)/4_repair.odb OUT=$$@ $(LAYOUT) eco/detail_route.tcl > $(2)/5_detail_route.log 2>&1

# fill, and the database, DEF, netlist and SPEF for sign-off, as the base's finish
$(2)/final.stamp: $(2)/5_detail_route.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/finish.tcl $(5) constraints/cdu_block.sdc,$(CORNERS))

$(2)/final.def: $(2)/final.stamp
	$(call eco_env,$(5)) IN=$(2)/5_detail_route.odb OUT=$(2)/final.odb DEF=$$@.new NETLIST=$(2)/final.v SPEF=$(2)/final.spef \
	    $(LAYOUT) flow/finish.tcl > $(2)/final.log 2>&1
	mv $$@.new $$@

$(2)/final.gds: $(2)/final.def flow/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty='fakeregfile_.*' -rd top=$(TOP) -rd routed=$$< -rd out=$$@.new -r flow/gds.py > $(2)/gds.log 2>&1
	mv $$@.new $$@

# picture of the revision, with the L2 connections drawn
$(1)-layout-image: $(2)/layout.png

$(2)/layout.png: $(2)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(GDS_LEFS)" DEF=$$< IMAGE=$$(abspath $$@) KEEP_CELLS='l2_repeater*' KEEP_PORTS='l2_*' \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > $(2)/layout_image.log 2>&1

$(2)/layout_spares.png: $(2)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(GDS_LEFS)" DEF=$$< IMAGE=$$(abspath $$(@:.png=.new.png)) KEEP_CELLS='l2_repeater*' KEEP_PORTS='l2_*' \
	    MARK_CELLS='spare_*' openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > $(2)/layout_spares.log 2>&1
	mv $$(@:.png=.new.png) $$@
endef

$(eval $(call eco_layout,eco,$(ECO),$(ECO_BASE_ODB),,$(ECO_FUNC_SDC)))
$(eval $(call eco_layout,eco-r12,$(ECO_R12),$(R12)/10_detail_route.odb,_R12,$(ECO_FUNC_SDC)))

# project checks on release 1.2's revision, against its own base
.PHONY: checks-eco-r12

checks-eco-r12:
	$(MAKE) --no-print-directory -k -f scripts/checks.mk CHECKS=$(ECO_R12)/checks CHECK_BASE_DEF=$(R12)/final.def \
	    CHECK_ECO_DEF=$(ECO_R12)/final.def CHECK_FINAL_DEF=$(ECO_R12)/final.def CHECK_FINAL_NETLIST=$(ECO_R12)/final.v \
	    CHECK_SCAN_CHAINS=$(R12)/scan_chains.txt CHECK_SDC_func=$(ECO_FUNC_SDC) $(call handoff_spefs,eco_r12) \
	    check-eco-instances check-eco-l2-pins check-slvt check-clock-slew check-scan-shift check-xprop
