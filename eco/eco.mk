# floorplan revision on the routed base
ECO := build/eco
ECO_BASE_ODB ?= $(FLOW)/10_detail_route.odb
ECO_FUNC_SDC := constraints/cdu_eco_func.sdc
ECO_SDC_FILES := $(ECO_FUNC_SDC) constraints/cdu_block.sdc
ECO_SETTINGS = REPEATER_CELL=BUFx12f_ASAP7_75t_L REPEATER_SPACING=100
ECO_ENV = SDC=$(ECO_FUNC_SDC) CORNERS="$(CORNERS)"
ECO_COMMON = flow/setup.tcl eco/l2_nets.tcl

.PHONY: eco eco-trial eco-layout-image

eco: $(ECO)/final.gds $(ECO)/final.def

eco-trial: $(ECO)/3_global_route.odb $(ECO)/trial_congestion.png
	grep -E "^(base:|revision:|lanes:|(south|centre|north) band|[0-9]+ (connections|buffers and|inverters moved)|l2 ports:|snoop ports:|trial:)" \
	    $(ECO)/1_pins.log $(ECO)/2_repeaters.log $(ECO)/3_global_route.log

# pins
$(ECO)/1_pins.stamp: $(ECO_BASE_ODB) FORCE
	$(call stamp,$< $(ECO_COMMON) eco/pins.tcl,)

$(ECO)/1_pins.odb: $(ECO)/1_pins.stamp
	$(ECO_ENV) IN=$(ECO_BASE_ODB) OUT=$@ $(LAYOUT) eco/pins.tcl > $(ECO)/1_pins.log 2>&1

# L2 nets and their repeaters
$(ECO)/2_repeaters.stamp: $(ECO)/1_pins.odb FORCE
	$(call stamp,$< $(ECO_COMMON) eco/repeaters.tcl,$(ECO_SETTINGS))

$(ECO)/2_repeaters.odb: $(ECO)/2_repeaters.stamp
	$(ECO_ENV) $(ECO_SETTINGS) IN=$(ECO)/1_pins.odb OUT=$@ $(LAYOUT) eco/repeaters.tcl > $(ECO)/2_repeaters.log 2>&1

# incremental global route, judged by the trial's criterion
$(ECO)/3_global_route.stamp: $(ECO)/2_repeaters.odb FORCE
	$(call stamp,$< $(ECO_COMMON) eco/global_route.tcl $(ECO_SDC_FILES),$(CORNERS) $(ROUTE_SETTINGS))

$(ECO)/3_global_route.odb: $(ECO)/3_global_route.stamp
	$(ECO_ENV) $(ROUTE_SETTINGS) CONGESTION=$(ECO)/3_congestion.rpt PATHS=$(ECO)/3_port_paths.rpt \
	    DEF=$(ECO)/3_global_route.def IN=$(ECO)/2_repeaters.odb OUT=$@ $(LAYOUT) eco/global_route.tcl > $(ECO)/3_global_route.log 2>&1

# The heat map is drawn only in a session with the GUI, which runs offscreen here.
$(ECO)/trial_congestion.png: $(ECO)/3_global_route.odb eco/congestion_image.tcl
	QT_QPA_PLATFORM=offscreen $(ROUTE_SETTINGS) LEFS="$(GDS_LEFS)" DEF=$(ECO)/3_global_route.def CONGESTION=$(ECO)/3_congestion.rpt \
	    IMAGE=$(abspath $@) openroad -gui -no_init -no_splash -threads $(THREADS) eco/congestion_image.tcl > $(ECO)/trial_congestion.log 2>&1

# timing and hold repair of the L2 connections
$(ECO)/4_repair.stamp: $(ECO)/3_global_route.odb FORCE
	$(call stamp,$< $(ECO_COMMON) eco/repair.tcl $(ECO_SDC_FILES),$(CORNERS) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS))

$(ECO)/4_repair.odb: $(ECO)/4_repair.stamp
	$(ECO_ENV) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS) CONGESTION=$(ECO)/4_congestion.rpt PATHS=$(ECO)/4_port_paths.rpt \
	    IN=$(ECO)/3_global_route.odb OUT=$@ $(LAYOUT) eco/repair.tcl > $(ECO)/4_repair.log 2>&1

# detailed route
$(ECO)/5_detail_route.stamp: $(ECO)/4_repair.odb FORCE
	$(call stamp,$< $(ECO_COMMON) eco/detail_route.tcl $(ECO_SDC_FILES),$(CORNERS) $(ROUTE_SETTINGS))

$(ECO)/5_detail_route.odb: $(ECO)/5_detail_route.stamp
	$(ECO_ENV) $(ROUTE_SETTINGS) CONGESTION=$(ECO)/3_congestion.rpt VIOLATIONS=$(ECO)/5_violations.rpt SPEF=$(ECO)/5_detail_route.spef \
	    PATHS=$(ECO)/5_port_paths.rpt IN=$(ECO)/4_repair.odb OUT=$@ $(LAYOUT) eco/detail_route.tcl > $(ECO)/5_detail_route.log 2>&1

# fill, and the database, DEF, netlist and SPEF for sign-off, as the base's finish
$(ECO)/final.stamp: $(ECO)/5_detail_route.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/finish.tcl $(ECO_SDC_FILES),$(CORNERS))

$(ECO)/final.def: $(ECO)/final.stamp
	$(ECO_ENV) IN=$(ECO)/5_detail_route.odb OUT=$(ECO)/final.odb DEF=$@.new NETLIST=$(ECO)/final.v SPEF=$(ECO)/final.spef \
	    $(LAYOUT) flow/finish.tcl > $(ECO)/final.log 2>&1
	mv $@.new $@

$(ECO)/final.gds: $(ECO)/final.def flow/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty='fakeregfile_.*' -rd top=$(TOP) -rd routed=$< -rd out=$@.new -r flow/gds.py > $(ECO)/gds.log 2>&1
	mv $@.new $@

# picture of the revision, with the L2 connections drawn
eco-layout-image: $(ECO)/layout.png

$(ECO)/layout.png: $(ECO)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(GDS_LEFS)" DEF=$< IMAGE=$(abspath $@) KEEP_CELLS='l2_repeater*' KEEP_PORTS='l2_*' \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > $(ECO)/layout_image.log 2>&1
