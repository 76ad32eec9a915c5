# RELEASE 1.1: THE LINE EVENT AS A FUNCTIONAL ECO ON RELEASE 1.0'S ROUTED TOP
# Not included in the build, since no later layout needs it. It runs at release 2.2's commit, which the README
# names, where its sources part was still in this file.

# SIGN-OFF DESIGN FILE
# The sign-off command runs the bench from the project's root, so the ECO's design file names the
# patched copy and hands the bench the folder of the patched cases.
$(ECO)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO)/synth.sha: $(ECO_SRC)/design.json $(LANE)/tmo_lane_ss.lib FORCE
	@$(call stamp,$@,$(ECO_RTL) $(TOP_SDC) $(SYNTHESIS_SETUP) $(LANE)/tmo_lane_ss.lib $(LANE)/tmo_lane.lef,)
$(ECO)/synth.v: $(ECO)/synth.sha
	$(call synthesize,delphos_tmo,$(ECO_RTL),$(TOP_SDC),$(ECO),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

# START AND TARGET NETLIST
# The ECO starts from the routed top before fill, where new cells still find free sites. The target
# netlist is the new synthesis with the start's scan cells and chains.
ECO_START := $(TOP)/5_3_antenna
$(ECO)/scan.sha: $(ECO_START).odb FORCE
	@$(call stamp,$@,flow/eco/export_scan.tcl $(FLOW_COMMON) $(ECO_START).odb,)
$(ECO)/scan.tsv: $(ECO)/scan.sha
	$(delphos_tmo_ENV) STAGE_IN=$(ECO_START).odb SCAN_OUT=$@ $(call layout,flow/eco/export_scan.tcl,$(ECO)/scan.log)
$(ECO)/target.sha: $(ECO)/synth.v $(ECO)/scan.tsv FORCE
	@$(call stamp,$@,flow/eco/eco_netlist.py $(ECO)/synth.v $(ECO)/scan.tsv,)
$(ECO)/target.v: $(ECO)/target.sha
	$(PYTHON) flow/eco/eco_netlist.py --netlist $(ECO)/synth.v --scan $(ECO)/scan.tsv --out $@ > $(ECO)/target.log

# ECO STAGES
# The change itself, then the release's repairs on the nets that it made, the incremental route, fill
# and the final reports. The repair holds every start cell and net, and both corners are repaired.
ECO_CHANGE := CORNERS="SS FF" CLOCK_TREE=1
# The setup margin is wider than the release's, since only new cells are sized and the read path from
# haddr, the tightest that the change touches, has the least room left.
ECO_REPAIR := CORNERS="SS FF" CLOCK_TREE=1 SETUP_MARGIN=40 HOLD_MARGIN=10 $(TOP_ROUTING) CLOCK_LAYERS=M4-M7 \
	ECO_CELLS=$(ECO)/5_4_eco.cells.txt

# The last misses are repaired on extracted parasitics after the route, again with every start cell held.
ECO_ROUTED_REPAIR := CORNERS="SS FF" CLOCK_TREE=1 SETUP_MARGIN=30 HOLD_MARGIN=5 $(TOP_ROUTING) CLOCK_LAYERS=M4-M7 \
	ECO_START_CELLS=$(ECO)/scan.tsv

delphos_tmo_line_event_INPUTS := $(TOP_SDC) $(LANE)/tmo_lane_ss.lib $(ECO_HOOKS)
delphos_tmo_line_event_ENV = $(delphos_tmo_ENV)

$(ECO)/5_4_eco.sha: $(ECO_START).odb $(ECO)/target.v FORCE
	@$(call stamp,$@,flow/eco/eco.tcl $(ECO_HOOKS) $(FLOW_COMMON) $(TOP_SDC) $(ECO_START).odb $(ECO)/target.v,$(ECO_CHANGE))
$(ECO)/5_4_eco.odb: $(ECO)/5_4_eco.sha
	$(delphos_tmo_ENV) $(ECO_CHANGE) ECO_NETLIST=$(ECO)/target.v STAGE_IN=$(ECO_START).odb STAGE_OUT=$(ECO)/5_4_eco \
		$(call layout,flow/eco/eco.tcl,$(ECO)/5_4_eco.log)
$(eval $(call stage,delphos_tmo_line_event,5_5_repair,flow/eco/eco_repair.tcl,5_4_eco,$(ECO_REPAIR)))
$(eval $(call stage,delphos_tmo_line_event,5_6_detailed_route,flow/detailed_route.tcl,5_5_repair,$(TOP_DETAILED_ROUTE)))
$(eval $(call stage,delphos_tmo_line_event,5_7_routed_repair,flow/eco/eco_routed_repair.tcl,5_6_detailed_route,$(ECO_ROUTED_REPAIR)))
$(eval $(call stage,delphos_tmo_line_event,5_8_antenna,flow/antenna.tcl,5_7_routed_repair,$(TOP_ROUTING)))
$(eval $(call stage,delphos_tmo_line_event,6_1_fill,flow/fill.tcl,5_8_antenna,$(TOP_FILL)))
$(eval $(call stage,delphos_tmo_line_event,6_2_final,flow/final.tcl,6_1_fill,CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(ECO)/final))

# LAYOUT AND VIEWS
$(ECO)/gds.sha: $(ECO)/6_2_final.odb $(LANE)/tmo_lane.gds FORCE
	@$(call stamp,$@,flow/gds.py $(ECO)/6_2_final.def $(TOP_MACRO_LEFS) $(LANE)/tmo_lane.gds,)
$(ECO)/delphos_tmo.gds: $(ECO)/gds.sha
	$(call stream,$(ECO)/6_2_final.def,$(TOP_MACRO_LEFS),$(LANE)/tmo_lane.gds,,$@) > $(ECO)/gds.log

$(ECO)/views.sha: $(ECO)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(TOP_SDC) $(ECO)/6_2_final.odb $(ECO)/6_2_final.spef,)
$(ECO)/delphos_tmo_ss.lib: $(ECO)/views.sha
	grep -v set_driving_cell $(TOP_SDC) > $(ECO)/views.sdc
	for corner in SS TT FF; do \
		$(delphos_tmo_ENV) SDC=$(ECO)/views.sdc STAGE_IN=$(ECO)/6_2_final.odb SPEF=$(ECO)/6_2_final.spef CLOCK_TREE=1 \
			VIEW_OUT=$(ECO)/delphos_tmo CORNER=$$corner $(call layout,flow/abstract.tcl,$(ECO)/views_$$corner.log) || exit 1; \
	done

.PHONY: synth-eco route-eco gds-eco views-eco
synth-eco: $(ECO)/synth.v
route-eco: $(ECO)/6_2_final.odb
gds-eco: $(ECO)/delphos_tmo.gds
views-eco: $(ECO)/delphos_tmo_ss.lib

# PROJECT CHECKS OF THE ECO
# The same checks as release 1.0's, on the ECO's top database and its RTL, in a folder of their own.
.PHONY: checks-eco
checks-eco: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory checks CHECK_TOP=delphos_tmo_line_event CHECK_TOP_RTL="$(ECO_RTL)" CHECKS=$(BUILD)/checks_eco

# FROZEN TABLE
# The cells that the change removed, from the record of its first stage, for the sign-off configuration.
.PHONY: eco-frozen
eco-frozen: $(ECO)/5_4_eco.odb
	$(PYTHON) scripts/eco_frozen.py --cells $(ECO)/5_4_eco.cells.txt --start $(ECO_START).def \
		--out signoff/delphos_tmo_line_event.frozen.toml

# PICTURE OF THE ECO'S CELLS
# The cells of the change and of its repair on the routed layout, over the start's cells.
.PHONY: eco-pictures
eco-pictures: runs/pictures/delphos_tmo_line_event_cells.png
runs/pictures/delphos_tmo_line_event_cells.png: $(ECO)/6_2_final.odb scripts/eco_cells_map.py
	$(PYTHON) scripts/eco_cells_map.py --start $(ECO_START).def --final $(ECO)/6_2_final.def --cells $(ECO)/5_4_eco.cells.txt \
		$(foreach lef,$(TOP_MACRO_LEFS),--lef $(lef)) --out $@
