# RELEASE 2.1: THE ECO-READY BASE OF THE 1.1 GHZ GRADE
# Release 2.0 laid out again with a spare-cell fabric in both levels and a revision field of tie-cell pairs,
# from release 1.1's sources with the revision patch, in release 2.0's outlines and on its pins. The levels are
# tmo_lane_1g1_spare and delphos_tmo_1g1_spare, whose cells keep the names tmo_lane and delphos_tmo. The
# constraints are the grade's.

BASE_LANE := $(BUILD)/tmo_lane_1g1_spare
BASE_TOP := $(BUILD)/delphos_tmo_1g1_spare

# SOURCES
# The revision patch changes the top alone, so the lane's sources are the grade's.
BASE_LANE_RTL = $(addprefix $(BASE_SRC)/,$(call design_files,designs/tmo_lane.json))
BASE_TOP_RTL = $(addprefix $(BASE_SRC)/,$(call design_files,$(BASE_SRC)/design.json))

# DESIGN FILES
$(BASE_LANE)/design.json: $(BASE_SRC)/design.json scripts/eco_design.py
	mkdir -p $(BASE_LANE)
	$(PYTHON) scripts/eco_design.py --design $(BASE_SRC)/designs/tmo_lane.json --root $(BASE_SRC) --period 0.908 \
		--sdc $(GRADE_LANE_SDC) --out $@
$(BASE_TOP)/design.json: $(BASE_SRC)/design.json scripts/eco_design.py
	mkdir -p $(BASE_TOP)
	$(PYTHON) scripts/eco_design.py --design $(BASE_SRC)/design.json --root $(BASE_SRC) --period 0.908 \
		--sdc $(GRADE_TOP_SDC) --claimed 4.405 --out $@
.PHONY: base-design
base-design: $(BASE_LANE)/design.json $(BASE_TOP)/design.json

# SPARE GROUPS
# Groups start on a grid weighted to where the logic is, at least the planned count, and more where the fabric
# falls short: every logic cell and signal pin must have a group start within 17 um, which leaves 3 um of the
# 20 um reach to legalization, and five group starts within 25 um, which hold the class of fix (40 gates,
# 8 flops and 8 buffers within 30 um) with 5 um left for legalization and for the buffers that the repair adds
# where no logic stood. The top's groups stay in the spine, 2 um clear of the lanes, and take hclk where most
# flops around them do.
BASE_LANE_SPARE_PLAN := --groups 40 --reach 20 --margin 3 --class-radius 30 --class-groups 5 --class-margin 5 --clocks clk
BASE_TOP_SPARE_PLAN = --groups 60 --reach 20 --margin 3 --class-radius 30 --class-groups 5 --class-margin 5 \
	--clocks "clk hclk" --spine --lane-lef $(BASE_LANE)/tmo_lane_1g1_spare.lef

# $(call spare_plan,LEVEL,SETTINGS)
define spare_plan
$(BUILD)/$1/spares.plan.sha: $(BUILD)/$1/3_2_scan_stitch.odb FORCE
	@$$(call stamp,$$@,flow/spare_plan.py $(BUILD)/$1/3_2_scan_stitch.def,$2)
$(BUILD)/$1/spares.plan.tsv: $(BUILD)/$1/spares.plan.sha
	$(PYTHON) flow/spare_plan.py --def $(BUILD)/$1/3_2_scan_stitch.def $2 --out $$@ > $(BUILD)/$1/spares.plan.log
endef

# LANE: SETTINGS
# The grade's settings, with the spare groups between the scan stitch and the placement repair.
tmo_lane_1g1_spare_INPUTS := $(BASE_LANE)/synth.v $(BASE_LANE)/plan.tcl $(GRADE_LANE_SDC) $(GRADE_LANE_PINS)
tmo_lane_1g1_spare_ENV = FLOW_DIR=flow TOP=tmo_lane NETLIST=$(BASE_LANE)/synth.v SDC=$(GRADE_LANE_SDC) PLAN=$(BASE_LANE)/plan.tcl \
	MACRO_LEFS="$(LANE_MACRO_LEFS)" MACRO_LIBS="$(LANE_MACRO_LIBS)" START_PINS=$(GRADE_LANE_PINS) THREADS=$(THREADS)
tmo_lane_1g1_spare_PINS_SCRIPT := flow/start_pins.tcl
tmo_lane_1g1_spare_TAPS := $(GRADE_LANE_TAPS)
tmo_lane_1g1_spare_PLACE := $(GRADE_LANE_PLACE)
tmo_lane_1g1_spare_SCAN := $(GRADE_LANE_SCAN)
tmo_lane_1g1_spare_PLACEMENT_STAGES := 3_2_1_spares:flow/spares.tcl
tmo_lane_1g1_spare_3_2_1_spares := SPARE_PLAN=$(BASE_LANE)/spares.plan.tsv
tmo_lane_1g1_spare_3_2_1_spares_INPUTS := $(BASE_LANE)/spares.plan.tsv
tmo_lane_1g1_spare_CTS := $(GRADE_LANE_CTS)
tmo_lane_1g1_spare_REPAIR := $(GRADE_LANE_REPAIR)
tmo_lane_1g1_spare_GLOBAL_ROUTE := $(GRADE_LANE_GLOBAL_ROUTE)
tmo_lane_1g1_spare_DETAILED_ROUTE := $(GRADE_LANE_DETAILED_ROUTE)
tmo_lane_1g1_spare_ROUTING := $(LANE_ROUTING)
tmo_lane_1g1_spare_FILL := $(LANE_FILL)
tmo_lane_1g1_spare_FINAL := CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(BASE_LANE)/final

# LANE: SYNTHESIS
$(BASE_LANE)/synth.sha: $(BASE_SRC)/design.json FORCE
	@$(call stamp,$@,$(BASE_LANE_RTL) $(GRADE_LANE_SDC) $(SYNTHESIS_SETUP),$(LANE_MACRO_LIBS))
$(BASE_LANE)/synth.v: $(BASE_LANE)/synth.sha
	$(call synthesize,tmo_lane,$(BASE_LANE_RTL),$(GRADE_LANE_SDC),$(BASE_LANE),$(LANE_MACRO_LIBS),$(LANE_MACRO_LEFS))

$(BASE_LANE)/plan.sha: $(BASE_LANE)/synth.v FORCE
	@$(call stamp,$@,flow/plan_lane.py $(BASE_LANE)/synth.v $(BASE_LANE)/synth.cells.txt,$(GRADE_LANE_PLAN))
$(BASE_LANE)/plan.tcl: $(BASE_LANE)/plan.sha
	$(PYTHON) flow/plan_lane.py --cells $(BASE_LANE)/synth.cells.txt --netlist $(BASE_LANE)/synth.v \
		--lef-dir $(PLATFORM_DIR)/lef $(GRADE_LANE_PLAN) --out $@ > $(BASE_LANE)/plan.log

# LANE: STAGES
$(eval $(call spare_plan,tmo_lane_1g1_spare,$(BASE_LANE_SPARE_PLAN)))
$(call lane_stages,tmo_lane_1g1_spare)

# LANE: REPORTS AND PICTURES
$(BASE_LANE)/reports.sha: $(BASE_LANE)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/report.tcl $(BASE_LANE)/3_3_repair.odb,$(LANE_ROUTING))
$(BASE_LANE)/reports/summary.txt: $(BASE_LANE)/reports.sha
	mkdir -p $(BASE_LANE)/reports
	$(tmo_lane_1g1_spare_ENV) $(LANE_ROUTING) STAGE_IN=$(BASE_LANE)/3_3_repair.odb REPORT_DIR=$(BASE_LANE)/reports \
		$(call layout,flow/report.tcl,$(BASE_LANE)/reports.log)
$(BASE_LANE)/placed.png: $(BASE_LANE)/3_3_repair.odb
	MACRO_LEFS="$(LANE_MACRO_LEFS)" PICTURE_DEF=$(BASE_LANE)/3_3_repair.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.08 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BASE_LANE)/picture.log 2>&1
$(BASE_LANE)/routed.png: $(BASE_LANE)/6_2_final.odb
	MACRO_LEFS="$(LANE_MACRO_LEFS)" PICTURE_DEF=$(BASE_LANE)/6_2_final.def PICTURE_SUPPLY=1 PICTURE_PNG=$@ PICTURE_RESOLUTION=0.08 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BASE_LANE)/routed_picture.log 2>&1

# LANE: VIEWS FOR THE TOP
# The base's views carry a library name of their own, so that the top cannot link the grade's lane unseen.
$(BASE_LANE)/views.sha: $(BASE_LANE)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(GRADE_LANE_SDC) $(BASE_LANE)/6_2_final.odb $(BASE_LANE)/6_2_final.spef,)
$(BASE_LANE)/tmo_lane_1g1_spare_ss.lib: $(BASE_LANE)/views.sha
	grep -v set_driving_cell $(GRADE_LANE_SDC) > $(BASE_LANE)/views.sdc
	for corner in SS TT FF; do \
		$(tmo_lane_1g1_spare_ENV) SDC=$(BASE_LANE)/views.sdc STAGE_IN=$(BASE_LANE)/6_2_final.odb SPEF=$(BASE_LANE)/6_2_final.spef \
			CLOCK_TREE=1 VIEW_OUT=$(BASE_LANE)/tmo_lane_1g1_spare VIEW_LIBRARY=tmo_lane_1g1_spare CORNER=$$corner \
			$(call layout,flow/abstract.tcl,$(BASE_LANE)/views_$$corner.log) || exit 1; \
	done
$(BASE_LANE)/tmo_lane_1g1_spare.lef: $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib

# LANE: LAYOUT
$(BASE_LANE)/gds.sha: $(BASE_LANE)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/gds.py $(BASE_LANE)/6_2_final.def $(LANE_MACRO_LEFS),)
$(BASE_LANE)/tmo_lane_1g1_spare.gds: $(BASE_LANE)/gds.sha
	$(call stream,$(BASE_LANE)/6_2_final.def,$(LANE_MACRO_LEFS),,--pin-layers,$@) > $(BASE_LANE)/gds.log

.PHONY: synth-lane-spare place-lane-spare route-lane-spare views-lane-spare gds-lane-spare early-lane-spare
synth-lane-spare: $(BASE_LANE)/synth.v
place-lane-spare: $(BASE_LANE)/3_3_repair.odb $(BASE_LANE)/reports/summary.txt $(BASE_LANE)/placed.png
route-lane-spare: $(BASE_LANE)/6_2_final.odb
views-lane-spare: $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib
gds-lane-spare: $(BASE_LANE)/tmo_lane_1g1_spare.gds $(BASE_LANE)/routed.png
early-lane-spare: $(BASE_LANE)/3_3_repair.odb $(BASE_LANE)/design.json
	signoff run signoff/tmo_lane_1g1_spare.toml --early $(BASE_LANE)/3_3_repair.def --out $(BUILD)/signoff/tmo_lane_1g1_spare.early

# LANE: CHECKS BEFORE ROUTING
# The base's lane through placement is held to the release's floorplan and scan targets, with its spare flops
# reported apart, and its placed netlist is proved equal to release 1.1's lane RTL with scan held off.
.PHONY: check-floorplan-spare equivalence-lane-spare
check-floorplan-spare: $(BASE_LANE)/3_3_repair.odb
	$(check_floorplan) --def $(BASE_LANE)/3_3_repair.def --macro-halo $(LANE_MACRO_HALO) --stack-gap $(LANE_BANK_GAP) \
		--signal-layers $(LANE_SIGNAL_LAYERS) --scan-chains "$(LANE_SCAN_CHAINS)"

$(BASE_LANE)/equivalence.sha: $(BASE_LANE)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/export_netlist.tcl $(EQUIVALENCE_SETUP) $(BASE_LANE_RTL) $(BASE_LANE)/3_3_repair.odb,)
$(BASE_LANE)/equivalence.pass: $(BASE_LANE)/equivalence.sha
	$(tmo_lane_1g1_spare_ENV) STAGE_IN=$(BASE_LANE)/3_3_repair.odb DROP_PORTS="scan_out*" NETLIST_OUT=$(BASE_LANE)/placed_logic.v \
		$(call layout,flow/export_netlist.tcl,$(BASE_LANE)/export_netlist.log)
	$(call equivalence,tmo_lane,$(BASE_LANE_RTL),$(BASE_LANE)/placed_logic.v,$(BASE_LANE)/stages,$(LANE_MACRO_LIBS),$(BASE_LANE)/equivalence)
	touch $@
equivalence-lane-spare: $(BASE_LANE)/equivalence.pass

# TOP: SETTINGS
BASE_TOP_MACRO_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib
BASE_TOP_MACRO_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(BASE_LANE)/tmo_lane_1g1_spare.lef

delphos_tmo_1g1_spare_INPUTS := $(BASE_TOP)/synth.v $(BASE_TOP)/plan.tcl $(GRADE_TOP_SDC) $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib $(GRADE_TOP_PINS)
delphos_tmo_1g1_spare_ENV = FLOW_DIR=flow TOP=delphos_tmo NETLIST=$(BASE_TOP)/synth.v SDC=$(GRADE_TOP_SDC) PLAN=$(BASE_TOP)/plan.tcl \
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" MACRO_LIBS="$(BASE_TOP_MACRO_LIBS)" START_PINS=$(GRADE_TOP_PINS) THREADS=$(THREADS)
delphos_tmo_1g1_spare_PINS_SCRIPT := flow/start_pins.tcl
delphos_tmo_1g1_spare_TAPS := $(GRADE_TOP_TAPS)
delphos_tmo_1g1_spare_PLACE := $(GRADE_TOP_PLACE)
delphos_tmo_1g1_spare_SCAN := $(GRADE_TOP_SCAN)
delphos_tmo_1g1_spare_PLACEMENT_STAGES := 3_2_1_spares:flow/spares.tcl 3_2_2_revision:flow/revision_pairs.tcl
delphos_tmo_1g1_spare_3_2_1_spares := SPARE_PLAN=$(BASE_TOP)/spares.plan.tsv
delphos_tmo_1g1_spare_3_2_1_spares_INPUTS := $(BASE_TOP)/spares.plan.tsv
delphos_tmo_1g1_spare_CTS := $(GRADE_TOP_CTS)
delphos_tmo_1g1_spare_REPAIR := $(GRADE_TOP_REPAIR)
delphos_tmo_1g1_spare_GLOBAL_ROUTE := $(GRADE_TOP_GLOBAL_ROUTE)
delphos_tmo_1g1_spare_DETAILED_ROUTE := $(GRADE_TOP_DETAILED_ROUTE)
delphos_tmo_1g1_spare_ROUTING := $(TOP_ROUTING)
delphos_tmo_1g1_spare_FILL := $(TOP_FILL)
delphos_tmo_1g1_spare_FINAL := CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(BASE_TOP)/final

# TOP: SYNTHESIS
$(BASE_TOP)/synth.sha: $(BASE_SRC)/design.json $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib FORCE
	@$(call stamp,$@,$(BASE_TOP_RTL) $(GRADE_TOP_SDC) $(SYNTHESIS_SETUP) $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib $(BASE_LANE)/tmo_lane_1g1_spare.lef,)
$(BASE_TOP)/synth.v: $(BASE_TOP)/synth.sha
	$(call synthesize,delphos_tmo,$(BASE_TOP_RTL),$(GRADE_TOP_SDC),$(BASE_TOP),$(BASE_TOP_MACRO_LIBS),$(BASE_TOP_MACRO_LEFS))

$(BASE_TOP)/plan.sha: $(BASE_TOP)/synth.v FORCE
	@$(call stamp,$@,flow/plan_top.py $(BASE_TOP)/synth.v $(BASE_TOP)/synth.cells.txt $(BASE_LANE)/tmo_lane_1g1_spare.lef,$(GRADE_TOP_PLAN))
$(BASE_TOP)/plan.tcl: $(BASE_TOP)/plan.sha
	$(PYTHON) flow/plan_top.py --cells $(BASE_TOP)/synth.cells.txt --lane-lef $(BASE_LANE)/tmo_lane_1g1_spare.lef \
		--lef-dir $(PLATFORM_DIR)/lef $(GRADE_TOP_PLAN) --out $@ > $(BASE_TOP)/plan.log

# TOP: STAGES
$(eval $(call spare_plan,delphos_tmo_1g1_spare,$(BASE_TOP_SPARE_PLAN)))
$(call top_stages,delphos_tmo_1g1_spare)

# TOP: REPORTS AND PICTURES
$(BASE_TOP)/reports.sha: $(BASE_TOP)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/report.tcl $(BASE_TOP)/3_3_repair.odb,$(TOP_ROUTING))
$(BASE_TOP)/reports/summary.txt: $(BASE_TOP)/reports.sha
	mkdir -p $(BASE_TOP)/reports
	$(delphos_tmo_1g1_spare_ENV) $(TOP_ROUTING) STAGE_IN=$(BASE_TOP)/3_3_repair.odb REPORT_DIR=$(BASE_TOP)/reports \
		$(call layout,flow/report.tcl,$(BASE_TOP)/reports.log)
$(BASE_TOP)/placed.png: $(BASE_TOP)/3_3_repair.odb
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" PICTURE_DEF=$(BASE_TOP)/3_3_repair.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BASE_TOP)/picture.log 2>&1
$(BASE_TOP)/routed.png: $(BASE_TOP)/6_2_final.odb
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" PICTURE_DEF=$(BASE_TOP)/6_2_final.def PICTURE_SUPPLY=1 PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BASE_TOP)/routed_picture.log 2>&1

# TOP: LAYOUT AND VIEWS
$(BASE_TOP)/gds.sha: $(BASE_TOP)/6_2_final.odb $(BASE_LANE)/tmo_lane_1g1_spare.gds FORCE
	@$(call stamp,$@,flow/gds.py $(BASE_TOP)/6_2_final.def $(BASE_TOP_MACRO_LEFS) $(BASE_LANE)/tmo_lane_1g1_spare.gds,)
$(BASE_TOP)/delphos_tmo_1g1_spare.gds: $(BASE_TOP)/gds.sha
	$(call stream,$(BASE_TOP)/6_2_final.def,$(BASE_TOP_MACRO_LEFS),$(BASE_LANE)/tmo_lane_1g1_spare.gds,,$@) > $(BASE_TOP)/gds.log

$(BASE_TOP)/views.sha: $(BASE_TOP)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(GRADE_TOP_SDC) $(BASE_TOP)/6_2_final.odb $(BASE_TOP)/6_2_final.spef,)
$(BASE_TOP)/delphos_tmo_1g1_spare_ss.lib: $(BASE_TOP)/views.sha
	grep -v set_driving_cell $(GRADE_TOP_SDC) > $(BASE_TOP)/views.sdc
	for corner in SS TT FF; do \
		$(delphos_tmo_1g1_spare_ENV) SDC=$(BASE_TOP)/views.sdc STAGE_IN=$(BASE_TOP)/6_2_final.odb SPEF=$(BASE_TOP)/6_2_final.spef \
			CLOCK_TREE=1 VIEW_OUT=$(BASE_TOP)/delphos_tmo_1g1_spare VIEW_LIBRARY=delphos_tmo_1g1_spare CORNER=$$corner \
			$(call layout,flow/abstract.tcl,$(BASE_TOP)/views_$$corner.log) || exit 1; \
	done

.PHONY: synth-top-spare place-top-spare route-top-spare views-top-spare gds-top-spare early-top-spare
synth-top-spare: $(BASE_TOP)/synth.v
place-top-spare: $(BASE_TOP)/3_3_repair.odb $(BASE_TOP)/reports/summary.txt $(BASE_TOP)/placed.png
route-top-spare: $(BASE_TOP)/6_2_final.odb
views-top-spare: $(BASE_TOP)/delphos_tmo_1g1_spare_ss.lib
gds-top-spare: $(BASE_TOP)/delphos_tmo_1g1_spare.gds $(BASE_TOP)/routed.png
EARLY_TOP_SPARE ?= $(BASE_TOP)/synth.v
early-top-spare: $(EARLY_TOP_SPARE) $(BASE_TOP)/design.json
	signoff run signoff/delphos_tmo_1g1_spare.toml --early $(EARLY_TOP_SPARE) --out $(BUILD)/signoff/delphos_tmo_1g1_spare.early

# PROJECT CHECKS OF THE BASE
# The release's checks on the base's two levels, its RTL, constraints and views, then the spare and revision
# checks, in a folder of their own.
.PHONY: checks-spare
checks-spare: $(BASE_SRC)/design.json
	@failed=0; \
	$(MAKE) --no-print-directory checks CHECK_TOP=delphos_tmo_1g1_spare CHECK_LANE=tmo_lane_1g1_spare CHECK_TOP_RTL="$(BASE_TOP_RTL)" \
		CHECK_TOP_SDC=$(GRADE_TOP_SDC) CHECK_TOP_MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" \
		CHECK_CELL_MODELS="$(wildcard models/cells/TIE*_ASAP7_75t_L.sv)" CHECKS=$(BUILD)/checks_spare || failed=1; \
	for name in spares-lane spares-top revision; do \
		$(MAKE) --no-print-directory check-$$name || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# HAND-OFF
# The base's views under the level's name, with the list of its spare cells.
.PHONY: handoff-spare
handoff-spare: gds-lane-spare views-lane-spare gds-top-spare views-top-spare spare-lists
	for level in tmo_lane_1g1_spare delphos_tmo_1g1_spare; do \
		mkdir -p $(HANDOFF)/$$level && \
		cp $(BUILD)/$$level/6_2_final.odb $(HANDOFF)/$$level/$$level.odb && \
		cp $(BUILD)/$$level/6_2_final.def $(HANDOFF)/$$level/$$level.def && \
		cp $(BUILD)/$$level/$$level.gds $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_ss.lib \
			$(BUILD)/$$level/$${level}_tt.lib $(BUILD)/$$level/$${level}_ff.lib $(HANDOFF)/$$level/ && \
		cp $(BUILD)/$$level/6_2_final.v $(HANDOFF)/$$level/$$level.v && \
		cp $(BUILD)/$$level/6_2_final.spef $(HANDOFF)/$$level/$$level.spef && \
		cp $(BUILD)/$$level/spares.tsv $(HANDOFF)/$$level/$$level.spares.tsv && \
		cp constraints/$${level%_spare}.func.sdc $(HANDOFF)/$$level/$$level.func.sdc && \
		cp constraints/$${level%_spare}.shift.sdc $(HANDOFF)/$$level/$$level.shift.sdc || exit 1; \
	done

# PICTURES
.PHONY: pictures-spare ir-maps-spare
pictures-spare: $(BASE_LANE)/placed.png $(BASE_LANE)/routed.png $(BASE_TOP)/placed.png $(BASE_TOP)/routed.png spare-pictures
	cp $(BASE_LANE)/placed.png runs/pictures/tmo_lane_1g1_spare_placed.png
	cp $(BASE_LANE)/routed.png runs/pictures/tmo_lane_1g1_spare_routed.png
	cp $(BASE_TOP)/placed.png runs/pictures/delphos_tmo_1g1_spare_placed.png
	cp $(BASE_TOP)/routed.png runs/pictures/delphos_tmo_1g1_spare_routed.png

ir-maps-spare:
	for net in VDD VSS; do \
		$(IR_MAP) --voltage $(BUILD)/signoff/tmo_lane_1g1_spare/ir/$$net.voltage.csv --net $$net --share 0.6 \
			--def $(BASE_LANE)/6_2_final.def $(foreach lef,$(LANE_MACRO_LEFS),--lef $(lef)) --scale 4 \
			--out runs/pictures/tmo_lane_1g1_spare_ir_$$net.png && \
		$(IR_MAP) --voltage $(BUILD)/signoff/delphos_tmo_1g1_spare/ir/$$net.voltage.csv --net $$net --share 1.8 \
			--def $(BASE_TOP)/6_2_final.def $(foreach lef,$(BASE_TOP_MACRO_LEFS),--lef $(lef)) --sources signoff/delphos_tmo.bumps.toml \
			--scale 2 --out runs/pictures/delphos_tmo_1g1_spare_ir_$$net.png || exit 1; \
	done
