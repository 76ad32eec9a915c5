# METAL-ONLY ECO
# Listed nets move to other pins of cells that are already placed, on a copy of a routed and filled top.
# Only those nets lose their wires and are routed again, and the cells, the fill and every other wire stay,
# so the change costs the upper masks alone. The first use is the trial of release 2.1's base, which moves
# every revision bit to the other cell of its tie pair.

METAL_ECO_BASE ?= $(BUILD)/delphos_tmo_1g1_spare
METAL_ECO_LANE ?= $(BUILD)/tmo_lane_1g1_spare
METAL_ECO_LANE_LEVEL ?= tmo_lane_1g1_spare
METAL_ECO ?= $(BUILD)/delphos_tmo_1g1_spare_trial
METAL_ECO_LEVEL ?= delphos_tmo_1g1_spare_trial
METAL_ECO_SDC ?= $(GRADE_TOP_SDC)
METAL_ECO_CONFIG ?= signoff/delphos_tmo_1g1_spare_trial.toml
METAL_ECO_START = $(METAL_ECO_BASE)/6_2_final
METAL_ECO_START_GDS ?= $(METAL_ECO_BASE)/delphos_tmo_1g1_spare.gds

# EDIT LIST
# One line a net: the net, the pin that it leaves and the pin that it takes, as INSTANCE/PIN. By default
# every revision bit moves to the other cell of its pair.
METAL_ECO_EDITS ?= $(METAL_ECO)/revision.tsv
METAL_ECO_PAIRS := u_control.u_register_file.gen_revision[*].u_revision

$(METAL_ECO)/revision.sha: $(METAL_ECO_START).odb FORCE
	@$(call stamp,$@,flow/metal_eco_edits.py $(METAL_ECO_START).def,$(METAL_ECO_PAIRS))
$(METAL_ECO)/revision.tsv: $(METAL_ECO)/revision.sha
	$(PYTHON) flow/metal_eco_edits.py --def $(METAL_ECO_START).def --pairs '$(METAL_ECO_PAIRS)' --out $@

# SETTINGS
METAL_ECO_MACRO_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL).lef
METAL_ECO_MACRO_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL)_ss.lib
METAL_ECO_INPUTS = $(METAL_ECO_SDC) $(METAL_ECO_MACRO_LEFS) $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL)_ss.lib
METAL_ECO_ENV = FLOW_DIR=flow TOP=delphos_tmo SDC=$(METAL_ECO_SDC) MACRO_LEFS="$(METAL_ECO_MACRO_LEFS)" \
	MACRO_LIBS="$(METAL_ECO_MACRO_LIBS)" THREADS=$(THREADS)
METAL_ECO_ROUTE := CORNERS="SS FF" CLOCK_TREE=1 $(TOP_ROUTING) CLOCK_LAYERS=M4-M7
METAL_ECO_FINAL = CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(METAL_ECO)/final

# STAGES
# The change and its route, then the final database, netlist, parasitics and reports as at every level.
$(METAL_ECO)/6_1_metal_eco.sha: $(METAL_ECO_START).odb $(METAL_ECO_EDITS) FORCE
	@$(call stamp,$@,flow/metal_eco.tcl $(FLOW_COMMON) $(METAL_ECO_INPUTS) $(METAL_ECO_START).odb $(METAL_ECO_EDITS),$(METAL_ECO_ROUTE))
$(METAL_ECO)/6_1_metal_eco.odb: $(METAL_ECO)/6_1_metal_eco.sha
	$(METAL_ECO_ENV) $(METAL_ECO_ROUTE) METAL_ECO_EDITS=$(METAL_ECO_EDITS) STAGE_IN=$(METAL_ECO_START).odb \
		STAGE_OUT=$(METAL_ECO)/6_1_metal_eco $(call layout,flow/metal_eco.tcl,$(METAL_ECO)/6_1_metal_eco.log)

$(METAL_ECO)/6_2_final.sha: $(METAL_ECO)/6_1_metal_eco.odb FORCE
	@$(call stamp,$@,flow/final.tcl $(FLOW_COMMON) $(METAL_ECO_INPUTS) $(METAL_ECO)/6_1_metal_eco.odb,$(METAL_ECO_FINAL))
$(METAL_ECO)/6_2_final.odb: $(METAL_ECO)/6_2_final.sha
	$(METAL_ECO_ENV) $(METAL_ECO_FINAL) STAGE_IN=$(METAL_ECO)/6_1_metal_eco.odb STAGE_OUT=$(METAL_ECO)/6_2_final \
		$(call layout,flow/final.tcl,$(METAL_ECO)/6_2_final.log)

# LAYOUT
# The lane's own layout is merged in, as in the base's.
$(METAL_ECO)/gds.sha: $(METAL_ECO)/6_2_final.odb $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL).gds FORCE
	@$(call stamp,$@,flow/gds.py $(METAL_ECO)/6_2_final.def $(METAL_ECO_MACRO_LEFS) $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL).gds,)
$(METAL_ECO)/$(METAL_ECO_LEVEL).gds: $(METAL_ECO)/gds.sha
	$(call stream,$(METAL_ECO)/6_2_final.def,$(METAL_ECO_MACRO_LEFS),$(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL).gds,,$@) \
		> $(METAL_ECO)/gds.log

# WIRES AND MASKS AGAINST THE BASE
# Every net's wires in the final DEF against the base's, by layer, which shows the nets that the route
# touched beyond the listed ones. The GDS against the base's, layer by layer through the hierarchy, gives
# the masks that the change needs.
$(METAL_ECO)/wires.txt: $(METAL_ECO)/6_2_final.odb $(METAL_ECO_EDITS) flow/metal_eco_wires.py
	$(PYTHON) flow/metal_eco_wires.py --start $(METAL_ECO_START).def --final $(METAL_ECO)/6_2_final.def \
		--edits $(METAL_ECO_EDITS) --out $@
$(METAL_ECO)/masks.txt: $(METAL_ECO)/$(METAL_ECO_LEVEL).gds flow/metal_eco_masks.py
	$(PYTHON) flow/metal_eco_masks.py --start $(METAL_ECO_START_GDS) --final $(METAL_ECO)/$(METAL_ECO_LEVEL).gds \
		--layers $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS) --out $@

.PHONY: metal-eco metal-eco-signoff
metal-eco: $(METAL_ECO)/$(METAL_ECO_LEVEL).gds $(METAL_ECO)/wires.txt $(METAL_ECO)/masks.txt

# The trial's sign-off runs the checks that a metal-only change can move, in a folder of its own.
metal-eco-signoff: metal-eco
	flock $(SIGNOFF_LOCK) signoff run $(METAL_ECO_CONFIG) --only frozen,routing,drc,lvs,slack -j $(SIGNOFF_THREADS) \
		--out $(BUILD)/signoff/$(METAL_ECO_LEVEL)
