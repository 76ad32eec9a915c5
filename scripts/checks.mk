# PROJECT CHECKS
# Each check judges the final layout of a level where one exists and the placed one before that, and
# runs once more on its bad case in tests/cases, which it must fail as recorded.

include tools/simulation.mk

.PHONY: checks check-scan check-xreset check-targets check-flat-timing check-clock-tree
CHECKS := $(BUILD)/checks
# The levels' build folders, the top's RTL, constraints and macro views: release 1.0's, or those of an
# ECO or a speed grade.
CHECK_TOP := delphos_tmo
CHECK_LANE := tmo_lane
CHECK_TOP_RTL = $(TOP_RTL)
CHECK_TOP_SDC = $(TOP_SDC)
CHECK_TOP_MACRO_LEFS = $(TOP_MACRO_LEFS)
CHECK_CELL_MODELS :=
CHECK_THREADS := 3
CHECK_NAMES := scan xreset targets flat-timing clock-tree

checks:
	@passed=0; failed=0; \
	for name in $(CHECK_NAMES); do \
		if $(MAKE) --no-print-directory check-$$name; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# INPUTS
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_NAMES := fakeram7_256x34 fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64
SRAM_MODELS := tb/sram_fault_pkg.sv $(foreach sram,$(SRAM_NAMES),models/sram/$(sram).sv)
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))
TOP_CHAINS := $(foreach chain,0 1 2 3 4 5 6 7,clk:scan_in[$(chain)]:scan_out[$(chain)]) $(TOP_SCAN_CHAINS)

# The final stage of a level where it exists, else its placed stage.
layout_stage = $(if $(wildcard $(BUILD)/$1/6_2_final.def),6_2_final,3_3_repair)

# $(call snapshot,LEVEL): the level's netlist, written from its database into $(CHECKS)/netlists without
# taps and fill. Other runs may rewrite build/LEVEL meanwhile, so the checks read the copy alone.
snapshot = mkdir -p $(CHECKS)/netlists && stage=$(call layout_stage,$1) && \
	LAYOUT_ODB=$(BUILD)/$1/$$stage.odb NETLIST_OUT=$(CHECKS)/netlists/$1.v \
		$(call layout,scripts/write_netlist.tcl,$(CHECKS)/netlists/$1.log) && \
	echo "$$stage" > $(CHECKS)/netlists/$1.stage && echo "$@: $1 netlist of stage $$stage"

# $(call cell_models,OUT,NETLISTS)
cell_models = $(PYTHON) scripts/liberty_cells.py $(foreach lib,$(CELL_LIBS),--lib $(lib)) \
	$(foreach netlist,$2,--netlist $(netlist)) --out $1

# $(call file_list,OUT,FILES)
file_list = printf '%s\n' $2 > $1

# SCAN SHIFT
# Every chain of both levels shifts a pattern with scan_en and test_mode high and both clocks at
# 10 ns. The top's chains 0 to 7 pass through the lane netlist inside each lane instance.
check-scan:
	@rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	@$(call snapshot,$(CHECK_LANE))
	@$(call snapshot,$(CHECK_TOP))
	@$(call cell_models,$(CHECKS)/scan/cells.v,$(CHECKS)/netlists/$(CHECK_LANE).v $(CHECKS)/netlists/$(CHECK_TOP).v tests/cases/scan_bad/tmo_lane.v)
	@$(PYTHON) scripts/scan_chains.py --netlist $(CHECKS)/netlists/$(CHECK_LANE).v --top tmo_lane \
		--chains "$(LANE_SCAN_CHAINS)" --plusargs $(CHECKS)/scan/lane.plusargs
	@$(PYTHON) scripts/scan_chains.py --netlist $(CHECKS)/netlists/$(CHECK_LANE).v --netlist $(CHECKS)/netlists/$(CHECK_TOP).v \
		--top delphos_tmo --chains "$(TOP_CHAINS)" --plusargs $(CHECKS)/scan/top.plusargs
	@$(call file_list,$(CHECKS)/scan/lane.f,$(SRAM_MODELS) $(CHECKS)/scan/cells.v $(CHECKS)/netlists/$(CHECK_LANE).v scripts/scan_shift_tb.sv)
	@$(call file_list,$(CHECKS)/scan/top.f,$(SRAM_MODELS) $(CHECKS)/scan/cells.v $(CHECKS)/netlists/$(CHECK_LANE).v \
		$(CHECKS)/netlists/$(CHECK_TOP).v scripts/scan_shift_tb.sv)
	@$(call simulate,$(CHECKS)/scan/lane.f,scan_shift_tb,-DLANE $(NETLIST_SIMULATION) -f $(CHECKS)/scan/lane.plusargs,$(CHECKS)/scan/lane.log); \
		status=$$?; sed -n 's/^scan shift: /check-scan: $(CHECK_LANE) /p' $(CHECKS)/scan/lane.log; \
		[ $$status -eq 0 ] && grep -q '^scan shift: PASS' $(CHECKS)/scan/lane.log
	@$(call simulate,$(CHECKS)/scan/top.f,scan_shift_tb,$(NETLIST_SIMULATION) -f $(CHECKS)/scan/top.plusargs,$(CHECKS)/scan/top.log); \
		status=$$?; sed -n 's/^scan shift: /check-scan: $(CHECK_TOP) /p' $(CHECKS)/scan/top.log; \
		[ $$status -eq 0 ] && grep -q '^scan shift: PASS' $(CHECKS)/scan/top.log
	@! $(PYTHON) scripts/scan_chains.py --netlist tests/cases/scan_bad/tmo_lane.v --top tmo_lane \
		--chains "$(LANE_SCAN_CHAINS)" --plusargs $(CHECKS)/scan/bad.plusargs > $(CHECKS)/scan/bad.log
	@$(call file_list,$(CHECKS)/scan/bad.f,$(SRAM_MODELS) $(CHECKS)/scan/cells.v tests/cases/scan_bad/tmo_lane.v scripts/scan_shift_tb.sv)
	@! $(call simulate,$(CHECKS)/scan/bad.f,scan_shift_tb,-DLANE $(NETLIST_SIMULATION) -f $(CHECKS)/scan/bad.plusargs,$(CHECKS)/scan/bad_shift.log)
	@cat $(CHECKS)/scan/bad.log $(CHECKS)/scan/bad_shift.log | grep -E '^scan_chains: FAIL|^scan shift: FAIL' \
		| diff - tests/cases/scan_bad/expected
	@echo "check-scan: the bad case tests/cases/scan_bad fails with exactly its $$(wc -l < tests/cases/scan_bad/expected) recorded faults"
	@echo "check-scan: PASS"

# FOUR-STATE RESET
# The top RTL, and the synthesized netlists of both levels, start from all X. Every control output
# must be known from the fourth edge of its clock after its reset first falls, through both resets
# together, a core reset alone and a fabric reset alone.
XRESET_RTL = tb/sram_fault_pkg.sv $(CHECK_TOP_RTL) $(foreach sram,$(SRAM_NAMES),models/sram/$(sram).sv) models/cells/ICGx1_ASAP7_75t_L.sv \
	$(CHECK_CELL_MODELS)
# The bad case patches release 1.0's RTL, whichever top is checked.
XRESET_BAD_RTL = tb/sram_fault_pkg.sv $(TOP_RTL) $(foreach sram,$(SRAM_NAMES),models/sram/$(sram).sv) models/cells/ICGx1_ASAP7_75t_L.sv

check-xreset:
	@rm -rf $(CHECKS)/xreset && mkdir -p $(CHECKS)/xreset/netlists
	@$(call file_list,$(CHECKS)/xreset/rtl.f,$(XRESET_RTL) scripts/xreset_tb.sv)
	@cp $(BUILD)/$(CHECK_LANE)/synth.v $(CHECKS)/xreset/netlists/$(CHECK_LANE).v
	@cp $(BUILD)/$(CHECK_TOP)/synth.v $(CHECKS)/xreset/netlists/$(CHECK_TOP).v
	@$(call cell_models,$(CHECKS)/xreset/cells.v,$(CHECKS)/xreset/netlists/$(CHECK_LANE).v $(CHECKS)/xreset/netlists/$(CHECK_TOP).v)
	@$(call file_list,$(CHECKS)/xreset/netlist.f,$(SRAM_MODELS) $(CHECKS)/xreset/cells.v \
		$(CHECKS)/xreset/netlists/$(CHECK_LANE).v $(CHECKS)/xreset/netlists/$(CHECK_TOP).v scripts/xreset_tb.sv)
	@rm -rf $(CHECKS)/xreset/bad && mkdir -p $(CHECKS)/xreset/bad && cp -r rtl models tb $(CHECKS)/xreset/bad/ && \
		patch -s -p1 -d $(CHECKS)/xreset/bad < tests/cases/xreset_bad.patch
	@$(call file_list,$(CHECKS)/xreset/bad.f,$(addprefix $(CHECKS)/xreset/bad/,$(XRESET_BAD_RTL)) scripts/xreset_tb.sv)
	@failed=0; \
	for run in rtl netlist; do \
		options=$$([ $$run = netlist ] && echo "$(NETLIST_SIMULATION)"); \
		$(call simulate,$(CHECKS)/xreset/$$run.f,xreset_tb,$$options,$(CHECKS)/xreset/$$run.log); \
		status=$$?; sed -n "s/^xreset: /check-xreset: $$run /p" $(CHECKS)/xreset/$$run.log; \
		if [ $$status -ne 0 ] || ! grep -q '^xreset: PASS$$' $(CHECKS)/xreset/$$run.log; then failed=1; fi; \
	done; \
	! $(call simulate,$(CHECKS)/xreset/bad.f,xreset_tb,,$(CHECKS)/xreset/bad.log) && \
		grep -q '^xreset: FAIL pix_out_sof unknown' $(CHECKS)/xreset/bad.log && \
		echo "check-xreset: the bad case tests/cases/xreset_bad.patch (no reset of pix_out_sof) fails as it must" || \
		{ echo "check-xreset: FAIL the bad case tests/cases/xreset_bad.patch did not fail on pix_out_sof"; failed=1; }; \
	[ $$failed -eq 0 ] && echo "check-xreset: PASS" || { echo "check-xreset: FAIL"; exit 1; }

# TARGETS
# Utilization, plain channels, SLVT share, and the top's macro orientation and pin sides.
TARGETS_BAD := tests/cases/targets_bad

check-targets:
	@mkdir -p $(CHECKS)/targets
	@failed=0; \
	lane=$(BUILD)/$(CHECK_LANE)/$(call layout_stage,$(CHECK_LANE)).def; \
	top=$(BUILD)/$(CHECK_TOP)/$(call layout_stage,$(CHECK_TOP)).def; \
	echo "check-targets: layouts $$lane and $$top"; \
	$(PYTHON) scripts/check_targets.py --level lane --def $$lane $(foreach lef,$(KIT_LEFS) $(LANE_MACRO_LEFS),--lef $(lef)) || failed=1; \
	$(PYTHON) scripts/check_targets.py --level top --def $$top $(foreach lef,$(KIT_LEFS) $(CHECK_TOP_MACRO_LEFS),--lef $(lef)) || failed=1; \
	{ ! $(PYTHON) scripts/check_targets.py --level lane --def $(TARGETS_BAD)/lane.def \
		$(foreach lef,$(KIT_LEFS) $(LANE_MACRO_LEFS),--lef $(lef)) && \
	  ! $(PYTHON) scripts/check_targets.py --level top --def $(TARGETS_BAD)/top.def \
		$(foreach lef,$(KIT_LEFS) $(filter-out $(LANE)/tmo_lane.lef,$(TOP_MACRO_LEFS)) $(TARGETS_BAD)/tmo_lane.lef,--lef $(lef)); \
	} > $(CHECKS)/targets/bad.log; \
	if grep FAIL $(CHECKS)/targets/bad.log | diff - $(TARGETS_BAD)/expected; then \
		echo "check-targets: the bad case $(TARGETS_BAD) fails with exactly its $$(wc -l < $(TARGETS_BAD)/expected) recorded faults"; \
	else echo "check-targets: FAIL the bad case $(TARGETS_BAD) did not fail as recorded"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "check-targets: PASS" || { echo "check-targets: FAIL"; exit 1; }

# FLAT TIMING
# The lane netlist stands in each of the four instances, with its own parasitics at each path when
# both levels are routed, and the top's functional constraints are read at SS and FF.
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIBS="$(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)" \
	LANE_NETLIST=$(CHECKS)/netlists/$(CHECK_LANE).v TOP_NETLIST=$(CHECKS)/netlists/$(CHECK_TOP).v THREADS=$(CHECK_THREADS)

check-flat-timing:
	@rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing/bad
	@$(call snapshot,$(CHECK_LANE))
	@$(call snapshot,$(CHECK_TOP))
	@if [ "$$(cat $(CHECKS)/netlists/$(CHECK_LANE).stage $(CHECKS)/netlists/$(CHECK_TOP).stage | sort -u)" = 6_2_final ]; then \
		cp $(BUILD)/$(CHECK_LANE)/6_2_final.spef $(CHECKS)/netlists/$(CHECK_LANE).spef && \
		cp $(BUILD)/$(CHECK_TOP)/6_2_final.spef $(CHECKS)/netlists/$(CHECK_TOP).spef; \
	else echo "check-flat-timing: both levels are not routed, so the placed netlists are timed without parasitics"; \
		rm -f $(CHECKS)/netlists/*.spef; fi
	@spef() { [ -f $(CHECKS)/netlists/$$1.spef ] && echo $(CHECKS)/netlists/$$1.spef; }; \
	$(FLAT_ENV) LANE_SPEF="$$(spef $(CHECK_LANE))" TOP_SPEF="$$(spef $(CHECK_TOP))" SDC=$(CHECK_TOP_SDC) REPORT_DIR=$(CHECKS)/flat_timing \
		$(call layout,scripts/flat_timing.tcl,$(CHECKS)/flat_timing/run.log); \
	status=$$?; sed -n -e '/^flat timing: PASS$$/d' -e 's/^flat timing: /check-flat-timing: /p' $(CHECKS)/flat_timing/run.log; \
	[ $$status -eq 0 ] && [ "$$(grep '^flat timing: ' $(CHECKS)/flat_timing/run.log | tail -n 1)" = "flat timing: PASS" ]
	@! $(FLAT_ENV) LANE_SPEF= TOP_SPEF= SDC="$(CHECK_TOP_SDC) tests/cases/flat_timing_bad.sdc" REPORT_DIR=$(CHECKS)/flat_timing/bad \
		$(call layout,scripts/flat_timing.tcl,$(CHECKS)/flat_timing/bad/run.log)
	@grep -q '^flat timing: FAIL 4 of 4 checks' $(CHECKS)/flat_timing/bad/run.log
	@echo "check-flat-timing: the bad case tests/cases/flat_timing_bad.sdc (900 ps setup and 300 ps hold margin) fails all four checks as it must"
	@echo "check-flat-timing: PASS"

# CLOCK TREE
# Insertion delay and skew of each clock over the registers and SRAMs of both levels, with the lane
# netlist and its parasitics in each instance, at SS and at FF. A lane's registers and the SRAMs must sit
# within 30 ps of the spine registers' mean (the lower of the sign-off command's two bounds on port registers
# in this kit, 5% of the period or 30 ps), and each clock's skew over all its sinks is at most 50 ps: the
# tree builder's 20 ps at each level and those 30 ps between groups. The
# bad case asks for 1 ps and 10 ps, which the same layout must fail. It needs both levels routed.
CLOCK_TREE_BOUNDS := SPREAD=30 SKEW=50

check-clock-tree:
	@rm -rf $(CHECKS)/clock_tree && mkdir -p $(CHECKS)/clock_tree
	@$(call snapshot,$(CHECK_LANE))
	@$(call snapshot,$(CHECK_TOP))
	@[ "$$(cat $(CHECKS)/netlists/$(CHECK_LANE).stage $(CHECKS)/netlists/$(CHECK_TOP).stage | sort -u)" = 6_2_final ] || \
		{ echo "check-clock-tree: FAIL both levels must be routed"; exit 1; }
	@cp $(BUILD)/$(CHECK_LANE)/6_2_final.spef $(CHECKS)/netlists/$(CHECK_LANE).spef
	@cp $(BUILD)/$(CHECK_TOP)/6_2_final.spef $(CHECKS)/netlists/$(CHECK_TOP).spef
	@failed=0; \
	for corner in SS FF; do \
		$(FLAT_ENV) LANE_SPEF=$(CHECKS)/netlists/$(CHECK_LANE).spef TOP_SPEF=$(CHECKS)/netlists/$(CHECK_TOP).spef SDC=$(CHECK_TOP_SDC) \
			CORNER=$$corner $(CLOCK_TREE_BOUNDS) $(call layout,scripts/clock_tree.tcl,$(CHECKS)/clock_tree/$$corner.log); \
		status=$$?; sed -n -e '/^clock tree: PASS$$/d' -e 's/^clock tree: /check-clock-tree: /p' $(CHECKS)/clock_tree/$$corner.log; \
		if [ $$status -ne 0 ] || [ "$$(grep '^clock tree: ' $(CHECKS)/clock_tree/$$corner.log | tail -n 1)" != "clock tree: PASS" ]; then failed=1; fi; \
	done; \
	! $(FLAT_ENV) LANE_SPEF=$(CHECKS)/netlists/$(CHECK_LANE).spef TOP_SPEF=$(CHECKS)/netlists/$(CHECK_TOP).spef SDC=$(CHECK_TOP_SDC) \
		CORNER=SS SPREAD=1 SKEW=10 $(call layout,scripts/clock_tree.tcl,$(CHECKS)/clock_tree/bad.log) && \
		grep -q '^clock tree: FAIL SS clk skew' $(CHECKS)/clock_tree/bad.log && \
		echo "check-clock-tree: the bad case (1 ps spread, 10 ps skew) fails as it must" || \
		{ echo "check-clock-tree: FAIL the bad case (1 ps spread, 10 ps skew) did not fail"; failed=1; }; \
	[ $$failed -eq 0 ] && echo "check-clock-tree: PASS" || { echo "check-clock-tree: FAIL"; exit 1; }
