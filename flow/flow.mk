# LAYOUT FLOW
# A stage runs again when the content of its inputs or its settings changes, not their dates. Each
# stage has a .sha file with the hashes of its inputs and its settings, which is rewritten only when
# that text changes, and the stage's database depends on that file alone.

.DELETE_ON_ERROR:
.PHONY: synth-lane floorplan-lane place-lane route-lane gds-lane views-lane equivalence-lane early-lane \
	synth-top floorplan-top place-top route-top gds-top views-top early-top check-floorplan \
	congestion-lane congestion-top FORCE

LANE := $(BUILD)/tmo_lane
TOP := $(BUILD)/delphos_tmo
FLOW_COMMON := flow/load.tcl flow/save.tcl

# $(call stamp,FILE,INPUT FILES,SETTINGS)
stamp = mkdir -p $(dir $1) && { sha256sum $2 && echo '$3'; } > $1.new && \
	if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

# $(call stage,LEVEL,STAGE,SCRIPT,PREVIOUS STAGE,SETTINGS,FURTHER INPUTS)
define stage
$(BUILD)/$1/$2.sha: $$($1_INPUTS) $(if $4,$(BUILD)/$1/$4.odb) $6 FORCE
	@$$(call stamp,$$@,$3 $6 $(FLOW_COMMON) $$($1_INPUTS) $(if $4,$(BUILD)/$1/$4.odb),$5)
$(BUILD)/$1/$2.odb: $(BUILD)/$1/$2.sha
	$$($1_ENV) $5 STAGE_IN=$(if $4,$(BUILD)/$1/$4.odb) STAGE_OUT=$(BUILD)/$1/$2 $$(call layout,$3,$(BUILD)/$1/$2.log)
endef

# $(call stream,DEF,MACRO LEFS,BLOCK GDS,OPTIONS,GDS): the layout with the kit's cells, SRAMs left empty
stream = $(PYTHON) flow/gds.py --def $1 --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach lef,$2,--lef $(lef)) $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach gds,$3,--gds $(gds)) --empty 'fakeram*' --empty 'fakeregfile*' $4 --out $5

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)

# LANE: SOURCES
LANE_RTL ?= $(if $(wildcard designs/tmo_lane.json),$(call design_files,designs/tmo_lane.json),$(wildcard rtl/lib/*.sv rtl/lane/*.sv))
LANE_SDC := constraints/tmo_lane.func.sdc
LANE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
LANE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

# LANE: FLOORPLAN
# 56% of the core is cells and banks, in a 2:1 outline. The datapath between the bank columns
# is 20 um, and the pins take 0.2 um of the east edge each, from 2 um above the south corner.
LANE_PLAN := --utilization 0.56 --aspect 2.0 --bank-gap 20 --pin-pitch 0.2 --pin-offset 2

# The upper bank of a column starts on the next 2.16 um step (rows and M4 tracks meet there), so the
# check of the floorplan takes banks up to that far apart as stacked.
LANE_BANK_GAP := 2.16

# LANE: TAPS
LANE_MACRO_HALO := 2
LANE_TAPS := TAP_DISTANCE=25 MACRO_HALO=$(LANE_MACRO_HALO)

# LANE: PLACEMENT
LANE_PLACE := PLACE_DENSITY=0.65

# LANE: SCAN
LANE_SCAN_CHAINS := clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1]
LANE_SCAN := SCAN_CHAINS="$(LANE_SCAN_CHAINS)" SCAN_BAND_ROWS=10 SCAN_NOT_LAST=""

# LANE: CLOCK TREE
# Port registers must sit within 30 ps of the mean arrival, and the builder keeps a reserve for
# routing inside its limit. The banks behind their clock gate may stray no further than that.
LANE_CTS := CTS_MAX_SKEW=20 CTS_SRAMS=fakeram* CTS_SRAM_CLOCK=clk CTS_SRAM_SPREAD=30

# LANE: TIMING REPAIR
# Setup and hold are repaired at SS and FF together. The margins cover what routing and extraction add.
LANE_REPAIR := CORNERS="SS FF" CLOCK_TREE=1 SETUP_MARGIN=15 HOLD_MARGIN=10

# LANE: ROUTING
LANE_SIGNAL_LAYERS := M2-M6
LANE_ROUTING := SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS)
LANE_GLOBAL_ROUTE := $(LANE_REPAIR) $(LANE_ROUTING) CLOCK_LAYERS=M4-M6
LANE_DETAILED_ROUTE := CORNERS="SS FF" CLOCK_TREE=1 $(LANE_ROUTING)

# LANE: FINISH
LANE_FILL := FILL_CELLS="$(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))"
LANE_FINAL := CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(LANE)/final

tmo_lane_INPUTS := $(LANE)/synth.v $(LANE)/plan.tcl $(LANE_SDC)
tmo_lane_ENV = FLOW_DIR=flow TOP=tmo_lane NETLIST=$(LANE)/synth.v SDC=$(LANE_SDC) PLAN=$(LANE)/plan.tcl \
	MACRO_LEFS="$(LANE_MACRO_LEFS)" MACRO_LIBS="$(LANE_MACRO_LIBS)" THREADS=$(THREADS)

# LANE: SYNTHESIS
$(LANE)/synth.sha: FORCE
	@$(call stamp,$@,$(LANE_RTL) $(LANE_SDC) $(SYNTHESIS_SETUP),$(LANE_MACRO_LIBS))
$(LANE)/synth.v: $(LANE)/synth.sha
	$(call synthesize,tmo_lane,$(LANE_RTL),$(LANE_SDC),$(LANE),$(LANE_MACRO_LIBS),$(LANE_MACRO_LEFS))

$(LANE)/plan.sha: $(LANE)/synth.v FORCE
	@$(call stamp,$@,flow/plan_lane.py $(LANE)/synth.v $(LANE)/synth.cells.txt,$(LANE_PLAN))
$(LANE)/plan.tcl: $(LANE)/plan.sha
	$(PYTHON) flow/plan_lane.py --cells $(LANE)/synth.cells.txt --netlist $(LANE)/synth.v \
		--lef-dir $(PLATFORM_DIR)/lef $(LANE_PLAN) --out $@ > $(LANE)/plan.log

# LANE: STAGES
# The stage sequence of a lane level, from the level's settings $(LEVEL)_PINS_SCRIPT, _TAPS, _PLACE, _SCAN,
# _CTS, _REPAIR, _GLOBAL_ROUTE, _DETAILED_ROUTE, _ROUTING, _FILL and _FINAL. $(LEVEL)_PLACEMENT_STAGES lists
# further stages between the scan stitch and the placement repair, each as NAME:SCRIPT with its settings in
# $(LEVEL)_NAME and any input files beside the database in $(LEVEL)_NAME_INPUTS.
define lane_stages
$(eval $(call stage,$1,2_1_floorplan,flow/tmo_lane/floorplan.tcl,,))
$(eval $(call stage,$1,2_2_macros,flow/tmo_lane/macros.tcl,2_1_floorplan,))
$(eval $(call stage,$1,2_3_pins,$($1_PINS_SCRIPT),2_2_macros,))
$(eval $(call stage,$1,2_4_taps,flow/taps.tcl,2_3_pins,$($1_TAPS)))
$(eval $(call stage,$1,2_5_grid,flow/tmo_lane/grid.tcl,2_4_taps,))
$(eval $(call stage,$1,2_6_scan_swap,flow/scan_swap.tcl,2_5_grid,))
$(eval $(call stage,$1,3_1_place,flow/place.tcl,2_6_scan_swap,$($1_PLACE)))
$(eval $(call stage,$1,3_2_scan_stitch,flow/scan_stitch.tcl,3_1_place,$($1_SCAN)))
$(call placement_stages,$1,3_2_scan_stitch,$($1_PLACEMENT_STAGES))
$(eval $(call stage,$1,3_3_repair,flow/repair.tcl,$(call last_placement_stage,$1),))
$(call routing_stages,$1)
endef

# $(call placement_stages,LEVEL,PREVIOUS STAGE,NAME:SCRIPT ...)
placement_stages = $(if $3,$(call placement_stage,$1,$2,$(call stage_name,$(firstword $3)),$(call stage_script,$(firstword $3)))$(call placement_stages,$1,$(call stage_name,$(firstword $3)),$(wordlist 2,$(words $3),$3)))
placement_stage = $(eval $(call stage,$1,$3,$4,$2,$($1_$3),$($1_$3_INPUTS)))
stage_name = $(word 1,$(subst :, ,$1))
stage_script = $(word 2,$(subst :, ,$1))
last_placement_stage = $(lastword 3_2_scan_stitch $(foreach entry,$($1_PLACEMENT_STAGES),$(call stage_name,$(entry))))

# From the placement repair to the final database, the same sequence at both levels.
define routing_stages
$(eval $(call stage,$1,4_1_cts,flow/cts.tcl,3_3_repair,$($1_CTS)))
$(eval $(call stage,$1,4_2_timing,flow/timing.tcl,4_1_cts,$($1_REPAIR)))
$(eval $(call stage,$1,5_1_global_route,flow/global_route.tcl,4_2_timing,$($1_GLOBAL_ROUTE)))
$(eval $(call stage,$1,5_2_detailed_route,flow/detailed_route.tcl,5_1_global_route,$($1_DETAILED_ROUTE)))
$(eval $(call stage,$1,5_3_antenna,flow/antenna.tcl,5_2_detailed_route,$($1_ROUTING)))
$(eval $(call stage,$1,6_1_fill,flow/fill.tcl,5_3_antenna,$($1_FILL)))
$(eval $(call stage,$1,6_2_final,flow/final.tcl,6_1_fill,$($1_FINAL)))
endef

tmo_lane_PINS_SCRIPT := flow/tmo_lane/pins.tcl
tmo_lane_TAPS := $(LANE_TAPS)
tmo_lane_PLACE := $(LANE_PLACE)
tmo_lane_SCAN := $(LANE_SCAN)
tmo_lane_CTS := $(LANE_CTS)
tmo_lane_REPAIR := $(LANE_REPAIR)
tmo_lane_GLOBAL_ROUTE := $(LANE_GLOBAL_ROUTE)
tmo_lane_DETAILED_ROUTE := $(LANE_DETAILED_ROUTE)
tmo_lane_ROUTING := $(LANE_ROUTING)
tmo_lane_FILL := $(LANE_FILL)
tmo_lane_FINAL := $(LANE_FINAL)
$(call lane_stages,tmo_lane)

# LANE: REPORTS
$(LANE)/reports.sha: $(LANE)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/report.tcl $(LANE)/3_3_repair.odb,$(LANE_ROUTING))
$(LANE)/reports/summary.txt: $(LANE)/reports.sha
	mkdir -p $(LANE)/reports
	$(tmo_lane_ENV) $(LANE_ROUTING) STAGE_IN=$(LANE)/3_3_repair.odb REPORT_DIR=$(LANE)/reports \
		$(call layout,flow/report.tcl,$(LANE)/reports.log)
$(LANE)/picture.sha: $(LANE)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/picture.tcl $(LANE)/3_3_repair.def,)
$(LANE)/placed.png: $(LANE)/picture.sha
	MACRO_LEFS="$(LANE_MACRO_LEFS)" PICTURE_DEF=$(LANE)/3_3_repair.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.08 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LANE)/picture.log 2>&1

# LANE: TARGETS
synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/2_6_scan_swap.odb
place-lane: $(LANE)/3_3_repair.odb $(LANE)/reports/summary.txt $(LANE)/placed.png
route-lane: $(LANE)/6_2_final.odb

# The RTL check compares the placed netlist with scan held off (scan_en and test_mode low).
$(LANE)/equivalence.sha: $(LANE)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/export_netlist.tcl $(EQUIVALENCE_SETUP) $(LANE_RTL) $(LANE)/3_3_repair.odb,)
$(LANE)/equivalence.pass: $(LANE)/equivalence.sha
	$(tmo_lane_ENV) STAGE_IN=$(LANE)/3_3_repair.odb DROP_PORTS="scan_out*" NETLIST_OUT=$(LANE)/placed_logic.v \
		$(call layout,flow/export_netlist.tcl,$(LANE)/export_netlist.log)
	$(call equivalence,tmo_lane,$(LANE_RTL),$(LANE)/placed_logic.v,$(LANE)/stages,$(LANE_MACRO_LIBS),$(LANE)/equivalence)
	touch $@
equivalence-lane: $(LANE)/equivalence.pass

early-lane: $(LANE)/3_3_repair.odb
	signoff run signoff/tmo_lane.toml --early $(LANE)/3_3_repair.def --out $(BUILD)/signoff/tmo_lane.early

check_floorplan = $(PYTHON) scripts/check_floorplan.py \
	$(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach lef,$(LANE_MACRO_LEFS),--lef $(lef))

# The planted faults of the bad case must all be found, or the check itself has failed.
check-floorplan: $(LANE)/3_3_repair.odb
	$(check_floorplan) --def $(LANE)/3_3_repair.def --macro-halo $(LANE_MACRO_HALO) --stack-gap $(LANE_BANK_GAP) \
		--signal-layers $(LANE_SIGNAL_LAYERS) --scan-chains "$(LANE_SCAN_CHAINS)"
	! $(check_floorplan) --def tests/cases/lane_floorplan_bad.def --macro-halo 2 --signal-layers M2-M7 \
		--scan-chains "clk:scan_in[0]:scan_out[0]" > $(LANE)/check_floorplan_bad.log
	grep FAIL $(LANE)/check_floorplan_bad.log | diff - tests/cases/lane_floorplan_bad.expected

# LANE: VIEWS FOR THE TOP
# The views come from the routed lane and its extracted parasitics, one session a corner, from an SDC
# without driving cells.
$(LANE)/views.sha: $(LANE)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(LANE_SDC) $(LANE)/6_2_final.odb $(LANE)/6_2_final.spef,)
$(LANE)/tmo_lane_ss.lib: $(LANE)/views.sha
	grep -v set_driving_cell $(LANE_SDC) > $(LANE)/views.sdc
	for corner in SS TT FF; do \
		$(tmo_lane_ENV) SDC=$(LANE)/views.sdc STAGE_IN=$(LANE)/6_2_final.odb SPEF=$(LANE)/6_2_final.spef CLOCK_TREE=1 \
			VIEW_OUT=$(LANE)/tmo_lane CORNER=$$corner $(call layout,flow/abstract.tcl,$(LANE)/views_$$corner.log) || exit 1; \
	done
$(LANE)/tmo_lane.lef: $(LANE)/tmo_lane_ss.lib

# LANE: LAYOUT
# The lane's pins are drawn as metal too, since the top's wires end on them.
$(LANE)/gds.sha: $(LANE)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/gds.py $(LANE)/6_2_final.def $(LANE_MACRO_LEFS),)
$(LANE)/tmo_lane.gds: $(LANE)/gds.sha
	$(call stream,$(LANE)/6_2_final.def,$(LANE_MACRO_LEFS),,--pin-layers,$@) > $(LANE)/gds.log

# LANE: PICTURE OF THE ROUTED LAYOUT
$(LANE)/routed.png: $(LANE)/6_2_final.odb
	MACRO_LEFS="$(LANE_MACRO_LEFS)" PICTURE_DEF=$(LANE)/6_2_final.def PICTURE_SUPPLY=1 PICTURE_PNG=$@ PICTURE_RESOLUTION=0.08 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LANE)/routed_picture.log 2>&1

views-lane: $(LANE)/tmo_lane_ss.lib
gds-lane: $(LANE)/tmo_lane.gds $(LANE)/routed.png

# TOP: SOURCES
TOP_RTL ?= $(if $(wildcard design.json),$(call design_files,design.json),$(wildcard rtl/lib/*.sv rtl/top/*.sv))
TOP_SDC := constraints/delphos_tmo.func.sdc
TOP_SRAMS := fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64
TOP_MACRO_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(LANE)/tmo_lane_ss.lib
TOP_MACRO_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(LANE)/tmo_lane.lef

# TOP: FLOORPLAN
# The spine takes the top's cells and SRAMs at 60%. The lane channels are 44 rows (11.88 um). The grain
# SRAMs face each other in pairs across 6 um, the frame store's second and third across 12 um, and the
# histogram banks across 12 um. Rows keep 2 um from the lanes.
TOP_PLAN := --spine-utilization 0.60 --channel 12 --grain-channel 6 --store-channel 12 \
	--histogram-channel 12 --lane-halo 2

# TOP: TAPS
TOP_MACRO_HALO := 2
TOP_TAPS := TAP_DISTANCE=25 MACRO_HALO=$(TOP_MACRO_HALO)

# TOP: PLACEMENT
TOP_PLACE := PLACE_DENSITY=0.65

# TOP: SCAN
# Chains 0 to 7 run through the lanes as the RTL wires them. A synchronizer's first stage is its meta flop.
TOP_SCAN_CHAINS := clk:scan_in[8]:scan_out[8] clk:scan_in[9]:scan_out[9] hclk:scan_in[10]:scan_out[10]
TOP_SCAN := SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_BAND_ROWS=10 SCAN_NOT_LAST="*.meta*"

# TOP: CLOCK TREE
# The lanes' views give their insertion delay, which the tree balances the spine against. The SRAMs
# are held to the registers' mean as in the lane.
TOP_CTS := CTS_MAX_SKEW=20 CTS_SRAMS=fake* CTS_SRAM_CLOCK=clk CTS_SRAM_SPREAD=30

# TOP: TIMING REPAIR
TOP_REPAIR := CORNERS="SS FF" CLOCK_TREE=1 SETUP_MARGIN=15 HOLD_MARGIN=10

# TOP: ROUTING
TOP_SIGNAL_LAYERS := M2-M7
TOP_ROUTING := SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS)
TOP_GLOBAL_ROUTE := $(TOP_REPAIR) $(TOP_ROUTING) CLOCK_LAYERS=M4-M7
TOP_DETAILED_ROUTE := CORNERS="SS FF" CLOCK_TREE=1 $(TOP_ROUTING)

# TOP: FINISH
TOP_FILL := $(LANE_FILL)
TOP_FINAL := CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(TOP)/final

delphos_tmo_INPUTS := $(TOP)/synth.v $(TOP)/plan.tcl $(TOP_SDC) $(LANE)/tmo_lane_ss.lib
delphos_tmo_ENV = FLOW_DIR=flow TOP=delphos_tmo NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) PLAN=$(TOP)/plan.tcl \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" THREADS=$(THREADS)

# TOP: SYNTHESIS
# Each lane is a cell of its own timing view.
$(TOP)/synth.sha: $(LANE)/tmo_lane_ss.lib FORCE
	@$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTHESIS_SETUP) $(LANE)/tmo_lane_ss.lib $(LANE)/tmo_lane.lef,)
$(TOP)/synth.v: $(TOP)/synth.sha
	$(call synthesize,delphos_tmo,$(TOP_RTL),$(TOP_SDC),$(TOP),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

$(TOP)/plan.sha: $(TOP)/synth.v FORCE
	@$(call stamp,$@,flow/plan_top.py $(TOP)/synth.v $(TOP)/synth.cells.txt $(LANE)/tmo_lane.lef,$(TOP_PLAN))
$(TOP)/plan.tcl: $(TOP)/plan.sha
	$(PYTHON) flow/plan_top.py --cells $(TOP)/synth.cells.txt --lane-lef $(LANE)/tmo_lane.lef \
		--lef-dir $(PLATFORM_DIR)/lef $(TOP_PLAN) --out $@ > $(TOP)/plan.log

# TOP: STAGES
# The stage sequence of a top level, from the same settings as a lane's. The top's pins follow the grid,
# so that they keep clear of the straps at the edges.
define top_stages
$(eval $(call stage,$1,2_1_floorplan,flow/delphos_tmo/floorplan.tcl,,))
$(eval $(call stage,$1,2_2_macros,flow/delphos_tmo/macros.tcl,2_1_floorplan,))
$(eval $(call stage,$1,2_3_taps,flow/taps.tcl,2_2_macros,$($1_TAPS)))
$(eval $(call stage,$1,2_4_grid,flow/delphos_tmo/grid.tcl,2_3_taps,))
$(eval $(call stage,$1,2_5_pins,$($1_PINS_SCRIPT),2_4_grid,))
$(eval $(call stage,$1,2_6_scan_swap,flow/scan_swap.tcl,2_5_pins,))
$(eval $(call stage,$1,3_1_place,flow/place.tcl,2_6_scan_swap,$($1_PLACE)))
$(eval $(call stage,$1,3_2_scan_stitch,flow/scan_stitch.tcl,3_1_place,$($1_SCAN)))
$(call placement_stages,$1,3_2_scan_stitch,$($1_PLACEMENT_STAGES))
$(eval $(call stage,$1,3_3_repair,flow/repair.tcl,$(call last_placement_stage,$1),))
$(call routing_stages,$1)
endef

delphos_tmo_PINS_SCRIPT := flow/delphos_tmo/pins.tcl
delphos_tmo_TAPS := $(TOP_TAPS)
delphos_tmo_PLACE := $(TOP_PLACE)
delphos_tmo_SCAN := $(TOP_SCAN)
delphos_tmo_CTS := $(TOP_CTS)
delphos_tmo_REPAIR := $(TOP_REPAIR)
delphos_tmo_GLOBAL_ROUTE := $(TOP_GLOBAL_ROUTE)
delphos_tmo_DETAILED_ROUTE := $(TOP_DETAILED_ROUTE)
delphos_tmo_ROUTING := $(TOP_ROUTING)
delphos_tmo_FILL := $(TOP_FILL)
delphos_tmo_FINAL := $(TOP_FINAL)
$(call top_stages,delphos_tmo)

# TOP: REPORTS
$(TOP)/reports.sha: $(TOP)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/report.tcl $(TOP)/3_3_repair.odb,$(TOP_ROUTING))
$(TOP)/reports/summary.txt: $(TOP)/reports.sha
	mkdir -p $(TOP)/reports
	$(delphos_tmo_ENV) $(TOP_ROUTING) STAGE_IN=$(TOP)/3_3_repair.odb REPORT_DIR=$(TOP)/reports \
		$(call layout,flow/report.tcl,$(TOP)/reports.log)
$(TOP)/picture.sha: $(TOP)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/picture.tcl $(TOP)/3_3_repair.def,)
$(TOP)/placed.png: $(TOP)/picture.sha
	MACRO_LEFS="$(TOP_MACRO_LEFS)" PICTURE_DEF=$(TOP)/3_3_repair.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(TOP)/picture.log 2>&1

# TOP: SUPPLY SOURCES
# Bumps at a 50 um pitch, each a 20 um pad that feeds its M9 straps at points 2.5 um apart.
$(TOP)/bumps.sha: $(TOP)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/bumps.py $(TOP)/3_3_repair.def,)
# The sources are committed in signoff/, so that the top's configuration reads without a placed top.
$(TOP)/bumps.toml: $(TOP)/bumps.sha
	$(PYTHON) flow/bumps.py --def $(TOP)/3_3_repair.def --pitch 50 --pad 20 --step 2.5 --out $@ > $(TOP)/bumps.log
	cp $@ signoff/delphos_tmo.bumps.toml

# TOP: LAYOUT
# The lanes' own layout is merged in, pins drawn as metal.
$(TOP)/gds.sha: $(TOP)/6_2_final.odb $(LANE)/tmo_lane.gds FORCE
	@$(call stamp,$@,flow/gds.py $(TOP)/6_2_final.def $(TOP_MACRO_LEFS) $(LANE)/tmo_lane.gds,)
$(TOP)/delphos_tmo.gds: $(TOP)/gds.sha
	$(call stream,$(TOP)/6_2_final.def,$(TOP_MACRO_LEFS),$(LANE)/tmo_lane.gds,,$@) > $(TOP)/gds.log

# TOP: VIEWS
# The same views as the lane's, for the level that integrates the block.
$(TOP)/views.sha: $(TOP)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(TOP_SDC) $(TOP)/6_2_final.odb $(TOP)/6_2_final.spef,)
$(TOP)/delphos_tmo_ss.lib: $(TOP)/views.sha
	grep -v set_driving_cell $(TOP_SDC) > $(TOP)/views.sdc
	for corner in SS TT FF; do \
		$(delphos_tmo_ENV) SDC=$(TOP)/views.sdc STAGE_IN=$(TOP)/6_2_final.odb SPEF=$(TOP)/6_2_final.spef CLOCK_TREE=1 \
			VIEW_OUT=$(TOP)/delphos_tmo CORNER=$$corner $(call layout,flow/abstract.tcl,$(TOP)/views_$$corner.log) || exit 1; \
	done

# TOP: PICTURE OF THE ROUTED LAYOUT
$(TOP)/routed.png: $(TOP)/6_2_final.odb
	MACRO_LEFS="$(TOP_MACRO_LEFS)" PICTURE_DEF=$(TOP)/6_2_final.def PICTURE_SUPPLY=1 PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(TOP)/routed_picture.log 2>&1

# TOP: TARGETS
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_6_scan_swap.odb
place-top: $(TOP)/3_3_repair.odb $(TOP)/reports/summary.txt $(TOP)/placed.png $(TOP)/bumps.toml
route-top: $(TOP)/6_2_final.odb
gds-top: $(TOP)/delphos_tmo.gds $(TOP)/routed.png
views-top: $(TOP)/delphos_tmo_ss.lib

# CI places the lane alone, so the top's early check reads its synthesized netlist by default.
# EARLY_TOP=$(TOP)/3_3_repair.def judges the placed top with its taps and chains instead.
# The configuration includes the bumps, which the placed top gives.
EARLY_TOP ?= $(TOP)/synth.v
early-top: $(EARLY_TOP)
	signoff run signoff/delphos_tmo.toml --early $(EARLY_TOP) --out $(BUILD)/signoff/delphos_tmo.early

# HAND-OFF
# What chip integration takes of each laid-out level: the routed database and its DEF, layout, abstract,
# timing views at SS, TT and FF, the routed netlist, its extracted parasitics and the constraints of both
# modes. The kit has one set of extraction rules, so one SPEF serves every corner.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: gds-lane views-lane gds-top views-top handoff-1g1 handoff-spare handoff-fix handoff-order
	for level in tmo_lane delphos_tmo; do \
		mkdir -p $(HANDOFF)/$$level && \
		cell=$$level && \
		cp $(BUILD)/$$level/6_2_final.odb $(HANDOFF)/$$level/$$cell.odb && \
		cp $(BUILD)/$$level/6_2_final.def $(HANDOFF)/$$level/$$cell.def && \
		cp $(BUILD)/$$level/$$cell.gds $(BUILD)/$$level/$$cell.lef $(BUILD)/$$level/$${cell}_ss.lib \
			$(BUILD)/$$level/$${cell}_tt.lib $(BUILD)/$$level/$${cell}_ff.lib $(HANDOFF)/$$level/ && \
		cp $(BUILD)/$$level/6_2_final.v $(HANDOFF)/$$level/$$cell.v && \
		cp $(BUILD)/$$level/6_2_final.spef $(HANDOFF)/$$level/$$cell.spef && \
		cp constraints/$$cell.func.sdc constraints/$$cell.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done

# SIGN-OFF
# Every laid-out level of every release from its sources to GDS, then the final layouts of releases 1.0, 2.0, 2.1
# and 2.3 against their committed digests. make signoff then runs the sign-off command on the current release's
# configurations and the project's checks on its top, and make signoff-all does so for every laid-out release.
# Each lane runs before the tops that read it, because a top's check of levels reads the lane's run. Each step
# goes on when the one before failed, and the target fails at the end. The project's own checks are the targets
# checks*, and a missing target fails too. Releases 1.1 and 2.2, changes on a routed top, are outside the build.
SIGNOFF_LOCK ?= $(BUILD)/signoff.lock
SIGNOFF_LOCK_MODE ?= --exclusive
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FAILED := $(BUILD)/signoff/failed
SIGNOFF_BUILD := handoff $(TOP)/bumps.toml grade-design base-design fix-design order-design

# A line for each configuration's run: its name, threads, start and end in UTC from the moment it holds the
# lock, and its exit status.
SIGNOFF_TIMES := $(BUILD)/signoff/times.tsv

# $(call signoff_run,CONFIGURATION)
signoff_run = (flock $(SIGNOFF_LOCK_MODE) 9 || exit 1; start=$$(date -u +%FT%TZ); \
	signoff run signoff/$1.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$1 9>&-; status=$$?; \
	printf '%s\t%s\t%s\t%s\t%s\n' $1 $(SIGNOFF_THREADS) $$start $$(date -u +%FT%TZ) $$status >> $(SIGNOFF_TIMES); \
	exit $$status) 9> $(SIGNOFF_LOCK)

# CHAINS
# A chain is a lane and the tops that read its run, in that order. Chains are independent of each other.
SIGNOFF_CHAINS := tmo_lane tmo_lane_1g1_spare tmo_lane_1g1
SIGNOFF_CHAIN_tmo_lane := tmo_lane delphos_tmo
SIGNOFF_CHAIN_tmo_lane_1g1 := tmo_lane_1g1 delphos_tmo_1g1
SIGNOFF_CHAIN_tmo_lane_1g1_spare := tmo_lane_1g1_spare delphos_tmo_1g1_order delphos_tmo_1g1_fix delphos_tmo_1g1_spare
SIGNOFF_CURRENT := tmo_lane_1g1_spare delphos_tmo_1g1_order

.PHONY: signoff signoff-all signoff-chains signoff-current $(addprefix signoff-chain-,$(SIGNOFF_CHAINS))
$(addprefix signoff-chain-,$(SIGNOFF_CHAINS)): signoff-chain-%:
	mkdir -p $(BUILD)/signoff
	for config in $(SIGNOFF_CHAIN_$*); do \
		$(call signoff_run,$$config) || touch $(SIGNOFF_FAILED); \
	done
signoff-chains: $(addprefix signoff-chain-,$(SIGNOFF_CHAINS))
signoff-current:
	mkdir -p $(BUILD)/signoff
	for config in $(SIGNOFF_CURRENT); do \
		$(call signoff_run,$$config) || touch $(SIGNOFF_FAILED); \
	done

# CURRENT RELEASE
signoff: $(SIGNOFF_BUILD)
	mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED) $(SIGNOFF_TIMES)
	$(MAKE) check-release-digests || touch $(SIGNOFF_FAILED)
	$(MAKE) signoff-current || touch $(SIGNOFF_FAILED)
	$(MAKE) checks-order || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

# EVERY RELEASE
# SIGNOFF_CHAIN_JOBS chains run side by side (two by default, the longest first), each at that share of the
# threads. A top's run peaks at 9 GB, so three fit the machine with room to spare. They share the lock, which
# keeps out any run that takes it alone, such as the trial's.
SIGNOFF_CHAIN_JOBS ?= 2
SIGNOFF_PAIR_THREADS ?= $(shell expr $(SIGNOFF_THREADS) / $(SIGNOFF_CHAIN_JOBS))
signoff-all: $(SIGNOFF_BUILD)
	mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED) $(SIGNOFF_TIMES)
	$(MAKE) check-release-digests || touch $(SIGNOFF_FAILED)
	$(MAKE) -j$(SIGNOFF_CHAIN_JOBS) signoff-chains SIGNOFF_THREADS=$(SIGNOFF_PAIR_THREADS) SIGNOFF_LOCK_MODE=--shared || touch $(SIGNOFF_FAILED)
	for checks in checks checks-1g1 checks-spare checks-fix checks-order; do \
		$(MAKE) $$checks || touch $(SIGNOFF_FAILED); \
	done
	test ! -e $(SIGNOFF_FAILED)

# RELEASE DIGESTS
# The sha256 of the final DEF, routed netlist and GDS of every level of releases 1.0, 2.0, 2.1 and 2.3. The list is
# written from a build of those levels and committed. Neither target builds a level, so a file that is missing fails.
# The bad case alters the digest of one file in a copy of the list, and the check must fail at that file alone.
RELEASE_DIGESTS := signoff/release_digests.tsv
RELEASE_DIGESTS_BAD := $(BUILD)/signoff/release_digests_bad
RELEASE_DIGESTS_BAD_FILE := tmo_lane/6_2_final.v

# $(call release_level,RELEASE,LEVEL,GDS)
release_level = --level $1 $2 6_2_final.def 6_2_final.v $3
RELEASE_LEVELS := $(call release_level,1.0,tmo_lane,tmo_lane.gds) $(call release_level,1.0,delphos_tmo,delphos_tmo.gds) \
	$(call release_level,2.0,tmo_lane_1g1,tmo_lane_1g1.gds) $(call release_level,2.0,delphos_tmo_1g1,delphos_tmo_1g1.gds) \
	$(call release_level,2.1,tmo_lane_1g1_spare,tmo_lane_1g1_spare.gds) \
	$(call release_level,2.1,delphos_tmo_1g1_spare,delphos_tmo_1g1_spare.gds) \
	$(call release_level,2.3,delphos_tmo_1g1_fix,delphos_tmo_1g1_fix.gds)
release_digests = $(PYTHON) scripts/release_digests.py $1 --build $(BUILD) $(RELEASE_LEVELS)

.PHONY: release-digests check-release-digests
release-digests:
	$(call release_digests,write) --list $(RELEASE_DIGESTS)

check-release-digests:
	@$(call release_digests,check) --list $(RELEASE_DIGESTS) | sed -e '/^release digests: PASS$$/d' -e 's/^release digests: /$@: /'; \
		[ $${PIPESTATUS[0]} -eq 0 ]
	@mkdir -p $(BUILD)/signoff
	@awk -F '\t' -v OFS='\t' -v name=$(RELEASE_DIGESTS_BAD_FILE) '$$1 !~ /^#/ && $$2 "/" $$3 == name \
		{ $$4 = (substr($$4, 1, 1) == "0" ? "1" : "0") substr($$4, 2) } { print }' $(RELEASE_DIGESTS) > $(RELEASE_DIGESTS_BAD).tsv
	@! cmp -s $(RELEASE_DIGESTS) $(RELEASE_DIGESTS_BAD).tsv
	@! $(call release_digests,check) --list $(RELEASE_DIGESTS_BAD).tsv > $(RELEASE_DIGESTS_BAD).log
	@grep ' FAIL ' $(RELEASE_DIGESTS_BAD).log | grep -v '^release digests: FAIL $(RELEASE_DIGESTS_BAD_FILE) differs ' | \
		sed 's/^release digests: /$@: the bad case gave /' | { ! grep .; }
	@grep -q '^release digests: FAIL $(RELEASE_DIGESTS_BAD_FILE) differs ' $(RELEASE_DIGESTS_BAD).log
	@echo "$@: the bad case (one digest altered) fails at $(RELEASE_DIGESTS_BAD_FILE) alone, as it must"
	@echo "$@: PASS"

# PICTURES OF THE DROP
# Maps of each rail's static drop from the last whole sign-off run of each level, on the scale of the
# level's share (0.6% in the lane, 1.8% at the top). They only draw what the run wrote.
IR_MAP = $(PYTHON) scripts/ir_map.py --supply 0.7
.PHONY: ir-maps
ir-maps:
	for net in VDD VSS; do \
		$(IR_MAP) --voltage $(BUILD)/signoff/tmo_lane/ir/$$net.voltage.csv --net $$net --share 0.6 \
			--def $(LANE)/6_2_final.def $(foreach lef,$(LANE_MACRO_LEFS),--lef $(lef)) --scale 4 \
			--out runs/pictures/tmo_lane_ir_$$net.png && \
		$(IR_MAP) --voltage $(BUILD)/signoff/delphos_tmo/ir/$$net.voltage.csv --net $$net --share 1.8 \
			--def $(TOP)/6_2_final.def $(foreach lef,$(TOP_MACRO_LEFS),--lef $(lef)) --sources signoff/delphos_tmo.bumps.toml \
			--scale 2 --out runs/pictures/delphos_tmo_ir_$$net.png || exit 1; \
	done

# PICTURES OF THE FINAL LAYOUTS
# The routed pictures show the supply straps. The README's small picture of the top leaves them out,
# since at its size the M8 and M9 straps would cover everything else.
.PHONY: pictures
pictures: runs/pictures/tmo_lane_routed.png runs/pictures/delphos_tmo_routed.png runs/pictures/delphos_tmo_routed_small.png
runs/pictures/tmo_lane_routed.png: $(LANE)/routed.png
	cp $< $@
runs/pictures/delphos_tmo_routed.png: $(TOP)/routed.png
	cp $< $@
runs/pictures/delphos_tmo_routed_small.png: $(TOP)/6_2_final.odb
	MACRO_LEFS="$(TOP_MACRO_LEFS)" PICTURE_DEF=$(TOP)/6_2_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.45 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(TOP)/small_picture.log 2>&1

# PICTURES OF THE CONGESTION
# The clock-tree stage's placement is routed again on its level's layers and drawn from the viewer's
# heat map, which exists only in the viewer, so the viewer runs off screen. This route has no timing,
# so the clock nets take the signal layers too. -exit closes the viewer when the script fails, as it
# would otherwise wait for input.
congestion_layers = $(filter SIGNAL_LAYERS=% CLOCK_LAYERS=%,$1)
congestion_route = MACRO_LEFS="$2" $(call congestion_layers,$3) THREADS=$(THREADS) \
	CONGESTION_DEF=$1/4_2_timing.def CONGESTION_CSV=$1/congestion.csv QT_QPA_PLATFORM=offscreen \
	openroad -gui -exit -no_settings flow/congestion.tcl > $1/congestion.log 2>&1
CONGESTION_MAP = $(PYTHON) scripts/congestion_map.py

$(LANE)/congestion.sha: $(LANE)/4_2_timing.odb FORCE
	@$(call stamp,$@,flow/congestion.tcl $(LANE)/4_2_timing.def $(LANE_MACRO_LEFS),$(call congestion_layers,$(LANE_GLOBAL_ROUTE)))
$(LANE)/congestion.csv: $(LANE)/congestion.sha
	$(call congestion_route,$(LANE),$(LANE_MACRO_LEFS),$(LANE_GLOBAL_ROUTE))
runs/pictures/tmo_lane_congestion.png: $(LANE)/congestion.csv scripts/congestion_map.py scripts/ir_map.py
	$(CONGESTION_MAP) --congestion $< --def $(LANE)/4_2_timing.def $(foreach lef,$(LANE_MACRO_LEFS),--lef $(lef)) \
		--scale 5 --out $@
congestion-lane: runs/pictures/tmo_lane_congestion.png

$(TOP)/congestion.sha: $(TOP)/4_2_timing.odb FORCE
	@$(call stamp,$@,flow/congestion.tcl $(TOP)/4_2_timing.def $(TOP_MACRO_LEFS),$(call congestion_layers,$(TOP_GLOBAL_ROUTE)))
$(TOP)/congestion.csv: $(TOP)/congestion.sha
	$(call congestion_route,$(TOP),$(TOP_MACRO_LEFS),$(TOP_GLOBAL_ROUTE))
runs/pictures/delphos_tmo_congestion.png: $(TOP)/congestion.csv scripts/congestion_map.py scripts/ir_map.py
	$(CONGESTION_MAP) --congestion $< --def $(TOP)/4_2_timing.def $(foreach lef,$(TOP_MACRO_LEFS),--lef $(lef)) \
		--scale 2 --out $@
congestion-top: runs/pictures/delphos_tmo_congestion.png
