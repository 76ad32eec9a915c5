# RELEASE 2.3: PORT FIXES
# Release 2.2's function with seven faults at the ports mended in the RTL, and ID 0x544D0103. The top is laid out
# again on release 2.1's lane, with the base's spare fabric and revision field, in the grade's outline and on its
# pins. Its sources are a copy of release 2.2's patched sources with the patches of eco/port_fix/ applied.

FIX := $(BUILD)/delphos_tmo_1g1_fix
FIX_SRC := $(FIX)/src
FIX_PATCHES := $(foreach part,rtl model cases unit,eco/port_fix/$(part).patch)

# SOURCES
.PHONY: fix-src
$(FIX_SRC).sha: $(HOLD_SRC)/design.json FORCE
	@$(call stamp,$@,$(HOLD_SRC).sha $(wildcard $(FIX_PATCHES)),)
$(FIX_SRC)/design.json: $(FIX_SRC).sha
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r $(HOLD_SRC)/. $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do \
		[ ! -s $$patch ] || patch -s -p1 -d $(FIX_SRC) < $$patch || exit 1; \
	done
fix-src: $(FIX_SRC)/design.json

FIX_TOP_RTL = $(addprefix $(FIX_SRC)/,$(call design_files,$(FIX_SRC)/design.json))

# DESIGN FILE
$(FIX)/design.json: $(FIX_SRC)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design $(FIX_SRC)/design.json --root $(FIX_SRC) --period 0.908 \
		--sdc $(GRADE_TOP_SDC) --claimed 4.405 --out $@
.PHONY: fix-design
fix-design: $(FIX)/design.json base-design

# SETTINGS
# Release 2.1's top settings, spare groups and revision pairs, on the base's lane.
delphos_tmo_1g1_fix_INPUTS := $(FIX)/synth.v $(FIX)/plan.tcl $(GRADE_TOP_SDC) $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib $(GRADE_TOP_PINS)
delphos_tmo_1g1_fix_ENV = FLOW_DIR=flow TOP=delphos_tmo NETLIST=$(FIX)/synth.v SDC=$(GRADE_TOP_SDC) PLAN=$(FIX)/plan.tcl \
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" MACRO_LIBS="$(BASE_TOP_MACRO_LIBS)" START_PINS=$(GRADE_TOP_PINS) THREADS=$(THREADS)
delphos_tmo_1g1_fix_PINS_SCRIPT := flow/start_pins.tcl
delphos_tmo_1g1_fix_TAPS := $(GRADE_TOP_TAPS)
delphos_tmo_1g1_fix_PLACE := $(GRADE_TOP_PLACE)
delphos_tmo_1g1_fix_SCAN := $(GRADE_TOP_SCAN)
delphos_tmo_1g1_fix_PLACEMENT_STAGES := 3_2_1_spares:flow/spares.tcl 3_2_2_revision:flow/revision_pairs.tcl
delphos_tmo_1g1_fix_3_2_1_spares := SPARE_PLAN=$(FIX)/spares.plan.tsv
delphos_tmo_1g1_fix_3_2_1_spares_INPUTS := $(FIX)/spares.plan.tsv
delphos_tmo_1g1_fix_CTS := $(GRADE_TOP_CTS)
delphos_tmo_1g1_fix_REPAIR := $(GRADE_TOP_REPAIR)
delphos_tmo_1g1_fix_GLOBAL_ROUTE := $(GRADE_TOP_GLOBAL_ROUTE)
delphos_tmo_1g1_fix_DETAILED_ROUTE := $(GRADE_TOP_DETAILED_ROUTE)
delphos_tmo_1g1_fix_ROUTING := $(TOP_ROUTING)
delphos_tmo_1g1_fix_FILL := $(TOP_FILL)
delphos_tmo_1g1_fix_FINAL := CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(FIX)/final

# SYNTHESIS
$(FIX)/synth.sha: $(FIX_SRC)/design.json $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib FORCE
	@$(call stamp,$@,$(FIX_TOP_RTL) $(GRADE_TOP_SDC) $(SYNTHESIS_SETUP) $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib $(BASE_LANE)/tmo_lane_1g1_spare.lef,)
$(FIX)/synth.v: $(FIX)/synth.sha
	$(call synthesize,delphos_tmo,$(FIX_TOP_RTL),$(GRADE_TOP_SDC),$(FIX),$(BASE_TOP_MACRO_LIBS),$(BASE_TOP_MACRO_LEFS))

$(FIX)/plan.sha: $(FIX)/synth.v FORCE
	@$(call stamp,$@,flow/plan_top.py $(FIX)/synth.v $(FIX)/synth.cells.txt $(BASE_LANE)/tmo_lane_1g1_spare.lef,$(GRADE_TOP_PLAN))
$(FIX)/plan.tcl: $(FIX)/plan.sha
	$(PYTHON) flow/plan_top.py --cells $(FIX)/synth.cells.txt --lane-lef $(BASE_LANE)/tmo_lane_1g1_spare.lef \
		--lef-dir $(PLATFORM_DIR)/lef $(GRADE_TOP_PLAN) --out $@ > $(FIX)/plan.log

# STAGES
# The base's spare plan, with points along long wires: on the first layout a scan link of 55 um between the
# divider and the output collector took a repair buffer 22 um from any logic, with four groups within 30 um.
FIX_TOP_SPARE_PLAN = $(BASE_TOP_SPARE_PLAN) --long-nets 20
$(eval $(call spare_plan,delphos_tmo_1g1_fix,$(FIX_TOP_SPARE_PLAN)))
$(call top_stages,delphos_tmo_1g1_fix)

# REPORTS AND PICTURES
$(FIX)/reports.sha: $(FIX)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/report.tcl $(FIX)/3_3_repair.odb,$(TOP_ROUTING))
$(FIX)/reports/summary.txt: $(FIX)/reports.sha
	mkdir -p $(FIX)/reports
	$(delphos_tmo_1g1_fix_ENV) $(TOP_ROUTING) STAGE_IN=$(FIX)/3_3_repair.odb REPORT_DIR=$(FIX)/reports \
		$(call layout,flow/report.tcl,$(FIX)/reports.log)
$(FIX)/placed.png: $(FIX)/3_3_repair.odb
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" PICTURE_DEF=$(FIX)/3_3_repair.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FIX)/picture.log 2>&1
$(FIX)/routed.png: $(FIX)/6_2_final.odb
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" PICTURE_DEF=$(FIX)/6_2_final.def PICTURE_SUPPLY=1 PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FIX)/routed_picture.log 2>&1

# LAYOUT AND VIEWS
$(FIX)/gds.sha: $(FIX)/6_2_final.odb $(BASE_LANE)/tmo_lane_1g1_spare.gds FORCE
	@$(call stamp,$@,flow/gds.py $(FIX)/6_2_final.def $(BASE_TOP_MACRO_LEFS) $(BASE_LANE)/tmo_lane_1g1_spare.gds,)
$(FIX)/delphos_tmo_1g1_fix.gds: $(FIX)/gds.sha
	$(call stream,$(FIX)/6_2_final.def,$(BASE_TOP_MACRO_LEFS),$(BASE_LANE)/tmo_lane_1g1_spare.gds,,$@) > $(FIX)/gds.log

$(FIX)/views.sha: $(FIX)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(GRADE_TOP_SDC) $(FIX)/6_2_final.odb $(FIX)/6_2_final.spef,)
$(FIX)/delphos_tmo_1g1_fix_ss.lib: $(FIX)/views.sha
	grep -v set_driving_cell $(GRADE_TOP_SDC) > $(FIX)/views.sdc
	for corner in SS TT FF; do \
		$(delphos_tmo_1g1_fix_ENV) SDC=$(FIX)/views.sdc STAGE_IN=$(FIX)/6_2_final.odb SPEF=$(FIX)/6_2_final.spef \
			CLOCK_TREE=1 VIEW_OUT=$(FIX)/delphos_tmo_1g1_fix VIEW_LIBRARY=delphos_tmo_1g1_fix CORNER=$$corner \
			$(call layout,flow/abstract.tcl,$(FIX)/views_$$corner.log) || exit 1; \
	done

.PHONY: synth-top-fix place-top-fix route-top-fix views-top-fix gds-top-fix early-top-fix
synth-top-fix: $(FIX)/synth.v
place-top-fix: $(FIX)/3_3_repair.odb $(FIX)/reports/summary.txt $(FIX)/placed.png
route-top-fix: $(FIX)/6_2_final.odb
views-top-fix: $(FIX)/delphos_tmo_1g1_fix_ss.lib
gds-top-fix: $(FIX)/delphos_tmo_1g1_fix.gds $(FIX)/routed.png
EARLY_TOP_FIX ?= $(FIX)/synth.v
early-top-fix: $(EARLY_TOP_FIX) fix-design
	signoff run signoff/delphos_tmo_1g1_fix.toml --early $(EARLY_TOP_FIX) --out $(BUILD)/signoff/delphos_tmo_1g1_fix.early

# GENERATED CASES
# The patched generator writes over a copy of release 2.2's cases, and the patch is the difference, new case
# folders alone. File times are left out of its headers, so that the same cases always give the same patch.
FIX_CASES := $(FIX)/cases
define fix_cases_patch
	rm -rf $(FIX_CASES) && mkdir -p $(FIX_CASES)/a/tests $(FIX_CASES)/b/tests
	cp -r $(HOLD_SRC)/tests/cases $(FIX_CASES)/a/tests/ && cp -r $(HOLD_SRC)/tests/cases $(FIX_CASES)/b/tests/
	cd $(FIX_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --out $(abspath $(FIX_CASES))/b/tests/cases
	cd $(FIX_CASES) && LC_ALL=C diff -ruN a/tests/cases b/tests/cases > cases.diff; [ $$? -eq 1 ]
	sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$$/\1/' $(FIX_CASES)/cases.diff > $(FIX_CASES)/cases.patch
endef

.PHONY: fix-cases check-fix-cases
fix-cases: fix-src
	$(fix_cases_patch)
	cp $(FIX_CASES)/cases.patch eco/port_fix/cases.patch

check-fix-cases: fix-src
	$(fix_cases_patch)
	@if cmp -s $(FIX_CASES)/cases.patch eco/port_fix/cases.patch; then \
		echo "check-fix-cases: PASS"; \
	else \
		echo "check-fix-cases: FAIL eco/port_fix/cases.patch differs from what the patched generator writes ($(FIX_CASES)/cases.patch)"; \
		exit 1; \
	fi

# PROJECT CHECKS OF RELEASE 2.3
# The release's checks on its top with the base's lane, then the spare check of both levels and the revision
# check (0x544D0103, each moved bit read inverted), in folders of their own. The top's spare check runs its bad
# cases on the release's placed top, whose figures tests/cases/spare_bad_fix records.
.PHONY: checks-fix check-spares-fix check-revision-fix
checks-fix: $(FIX_SRC)/design.json
	@failed=0; \
	$(MAKE) --no-print-directory checks CHECK_TOP=delphos_tmo_1g1_fix CHECK_LANE=tmo_lane_1g1_spare CHECK_TOP_RTL="$(FIX_TOP_RTL)" \
		CHECK_TOP_SDC=$(GRADE_TOP_SDC) CHECK_TOP_MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" \
		CHECK_CELL_MODELS="$(wildcard models/cells/TIE*_ASAP7_75t_L.sv)" CHECKS=$(BUILD)/checks_fix || failed=1; \
	for name in spares-lane spares-fix revision-fix; do \
		$(MAKE) --no-print-directory check-$$name || failed=1; \
	done; \
	[ $$failed -eq 0 ]

check-spares-fix: SPARE_TOP_DEF = $(FIX)/$(call layout_stage,delphos_tmo_1g1_fix).def
check-spares-fix: SPARE_TOP_BAD_DEF = $(FIX)/3_3_repair.def
check-spares-fix: SPARE_TOP_LIST = $(FIX)/spares.tsv
check-spares-fix: SPARE_TOP_OPTIONS = --plan $(FIX)/spares.plan.tsv --spine
check-spares-fix: SPARE_CASES = tests/cases/spare_bad_fix
check-spares-fix:
	@$(MAKE) --no-print-directory check-spares-top SPARE_TOP_DEF=$(SPARE_TOP_DEF) SPARE_TOP_BAD_DEF=$(SPARE_TOP_BAD_DEF) \
		SPARE_TOP_LIST=$(SPARE_TOP_LIST) SPARE_TOP_OPTIONS="$(SPARE_TOP_OPTIONS)" SPARE_CASES=$(SPARE_CASES) \
		| sed 's/^check-spares-top: /$@: /'; exit $${PIPESTATUS[0]}

check-revision-fix: REVISION_ID := 544D0103
check-revision-fix: NETLIST := $(FIX)/6_2_final.v
check-revision-fix: $(BASE_SRC)/design.json
	@rm -rf $(REVISION_CHECKS)/fix && mkdir -p $(REVISION_CHECKS)/fix
	@[ -f $(NETLIST) ] || { echo "$@: FAIL no netlist $(NETLIST)"; exit 1; }
	@echo "$@: netlist $(NETLIST)"
	@$(call revision_moves,$(NETLIST),$(REVISION_CHECKS)/fix)
	@[ "$$(grep -c '^revision: PASS ' $(REVISION_CHECKS)/fix/results.txt)" -eq 9 ] && \
		! grep -q FAIL $(REVISION_CHECKS)/fix/results.txt || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# HAND-OFF
# The release's views under the level's name, the grade's constraints and the list of its spare cells. The lane
# is release 2.1's (handoff-spare).
.PHONY: handoff-fix
handoff-fix: gds-top-fix views-top-fix
	$(MAKE) check-spares-fix
	mkdir -p $(HANDOFF)/delphos_tmo_1g1_fix
	cp $(FIX)/6_2_final.odb $(HANDOFF)/delphos_tmo_1g1_fix/delphos_tmo_1g1_fix.odb
	cp $(FIX)/6_2_final.def $(HANDOFF)/delphos_tmo_1g1_fix/delphos_tmo_1g1_fix.def
	cp $(FIX)/6_2_final.v $(HANDOFF)/delphos_tmo_1g1_fix/delphos_tmo_1g1_fix.v
	cp $(FIX)/6_2_final.spef $(HANDOFF)/delphos_tmo_1g1_fix/delphos_tmo_1g1_fix.spef
	cp $(FIX)/delphos_tmo_1g1_fix.gds $(FIX)/delphos_tmo_1g1_fix.lef $(FIX)/delphos_tmo_1g1_fix_ss.lib \
		$(FIX)/delphos_tmo_1g1_fix_tt.lib $(FIX)/delphos_tmo_1g1_fix_ff.lib $(HANDOFF)/delphos_tmo_1g1_fix/
	cp $(FIX)/spares.tsv $(HANDOFF)/delphos_tmo_1g1_fix/delphos_tmo_1g1_fix.spares.tsv
	cp constraints/delphos_tmo_1g1.func.sdc $(HANDOFF)/delphos_tmo_1g1_fix/delphos_tmo_1g1_fix.func.sdc
	cp constraints/delphos_tmo_1g1.shift.sdc $(HANDOFF)/delphos_tmo_1g1_fix/delphos_tmo_1g1_fix.shift.sdc

# PICTURES
.PHONY: pictures-fix ir-maps-fix
pictures-fix: $(FIX)/placed.png $(FIX)/routed.png
	cp $(FIX)/placed.png runs/pictures/delphos_tmo_1g1_fix_placed.png
	cp $(FIX)/routed.png runs/pictures/delphos_tmo_1g1_fix_routed.png

ir-maps-fix:
	for net in VDD VSS; do \
		$(IR_MAP) --voltage $(BUILD)/signoff/delphos_tmo_1g1_fix/ir/$$net.voltage.csv --net $$net --share 1.8 \
			--def $(FIX)/6_2_final.def $(foreach lef,$(BASE_TOP_MACRO_LEFS),--lef $(lef)) --sources signoff/delphos_tmo.bumps.toml \
			--scale 2 --out runs/pictures/delphos_tmo_1g1_fix_ir_$$net.png || exit 1; \
	done

# NEW RUNS
# The sign-off command's bench takes twelve runs at most, so the runs that release 2.3 adds are run here, with
# release 2.3's testbench and cases: on release 2.3's RTL each must pass, and on release 2.2's each must fail at
# its recorded first fault. The unit testbench of the fabric reset must pass on release 2.3's RTL and fail on
# release 2.2's as recorded. Every line of tests/cases/fix_faults/expected is a run or the unit testbench and the
# first line of its log on release 2.2 that names the fault.
FIX_FAULTS := $(BUILD)/fix_faults
FIX_FAULT_CASES := tests/cases/fix_faults
FIX_NEW_RUNS := early_sof_refill sof_eol_line request_window grain_queue bist_cancel fabric_reset_access
FIX_FAULT_PATTERN := MISMATCH run|^run [a-z_]*: (op|AHB|output)|ERROR|^- .*error
FIX_UNIT_TB = $(FIX_SRC)/tests/unit/fabric_reset_unit_tb.sv

# $(call fix_files,OUT,RTL SOURCE,TESTBENCH): the RTL of a copy of the sources with release 2.3's models and testbench
fix_files = { echo $(FIX_SRC)/tb/sram_fault_pkg.sv && ls $(FIX_SRC)/models/sram/*.sv $(FIX_SRC)/models/cells/*.sv && \
	$(PYTHON) -c 'import json, sys; [print(sys.argv[1] + "/" + name) \
		for name in json.load(open(sys.argv[1] + "/design.json"))["files"]]' $2 && echo $3; } > $1

# $(call fix_run,LIST,RUN,LOG)
fix_run = $(call simulate,$1,tb_delphos_tmo,+test=$2 +period_ns=1.0 +cases=$(FIX_SRC)/tests/cases,$3)

.PHONY: check-fix-runs check-unit-fix
check-fix-runs: $(FIX_SRC)/design.json
	@rm -rf $(FIX_FAULTS)/runs && mkdir -p $(FIX_FAULTS)/runs
	@$(call fix_files,$(FIX_FAULTS)/runs/release_2.3.f,$(FIX_SRC),$(FIX_SRC)/tb/tb_delphos_tmo.sv)
	@$(call fix_files,$(FIX_FAULTS)/runs/release_2.2.f,$(HOLD_SRC),$(FIX_SRC)/tb/tb_delphos_tmo.sv)
	@failed=0; \
	for run in $(FIX_NEW_RUNS); do \
		$(call fix_run,$(FIX_FAULTS)/runs/release_2.3.f,$$run,$(FIX_FAULTS)/runs/$$run.log); status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(FIX_FAULTS)/runs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "$@: $$run passes on release 2.3"; \
		else echo "$@: FAIL $$run on release 2.3, exit status $$status, see $(FIX_FAULTS)/runs/$$run.log"; failed=1; fi; \
		$(call fix_run,$(FIX_FAULTS)/runs/release_2.2.f,$$run,$(FIX_FAULTS)/runs/$$run.2.2.log); status=$$?; \
		if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $(FIX_FAULTS)/runs/$$run.2.2.log; then \
			printf '%s\t%s\n' $$run "PASSED" >> $(FIX_FAULTS)/runs/found; \
		else printf '%s\t%s\n' $$run "$$(grep -m 1 -E '$(FIX_FAULT_PATTERN)' $(FIX_FAULTS)/runs/$$run.2.2.log)" >> $(FIX_FAULTS)/runs/found; fi; \
	done; \
	if grep -v '^fabric_reset_unit' $(FIX_FAULT_CASES)/expected | diff - $(FIX_FAULTS)/runs/found > $(FIX_FAULTS)/runs/diff.txt; then \
		echo "$@: the $(words $(FIX_NEW_RUNS)) runs fail on release 2.2's RTL at their recorded faults"; \
	else sed 's/^/$@: /' $(FIX_FAULTS)/runs/diff.txt; echo "$@: FAIL the runs on release 2.2 differ from those recorded"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

check-unit-fix: $(FIX_SRC)/design.json
	@rm -rf $(FIX_FAULTS)/unit && mkdir -p $(FIX_FAULTS)/unit
	@$(call fix_files,$(FIX_FAULTS)/unit/fix.f,$(FIX_SRC),$(FIX_UNIT_TB))
	@$(call fix_files,$(FIX_FAULTS)/unit/hold.f,$(HOLD_SRC),$(FIX_UNIT_TB))
	@timeout $(UNIT_TIMEOUT) $(call simulate,$(FIX_FAULTS)/unit/fix.f,fabric_reset_unit_tb,,$(FIX_FAULTS)/unit/fix.log); status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(FIX_FAULTS)/unit/fix.log; then \
			echo "$@: release 2.3 passes, $$(grep -m 1 '^checked ' $(FIX_FAULTS)/unit/fix.log)"; \
		else echo "$@: FAIL release 2.3, exit status $$status, see $(FIX_FAULTS)/unit/fix.log"; exit 1; fi
	@timeout $(UNIT_TIMEOUT) $(call simulate,$(FIX_FAULTS)/unit/hold.f,fabric_reset_unit_tb,,$(FIX_FAULTS)/unit/hold.log); status=$$?; \
		found="$$(grep -m 1 -E '$(FIX_FAULT_PATTERN)' $(FIX_FAULTS)/unit/hold.log)"; \
		expected="$$(sed -n 's/^fabric_reset_unit\t//p' $(FIX_FAULT_CASES)/expected)"; \
		if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^BENCH FAIL' $(FIX_FAULTS)/unit/hold.log && \
			[ -n "$$expected" ] && [ "$$found" = "$$expected" ]; then \
			echo "$@: release 2.2 fails as it must: $$found"; echo "$@: PASS"; \
		else echo "$@: FAIL release 2.2 gave \"$$found\", exit status $$status, not \"$$expected\" (see $(FIX_FAULTS)/unit/hold.log)"; exit 1; fi

# MODEL
# The unit tests and the fraction check of release 2.3's model, in its copy of the sources.
.PHONY: check-fix-model
check-fix-model: $(FIX_SRC)/design.json
	mkdir -p $(FIX)/model
	cd $(FIX_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(abspath $(FIX))/model/pytest \
		model/test_model.py
	cd $(FIX_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/check_fractions.py
