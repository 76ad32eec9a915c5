# RELEASE 2.0: THE 1.1 GHZ SPEED GRADE
# Release 1.1's function with the core clock at 908 ps, implemented again from release 1.1's sources in
# release 1.1's outlines and on its pins. The release's scripts, constraints and build folders stay as
# they are. The grade's levels are tmo_lane_1g1 and delphos_tmo_1g1, whose cells keep the names
# tmo_lane and delphos_tmo.

GRADE_LANE := $(BUILD)/tmo_lane_1g1
GRADE_TOP := $(BUILD)/delphos_tmo_1g1

# SOURCES
# Release 1.1's patched copy. The grade has no RTL change of its own.
GRADE_SRC := $(ECO_SRC)
GRADE_LANE_RTL = $(addprefix $(GRADE_SRC)/,$(call design_files,designs/tmo_lane.json))
GRADE_TOP_RTL = $(ECO_RTL)
GRADE_LANE_SDC := constraints/tmo_lane_1g1.func.sdc
GRADE_TOP_SDC := constraints/delphos_tmo_1g1.func.sdc

# OUTLINES AND PINS
# Each level keeps the outline and the pin shapes of its release, so that the grade drops into the SoC
# floorplan in its place: release 1.0's routed lane and release 1.1's routed top. The shapes are committed,
# and make grade-pins writes them again from those layouts.
GRADE_LANE_PINS := flow/speed_grade/tmo_lane.pins.tcl
GRADE_TOP_PINS := flow/speed_grade/delphos_tmo.pins.tcl
GRADE_LANE_DIE := 65.934 132.84
GRADE_TOP_DIE := 255.15 277.56

.PHONY: grade-pins
grade-pins: $(LANE)/6_2_final.odb $(ECO)/6_2_final.odb
	$(PYTHON) scripts/start_pins.py --def $(LANE)/6_2_final.def --out $(GRADE_LANE_PINS)
	$(PYTHON) scripts/start_pins.py --def $(ECO)/6_2_final.def --out $(GRADE_TOP_PINS)

# DESIGN FILES
# The sign-off command runs the bench at the first clock's period, so each level's design file names the
# patched copy, the grade's clock and constraints.
$(GRADE_LANE)/design.json: $(ECO_SRC)/design.json designs/tmo_lane.json scripts/eco_design.py
	mkdir -p $(GRADE_LANE)
	$(PYTHON) scripts/eco_design.py --design designs/tmo_lane.json --root $(GRADE_SRC) --period 0.908 \
		--sdc $(GRADE_LANE_SDC) --out $@
$(GRADE_TOP)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	mkdir -p $(GRADE_TOP)
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/design.json --root $(GRADE_SRC) --period 0.908 \
		--sdc $(GRADE_TOP_SDC) --claimed 4.405 --out $@
.PHONY: grade-design
grade-design: $(GRADE_LANE)/design.json $(GRADE_TOP)/design.json

# LANE: SETTINGS
# The release's settings, stage by stage, unless a line below changes one.
GRADE_LANE_PLAN := $(LANE_PLAN) --die $(GRADE_LANE_DIE)
GRADE_LANE_TAPS := $(LANE_TAPS)
GRADE_LANE_PLACE := $(LANE_PLACE)
GRADE_LANE_SCAN := $(LANE_SCAN) SCAN_PORT_BUFFERS=1
GRADE_LANE_CTS := $(LANE_CTS)
GRADE_LANE_REPAIR := $(LANE_REPAIR)
GRADE_LANE_GLOBAL_ROUTE := $(GRADE_LANE_REPAIR) $(LANE_ROUTING) CLOCK_LAYERS=M4-M6
GRADE_LANE_DETAILED_ROUTE := $(LANE_DETAILED_ROUTE)
GRADE_LANE_FINAL := CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(GRADE_LANE)/final

tmo_lane_1g1_INPUTS := $(GRADE_LANE)/synth.v $(GRADE_LANE)/plan.tcl $(GRADE_LANE_SDC) $(GRADE_LANE_PINS)
tmo_lane_1g1_ENV = FLOW_DIR=flow TOP=tmo_lane NETLIST=$(GRADE_LANE)/synth.v SDC=$(GRADE_LANE_SDC) PLAN=$(GRADE_LANE)/plan.tcl \
	MACRO_LEFS="$(LANE_MACRO_LEFS)" MACRO_LIBS="$(LANE_MACRO_LIBS)" START_PINS=$(GRADE_LANE_PINS) THREADS=$(THREADS)

# LANE: SYNTHESIS
$(GRADE_LANE)/synth.sha: $(ECO_SRC)/design.json FORCE
	@$(call stamp,$@,$(GRADE_LANE_RTL) $(GRADE_LANE_SDC) $(SYNTHESIS_SETUP),$(LANE_MACRO_LIBS))
$(GRADE_LANE)/synth.v: $(GRADE_LANE)/synth.sha
	$(call synthesize,tmo_lane,$(GRADE_LANE_RTL),$(GRADE_LANE_SDC),$(GRADE_LANE),$(LANE_MACRO_LIBS),$(LANE_MACRO_LEFS))

$(GRADE_LANE)/plan.sha: $(GRADE_LANE)/synth.v FORCE
	@$(call stamp,$@,flow/plan_lane.py $(GRADE_LANE)/synth.v $(GRADE_LANE)/synth.cells.txt,$(GRADE_LANE_PLAN))
$(GRADE_LANE)/plan.tcl: $(GRADE_LANE)/plan.sha
	$(PYTHON) flow/plan_lane.py --cells $(GRADE_LANE)/synth.cells.txt --netlist $(GRADE_LANE)/synth.v \
		--lef-dir $(PLATFORM_DIR)/lef $(GRADE_LANE_PLAN) --out $@ > $(GRADE_LANE)/plan.log

# LANE: STAGES
tmo_lane_1g1_PINS_SCRIPT := flow/start_pins.tcl
tmo_lane_1g1_TAPS := $(GRADE_LANE_TAPS)
tmo_lane_1g1_PLACE := $(GRADE_LANE_PLACE)
tmo_lane_1g1_SCAN := $(GRADE_LANE_SCAN)
tmo_lane_1g1_CTS := $(GRADE_LANE_CTS)
tmo_lane_1g1_REPAIR := $(GRADE_LANE_REPAIR)
tmo_lane_1g1_GLOBAL_ROUTE := $(GRADE_LANE_GLOBAL_ROUTE)
tmo_lane_1g1_DETAILED_ROUTE := $(GRADE_LANE_DETAILED_ROUTE)
tmo_lane_1g1_ROUTING := $(LANE_ROUTING)
tmo_lane_1g1_FILL := $(LANE_FILL)
tmo_lane_1g1_FINAL := $(GRADE_LANE_FINAL)
$(call lane_stages,tmo_lane_1g1)

# LANE: REPORTS AND PICTURES
$(GRADE_LANE)/reports.sha: $(GRADE_LANE)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/report.tcl $(GRADE_LANE)/3_3_repair.odb,$(LANE_ROUTING))
$(GRADE_LANE)/reports/summary.txt: $(GRADE_LANE)/reports.sha
	mkdir -p $(GRADE_LANE)/reports
	$(tmo_lane_1g1_ENV) $(LANE_ROUTING) STAGE_IN=$(GRADE_LANE)/3_3_repair.odb REPORT_DIR=$(GRADE_LANE)/reports \
		$(call layout,flow/report.tcl,$(GRADE_LANE)/reports.log)
$(GRADE_LANE)/placed.png: $(GRADE_LANE)/3_3_repair.odb
	MACRO_LEFS="$(LANE_MACRO_LEFS)" PICTURE_DEF=$(GRADE_LANE)/3_3_repair.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.08 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(GRADE_LANE)/picture.log 2>&1
$(GRADE_LANE)/routed.png: $(GRADE_LANE)/6_2_final.odb
	MACRO_LEFS="$(LANE_MACRO_LEFS)" PICTURE_DEF=$(GRADE_LANE)/6_2_final.def PICTURE_SUPPLY=1 PICTURE_PNG=$@ PICTURE_RESOLUTION=0.08 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(GRADE_LANE)/routed_picture.log 2>&1

# LANE: VIEWS FOR THE TOP
# The grade's views carry a library name of their own, so that no level can link release 1.0's lane
# in their place unseen.
$(GRADE_LANE)/views.sha: $(GRADE_LANE)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(GRADE_LANE_SDC) $(GRADE_LANE)/6_2_final.odb $(GRADE_LANE)/6_2_final.spef,)
$(GRADE_LANE)/tmo_lane_1g1_ss.lib: $(GRADE_LANE)/views.sha
	grep -v set_driving_cell $(GRADE_LANE_SDC) > $(GRADE_LANE)/views.sdc
	for corner in SS TT FF; do \
		$(tmo_lane_1g1_ENV) SDC=$(GRADE_LANE)/views.sdc STAGE_IN=$(GRADE_LANE)/6_2_final.odb SPEF=$(GRADE_LANE)/6_2_final.spef \
			CLOCK_TREE=1 VIEW_OUT=$(GRADE_LANE)/tmo_lane_1g1 VIEW_LIBRARY=tmo_lane_1g1 CORNER=$$corner \
			$(call layout,flow/abstract.tcl,$(GRADE_LANE)/views_$$corner.log) || exit 1; \
	done
$(GRADE_LANE)/tmo_lane_1g1.lef: $(GRADE_LANE)/tmo_lane_1g1_ss.lib

# LANE: LAYOUT
$(GRADE_LANE)/gds.sha: $(GRADE_LANE)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/gds.py $(GRADE_LANE)/6_2_final.def $(LANE_MACRO_LEFS),)
$(GRADE_LANE)/tmo_lane_1g1.gds: $(GRADE_LANE)/gds.sha
	$(call stream,$(GRADE_LANE)/6_2_final.def,$(LANE_MACRO_LEFS),,--pin-layers,$@) > $(GRADE_LANE)/gds.log

.PHONY: synth-lane-1g1 place-lane-1g1 route-lane-1g1 views-lane-1g1 gds-lane-1g1 early-lane-1g1
synth-lane-1g1: $(GRADE_LANE)/synth.v
place-lane-1g1: $(GRADE_LANE)/3_3_repair.odb $(GRADE_LANE)/reports/summary.txt $(GRADE_LANE)/placed.png
route-lane-1g1: $(GRADE_LANE)/6_2_final.odb
views-lane-1g1: $(GRADE_LANE)/tmo_lane_1g1_ss.lib
gds-lane-1g1: $(GRADE_LANE)/tmo_lane_1g1.gds $(GRADE_LANE)/routed.png
early-lane-1g1: $(GRADE_LANE)/3_3_repair.odb $(GRADE_LANE)/design.json
	signoff run signoff/tmo_lane_1g1.toml --early $(GRADE_LANE)/3_3_repair.def --out $(BUILD)/signoff/tmo_lane_1g1.early

# TOP: SETTINGS
GRADE_TOP_SRAMS := $(TOP_SRAMS)
GRADE_TOP_MACRO_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(GRADE_LANE)/tmo_lane_1g1_ss.lib
GRADE_TOP_MACRO_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(GRADE_LANE)/tmo_lane_1g1.lef
GRADE_TOP_PLAN := $(TOP_PLAN) --die $(GRADE_TOP_DIE)
GRADE_TOP_TAPS := $(TOP_TAPS)
GRADE_TOP_PLACE := $(TOP_PLACE)
GRADE_TOP_SCAN := $(TOP_SCAN) SCAN_PORT_BUFFERS=1
GRADE_TOP_CTS := $(TOP_CTS)
# The input ports' hold paths came out at +0.4 ps at FF in sign-off against +2.8 ps in the flow's report, so
# the top repairs hold to a wider margin than the release's 10 ps.
GRADE_TOP_REPAIR := CORNERS="SS FF" CLOCK_TREE=1 SETUP_MARGIN=15 HOLD_MARGIN=20
GRADE_TOP_GLOBAL_ROUTE := $(GRADE_TOP_REPAIR) $(TOP_ROUTING) CLOCK_LAYERS=M4-M7
GRADE_TOP_DETAILED_ROUTE := $(TOP_DETAILED_ROUTE)
GRADE_TOP_FINAL := CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(GRADE_TOP)/final

delphos_tmo_1g1_INPUTS := $(GRADE_TOP)/synth.v $(GRADE_TOP)/plan.tcl $(GRADE_TOP_SDC) $(GRADE_LANE)/tmo_lane_1g1_ss.lib $(GRADE_TOP_PINS)
delphos_tmo_1g1_ENV = FLOW_DIR=flow TOP=delphos_tmo NETLIST=$(GRADE_TOP)/synth.v SDC=$(GRADE_TOP_SDC) PLAN=$(GRADE_TOP)/plan.tcl \
	MACRO_LEFS="$(GRADE_TOP_MACRO_LEFS)" MACRO_LIBS="$(GRADE_TOP_MACRO_LIBS)" START_PINS=$(GRADE_TOP_PINS) THREADS=$(THREADS)

# TOP: SYNTHESIS
$(GRADE_TOP)/synth.sha: $(ECO_SRC)/design.json $(GRADE_LANE)/tmo_lane_1g1_ss.lib FORCE
	@$(call stamp,$@,$(GRADE_TOP_RTL) $(GRADE_TOP_SDC) $(SYNTHESIS_SETUP) $(GRADE_LANE)/tmo_lane_1g1_ss.lib $(GRADE_LANE)/tmo_lane_1g1.lef,)
$(GRADE_TOP)/synth.v: $(GRADE_TOP)/synth.sha
	$(call synthesize,delphos_tmo,$(GRADE_TOP_RTL),$(GRADE_TOP_SDC),$(GRADE_TOP),$(GRADE_TOP_MACRO_LIBS),$(GRADE_TOP_MACRO_LEFS))

$(GRADE_TOP)/plan.sha: $(GRADE_TOP)/synth.v FORCE
	@$(call stamp,$@,flow/plan_top.py $(GRADE_TOP)/synth.v $(GRADE_TOP)/synth.cells.txt $(GRADE_LANE)/tmo_lane_1g1.lef,$(GRADE_TOP_PLAN))
$(GRADE_TOP)/plan.tcl: $(GRADE_TOP)/plan.sha
	$(PYTHON) flow/plan_top.py --cells $(GRADE_TOP)/synth.cells.txt --lane-lef $(GRADE_LANE)/tmo_lane_1g1.lef \
		--lef-dir $(PLATFORM_DIR)/lef $(GRADE_TOP_PLAN) --out $@ > $(GRADE_TOP)/plan.log

# TOP: STAGES
delphos_tmo_1g1_PINS_SCRIPT := flow/start_pins.tcl
delphos_tmo_1g1_TAPS := $(GRADE_TOP_TAPS)
delphos_tmo_1g1_PLACE := $(GRADE_TOP_PLACE)
delphos_tmo_1g1_SCAN := $(GRADE_TOP_SCAN)
delphos_tmo_1g1_CTS := $(GRADE_TOP_CTS)
delphos_tmo_1g1_REPAIR := $(GRADE_TOP_REPAIR)
delphos_tmo_1g1_GLOBAL_ROUTE := $(GRADE_TOP_GLOBAL_ROUTE)
delphos_tmo_1g1_DETAILED_ROUTE := $(GRADE_TOP_DETAILED_ROUTE)
delphos_tmo_1g1_ROUTING := $(TOP_ROUTING)
delphos_tmo_1g1_FILL := $(TOP_FILL)
delphos_tmo_1g1_FINAL := $(GRADE_TOP_FINAL)
$(call top_stages,delphos_tmo_1g1)

# TOP: REPORTS AND PICTURES
$(GRADE_TOP)/reports.sha: $(GRADE_TOP)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/report.tcl $(GRADE_TOP)/3_3_repair.odb,$(TOP_ROUTING))
$(GRADE_TOP)/reports/summary.txt: $(GRADE_TOP)/reports.sha
	mkdir -p $(GRADE_TOP)/reports
	$(delphos_tmo_1g1_ENV) $(TOP_ROUTING) STAGE_IN=$(GRADE_TOP)/3_3_repair.odb REPORT_DIR=$(GRADE_TOP)/reports \
		$(call layout,flow/report.tcl,$(GRADE_TOP)/reports.log)
$(GRADE_TOP)/placed.png: $(GRADE_TOP)/3_3_repair.odb
	MACRO_LEFS="$(GRADE_TOP_MACRO_LEFS)" PICTURE_DEF=$(GRADE_TOP)/3_3_repair.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(GRADE_TOP)/picture.log 2>&1
$(GRADE_TOP)/routed.png: $(GRADE_TOP)/6_2_final.odb
	MACRO_LEFS="$(GRADE_TOP_MACRO_LEFS)" PICTURE_DEF=$(GRADE_TOP)/6_2_final.def PICTURE_SUPPLY=1 PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(GRADE_TOP)/routed_picture.log 2>&1

# TOP: LAYOUT AND VIEWS
$(GRADE_TOP)/gds.sha: $(GRADE_TOP)/6_2_final.odb $(GRADE_LANE)/tmo_lane_1g1.gds FORCE
	@$(call stamp,$@,flow/gds.py $(GRADE_TOP)/6_2_final.def $(GRADE_TOP_MACRO_LEFS) $(GRADE_LANE)/tmo_lane_1g1.gds,)
$(GRADE_TOP)/delphos_tmo_1g1.gds: $(GRADE_TOP)/gds.sha
	$(call stream,$(GRADE_TOP)/6_2_final.def,$(GRADE_TOP_MACRO_LEFS),$(GRADE_LANE)/tmo_lane_1g1.gds,,$@) > $(GRADE_TOP)/gds.log

$(GRADE_TOP)/views.sha: $(GRADE_TOP)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(GRADE_TOP_SDC) $(GRADE_TOP)/6_2_final.odb $(GRADE_TOP)/6_2_final.spef,)
$(GRADE_TOP)/delphos_tmo_1g1_ss.lib: $(GRADE_TOP)/views.sha
	grep -v set_driving_cell $(GRADE_TOP_SDC) > $(GRADE_TOP)/views.sdc
	for corner in SS TT FF; do \
		$(delphos_tmo_1g1_ENV) SDC=$(GRADE_TOP)/views.sdc STAGE_IN=$(GRADE_TOP)/6_2_final.odb SPEF=$(GRADE_TOP)/6_2_final.spef \
			CLOCK_TREE=1 VIEW_OUT=$(GRADE_TOP)/delphos_tmo_1g1 VIEW_LIBRARY=delphos_tmo_1g1 CORNER=$$corner \
			$(call layout,flow/abstract.tcl,$(GRADE_TOP)/views_$$corner.log) || exit 1; \
	done

.PHONY: synth-top-1g1 place-top-1g1 route-top-1g1 views-top-1g1 gds-top-1g1 early-top-1g1
synth-top-1g1: $(GRADE_TOP)/synth.v
place-top-1g1: $(GRADE_TOP)/3_3_repair.odb $(GRADE_TOP)/reports/summary.txt $(GRADE_TOP)/placed.png
route-top-1g1: $(GRADE_TOP)/6_2_final.odb
views-top-1g1: $(GRADE_TOP)/delphos_tmo_1g1_ss.lib
gds-top-1g1: $(GRADE_TOP)/delphos_tmo_1g1.gds $(GRADE_TOP)/routed.png
EARLY_TOP_1G1 ?= $(GRADE_TOP)/synth.v
early-top-1g1: $(EARLY_TOP_1G1) $(GRADE_TOP)/design.json
	signoff run signoff/delphos_tmo_1g1.toml --early $(EARLY_TOP_1G1) --out $(BUILD)/signoff/delphos_tmo_1g1.early

# PROJECT CHECKS OF THE GRADE
# The release's checks on the grade's two levels, its RTL, constraints and views, in a folder of their own.
.PHONY: checks-1g1
checks-1g1: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory checks CHECK_TOP=delphos_tmo_1g1 CHECK_LANE=tmo_lane_1g1 CHECK_TOP_RTL="$(GRADE_TOP_RTL)" \
		CHECK_TOP_SDC=$(GRADE_TOP_SDC) CHECK_TOP_MACRO_LEFS="$(GRADE_TOP_MACRO_LEFS)" CHECKS=$(BUILD)/checks_1g1

# HAND-OFF
# The grade's views, under the level's name, beside those of the releases.
.PHONY: handoff-1g1
handoff-1g1: gds-lane-1g1 views-lane-1g1 gds-top-1g1 views-top-1g1
	for level in tmo_lane_1g1 delphos_tmo_1g1; do \
		mkdir -p $(HANDOFF)/$$level && \
		cp $(BUILD)/$$level/6_2_final.odb $(HANDOFF)/$$level/$$level.odb && \
		cp $(BUILD)/$$level/6_2_final.def $(HANDOFF)/$$level/$$level.def && \
		cp $(BUILD)/$$level/$$level.gds $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_ss.lib \
			$(BUILD)/$$level/$${level}_tt.lib $(BUILD)/$$level/$${level}_ff.lib $(HANDOFF)/$$level/ && \
		cp $(BUILD)/$$level/6_2_final.v $(HANDOFF)/$$level/$$level.v && \
		cp $(BUILD)/$$level/6_2_final.spef $(HANDOFF)/$$level/$$level.spef && \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done

# LANE: CHECKS BEFORE ROUTING
# The grade's lane through placement is held to the release's floorplan and scan targets, and its placed
# netlist is proved equal to release 1.1's lane RTL with scan held off.
.PHONY: check-floorplan-1g1 equivalence-lane-1g1
check-floorplan-1g1: $(GRADE_LANE)/3_3_repair.odb
	$(check_floorplan) --def $(GRADE_LANE)/3_3_repair.def --macro-halo $(LANE_MACRO_HALO) --stack-gap $(LANE_BANK_GAP) \
		--signal-layers $(LANE_SIGNAL_LAYERS) --scan-chains "$(LANE_SCAN_CHAINS)"

$(GRADE_LANE)/equivalence.sha: $(GRADE_LANE)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/export_netlist.tcl $(EQUIVALENCE_SETUP) $(GRADE_LANE_RTL) $(GRADE_LANE)/3_3_repair.odb,)
$(GRADE_LANE)/equivalence.pass: $(GRADE_LANE)/equivalence.sha
	$(tmo_lane_1g1_ENV) STAGE_IN=$(GRADE_LANE)/3_3_repair.odb DROP_PORTS="scan_out*" NETLIST_OUT=$(GRADE_LANE)/placed_logic.v \
		$(call layout,flow/export_netlist.tcl,$(GRADE_LANE)/export_netlist.log)
	$(call equivalence,tmo_lane,$(GRADE_LANE_RTL),$(GRADE_LANE)/placed_logic.v,$(GRADE_LANE)/stages,$(LANE_MACRO_LIBS),$(GRADE_LANE)/equivalence)
	touch $@
equivalence-lane-1g1: $(GRADE_LANE)/equivalence.pass

# PICTURES
# Placed and routed layouts of both grade levels, and the drop of each rail from their last whole sign-off
# runs on the scale of the level's share.
.PHONY: pictures-1g1 ir-maps-1g1
pictures-1g1: $(GRADE_LANE)/placed.png $(GRADE_LANE)/routed.png $(GRADE_TOP)/placed.png $(GRADE_TOP)/routed.png
	cp $(GRADE_LANE)/placed.png runs/pictures/tmo_lane_1g1_placed.png
	cp $(GRADE_LANE)/routed.png runs/pictures/tmo_lane_1g1_routed.png
	cp $(GRADE_TOP)/placed.png runs/pictures/delphos_tmo_1g1_placed.png
	cp $(GRADE_TOP)/routed.png runs/pictures/delphos_tmo_1g1_routed.png

ir-maps-1g1:
	for net in VDD VSS; do \
		$(IR_MAP) --voltage $(BUILD)/signoff/tmo_lane_1g1/ir/$$net.voltage.csv --net $$net --share 0.6 \
			--def $(GRADE_LANE)/6_2_final.def $(foreach lef,$(LANE_MACRO_LEFS),--lef $(lef)) --scale 4 \
			--out runs/pictures/tmo_lane_1g1_ir_$$net.png && \
		$(IR_MAP) --voltage $(BUILD)/signoff/delphos_tmo_1g1/ir/$$net.voltage.csv --net $$net --share 1.8 \
			--def $(GRADE_TOP)/6_2_final.def $(foreach lef,$(GRADE_TOP_MACRO_LEFS),--lef $(lef)) --sources signoff/delphos_tmo.bumps.toml \
			--scale 2 --out runs/pictures/delphos_tmo_1g1_ir_$$net.png || exit 1; \
	done
