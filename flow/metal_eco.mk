# Not included in the build, since no later layout needs it. It runs at release 2.2's commit, which the README
# names.

# METAL-ONLY ECO
# A change by wires alone on a copy of release 2.1's routed and filled top: listed pins move between nets
# of cells that are already placed, and new nets join the pins of spare cells. Only the changed nets lose
# their wires and are routed again, and the cells, the fill and every other wire stay, so the change costs
# the upper masks alone. The trial moves every revision bit; the practice run takes one spare gate and one
# spare flop into use; release 2.2 is the curve hold.

METAL_ECO_BASE ?= $(BUILD)/delphos_tmo_1g1_spare
METAL_ECO_LANE ?= $(BUILD)/tmo_lane_1g1_spare
METAL_ECO_LANE_LEVEL ?= tmo_lane_1g1_spare
METAL_ECO_SDC ?= $(GRADE_TOP_SDC)
METAL_ECO_START = $(METAL_ECO_BASE)/6_2_final
METAL_ECO_START_GDS ?= $(METAL_ECO_BASE)/delphos_tmo_1g1_spare.gds

# SETTINGS
METAL_ECO_MACRO_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL).lef
METAL_ECO_MACRO_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL)_ss.lib
METAL_ECO_INPUTS = $(METAL_ECO_SDC) $(METAL_ECO_MACRO_LEFS) $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL)_ss.lib
METAL_ECO_ENV = FLOW_DIR=flow TOP=delphos_tmo SDC=$(METAL_ECO_SDC) MACRO_LEFS="$(METAL_ECO_MACRO_LEFS)" \
	MACRO_LIBS="$(METAL_ECO_MACRO_LIBS)" THREADS=$(THREADS)
METAL_ECO_ROUTE := CORNERS="SS FF" CLOCK_TREE=1 $(TOP_ROUTING) CLOCK_LAYERS=M4-M7
METAL_ECO_FINAL_SETTINGS = CORNERS="SS FF" CLOCK_TREE=1

# EDIT LISTS
# The trial's list moves every revision bit to the other cell of its pair. A gate-level change is mapped
# onto the nearest free spares of the base by flow/metal_eco_map.py, which writes the edit list and the
# list of used spares with their distances.
METAL_ECO_PAIRS := u_control.u_register_file.gen_revision[*].u_revision
METAL_ECO_CHAINS := clk:0-9 hclk:10

# $(call metal_eco_revision,FOLDER)
define metal_eco_revision
$1/revision.sha: $(METAL_ECO_START).odb FORCE
	@$$(call stamp,$$@,flow/metal_eco_edits.py $(METAL_ECO_START).def,$(METAL_ECO_PAIRS))
$1/revision.tsv: $1/revision.sha
	$$(PYTHON) flow/metal_eco_edits.py --def $(METAL_ECO_START).def --pairs '$(METAL_ECO_PAIRS)' --out $$@
endef

# $(call metal_eco_gates,FOLDER,GATE LIST,NET PREFIX)
define metal_eco_gates
$1/edits.sha: $(METAL_ECO_START).odb $2 FORCE
	@$$(call stamp,$$@,flow/metal_eco_map.py flow/metal_eco_edits.py $(METAL_ECO_START).def $2,$(METAL_ECO_CHAINS) $3)
$1/edits.tsv: $1/edits.sha
	$$(PYTHON) flow/metal_eco_map.py --def $(METAL_ECO_START).def --gates $2 --chains "$(METAL_ECO_CHAINS)" \
		--prefix $3 --edits $$@ --used $1/spares.tsv > $1/edits.log
	cat $1/edits.log
$1/spares.tsv: $1/edits.tsv
endef

# $(call metal_eco_stages,FOLDER,LEVEL,EDIT LIST)
# The change and its route, then the final database, netlist, parasitics and reports as at every level,
# the layout with the lane's own merged in as in the base's, and the comparisons against the base: every
# net's wires by layer (a net that changed without being listed stops the flow) and the GDS layer by layer
# through the hierarchy, which gives the masks that the change needs.
define metal_eco_stages
$1/6_1_metal_eco.sha: $(METAL_ECO_START).odb $3 FORCE
	@$$(call stamp,$$@,flow/metal_eco.tcl $$(FLOW_COMMON) $$(METAL_ECO_INPUTS) $(METAL_ECO_START).odb $3,$$(METAL_ECO_ROUTE))
$1/6_1_metal_eco.odb: $1/6_1_metal_eco.sha
	$$(METAL_ECO_ENV) $$(METAL_ECO_ROUTE) METAL_ECO_EDITS=$3 STAGE_IN=$(METAL_ECO_START).odb \
		STAGE_OUT=$1/6_1_metal_eco $$(call layout,flow/metal_eco.tcl,$1/6_1_metal_eco.log)

$1/6_2_final.sha: $1/6_1_metal_eco.odb FORCE
	@$$(call stamp,$$@,flow/final.tcl $$(FLOW_COMMON) $$(METAL_ECO_INPUTS) $1/6_1_metal_eco.odb,$$(METAL_ECO_FINAL_SETTINGS) REPORT_DIR=$1/final)
$1/6_2_final.odb: $1/6_2_final.sha
	$$(METAL_ECO_ENV) $$(METAL_ECO_FINAL_SETTINGS) REPORT_DIR=$1/final STAGE_IN=$1/6_1_metal_eco.odb STAGE_OUT=$1/6_2_final \
		$$(call layout,flow/final.tcl,$1/6_2_final.log)

$1/gds.sha: $1/6_2_final.odb $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL).gds FORCE
	@$$(call stamp,$$@,flow/gds.py $1/6_2_final.def $$(METAL_ECO_MACRO_LEFS) $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL).gds,)
$1/$2.gds: $1/gds.sha
	$$(call stream,$1/6_2_final.def,$$(METAL_ECO_MACRO_LEFS),$(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL).gds,,$$@) \
		> $1/gds.log

$1/wires.txt: $1/6_2_final.odb $3 flow/metal_eco_wires.py
	$$(PYTHON) flow/metal_eco_wires.py --start $(METAL_ECO_START).def --final $1/6_2_final.def \
		--edits $3 --strict --out $$@
$1/masks.txt: $1/$2.gds flow/metal_eco_masks.py
	$$(PYTHON) flow/metal_eco_masks.py --start $(METAL_ECO_START_GDS) --final $1/$2.gds \
		--layers $$(PLATFORM_DIR)/KLayout/asap7.lyp --threads $$(THREADS) --out $$@
endef

# TRIAL OF RELEASE 2.1
METAL_ECO := $(BUILD)/delphos_tmo_1g1_spare_trial
METAL_ECO_LEVEL := delphos_tmo_1g1_spare_trial
$(eval $(call metal_eco_revision,$(METAL_ECO)))
$(eval $(call metal_eco_stages,$(METAL_ECO),$(METAL_ECO_LEVEL),$(METAL_ECO)/revision.tsv))

.PHONY: metal-eco metal-eco-signoff
metal-eco: $(METAL_ECO)/$(METAL_ECO_LEVEL).gds $(METAL_ECO)/wires.txt $(METAL_ECO)/masks.txt

# The trial's sign-off runs the checks that a metal-only change can move, in a folder of its own.
metal-eco-signoff: metal-eco
	flock $(SIGNOFF_LOCK) signoff run signoff/$(METAL_ECO_LEVEL).toml --only frozen,routing,drc,lvs,slack -j $(SIGNOFF_THREADS) \
		--out $(BUILD)/signoff/$(METAL_ECO_LEVEL)
