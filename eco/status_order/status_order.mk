# RELEASE 2.4: STATUS ORDER
# Release 2.3's function with the order of levels and events in STATUS mended in the RTL, and ID 0x544D0104. The
# top is laid out again on release 2.1's lane, with the base's spare fabric and revision field, in the grade's
# outline and on its pins. Its sources are a copy of release 2.3's sources with the patches of eco/status_order/.

ORDER := $(BUILD)/delphos_tmo_1g1_order
ORDER_SRC := $(ORDER)/src
ORDER_PATCHES := $(foreach part,rtl model cases unit,eco/status_order/$(part).patch)

# SOURCES
.PHONY: order-src
$(ORDER_SRC).sha: $(FIX_SRC)/design.json FORCE
	@$(call stamp,$@,$(FIX_SRC).sha $(wildcard $(ORDER_PATCHES)),)
$(ORDER_SRC)/design.json: $(ORDER_SRC).sha
	rm -rf $(ORDER_SRC) && mkdir -p $(ORDER_SRC)
	cp -r $(FIX_SRC)/. $(ORDER_SRC)/
	for patch in $(ORDER_PATCHES); do \
		[ ! -s $$patch ] || patch -s -p1 -d $(ORDER_SRC) < $$patch || exit 1; \
	done
order-src: $(ORDER_SRC)/design.json

ORDER_TOP_RTL = $(addprefix $(ORDER_SRC)/,$(call design_files,$(ORDER_SRC)/design.json))

# DESIGN FILE
$(ORDER)/design.json: $(ORDER_SRC)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design $(ORDER_SRC)/design.json --root $(ORDER_SRC) --period 0.908 \
		--sdc $(GRADE_TOP_SDC) --claimed 4.405 --out $@
.PHONY: order-design
order-design: $(ORDER)/design.json base-design

# SETTINGS
# Release 2.3's settings, spare groups and revision pairs, on the base's lane.
delphos_tmo_1g1_order_INPUTS := $(ORDER)/synth.v $(ORDER)/plan.tcl $(GRADE_TOP_SDC) $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib $(GRADE_TOP_PINS)
delphos_tmo_1g1_order_ENV = FLOW_DIR=flow TOP=delphos_tmo NETLIST=$(ORDER)/synth.v SDC=$(GRADE_TOP_SDC) PLAN=$(ORDER)/plan.tcl \
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" MACRO_LIBS="$(BASE_TOP_MACRO_LIBS)" START_PINS=$(GRADE_TOP_PINS) THREADS=$(THREADS)
delphos_tmo_1g1_order_PINS_SCRIPT := flow/start_pins.tcl
delphos_tmo_1g1_order_TAPS := $(GRADE_TOP_TAPS)
delphos_tmo_1g1_order_PLACE := $(GRADE_TOP_PLACE)
delphos_tmo_1g1_order_SCAN := $(GRADE_TOP_SCAN)
delphos_tmo_1g1_order_PLACEMENT_STAGES := 3_2_1_spares:flow/spares.tcl 3_2_2_revision:flow/revision_pairs.tcl
delphos_tmo_1g1_order_3_2_1_spares := SPARE_PLAN=$(ORDER)/spares.plan.tsv
delphos_tmo_1g1_order_3_2_1_spares_INPUTS := $(ORDER)/spares.plan.tsv
delphos_tmo_1g1_order_CTS := $(GRADE_TOP_CTS)
delphos_tmo_1g1_order_REPAIR := $(GRADE_TOP_REPAIR)
delphos_tmo_1g1_order_GLOBAL_ROUTE := $(GRADE_TOP_GLOBAL_ROUTE)
delphos_tmo_1g1_order_DETAILED_ROUTE := $(GRADE_TOP_DETAILED_ROUTE)
delphos_tmo_1g1_order_ROUTING := $(TOP_ROUTING)
delphos_tmo_1g1_order_FILL := $(TOP_FILL)
delphos_tmo_1g1_order_FINAL := CORNERS="SS FF" CLOCK_TREE=1 REPORT_DIR=$(ORDER)/final

# SYNTHESIS
$(ORDER)/synth.sha: $(ORDER_SRC)/design.json $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib FORCE
	@$(call stamp,$@,$(ORDER_TOP_RTL) $(GRADE_TOP_SDC) $(SYNTHESIS_SETUP) $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib $(BASE_LANE)/tmo_lane_1g1_spare.lef,)
$(ORDER)/synth.v: $(ORDER)/synth.sha
	$(call synthesize,delphos_tmo,$(ORDER_TOP_RTL),$(GRADE_TOP_SDC),$(ORDER),$(BASE_TOP_MACRO_LIBS),$(BASE_TOP_MACRO_LEFS))

$(ORDER)/plan.sha: $(ORDER)/synth.v FORCE
	@$(call stamp,$@,flow/plan_top.py $(ORDER)/synth.v $(ORDER)/synth.cells.txt $(BASE_LANE)/tmo_lane_1g1_spare.lef,$(GRADE_TOP_PLAN))
$(ORDER)/plan.tcl: $(ORDER)/plan.sha
	$(PYTHON) flow/plan_top.py --cells $(ORDER)/synth.cells.txt --lane-lef $(BASE_LANE)/tmo_lane_1g1_spare.lef \
		--lef-dir $(PLATFORM_DIR)/lef $(GRADE_TOP_PLAN) --out $@ > $(ORDER)/plan.log

# STAGES
# Release 2.3's spare plan, with the points along long wires on the routes that repair follows: on the first
# layout a scan link of 91 um from the histogram builder to the output collector, which shares its net with a
# functional load, took a slew buffer at the end of its horizontal leg, 30 um from the straight line, with
# three groups within 30 um.
ORDER_TOP_SPARE_PLAN = $(FIX_TOP_SPARE_PLAN) --long-net-paths manhattan
$(eval $(call spare_plan,delphos_tmo_1g1_order,$(ORDER_TOP_SPARE_PLAN)))
$(call top_stages,delphos_tmo_1g1_order)

# REPORTS AND PICTURES
$(ORDER)/reports.sha: $(ORDER)/3_3_repair.odb FORCE
	@$(call stamp,$@,flow/report.tcl $(ORDER)/3_3_repair.odb,$(TOP_ROUTING))
$(ORDER)/reports/summary.txt: $(ORDER)/reports.sha
	mkdir -p $(ORDER)/reports
	$(delphos_tmo_1g1_order_ENV) $(TOP_ROUTING) STAGE_IN=$(ORDER)/3_3_repair.odb REPORT_DIR=$(ORDER)/reports \
		$(call layout,flow/report.tcl,$(ORDER)/reports.log)
$(ORDER)/placed.png: $(ORDER)/3_3_repair.odb
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" PICTURE_DEF=$(ORDER)/3_3_repair.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(ORDER)/picture.log 2>&1
$(ORDER)/routed.png: $(ORDER)/6_2_final.odb
	MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" PICTURE_DEF=$(ORDER)/6_2_final.def PICTURE_SUPPLY=1 PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(ORDER)/routed_picture.log 2>&1

# LAYOUT AND VIEWS
$(ORDER)/gds.sha: $(ORDER)/6_2_final.odb $(BASE_LANE)/tmo_lane_1g1_spare.gds FORCE
	@$(call stamp,$@,flow/gds.py $(ORDER)/6_2_final.def $(BASE_TOP_MACRO_LEFS) $(BASE_LANE)/tmo_lane_1g1_spare.gds,)
$(ORDER)/delphos_tmo_1g1_order.gds: $(ORDER)/gds.sha
	$(call stream,$(ORDER)/6_2_final.def,$(BASE_TOP_MACRO_LEFS),$(BASE_LANE)/tmo_lane_1g1_spare.gds,,$@) > $(ORDER)/gds.log

$(ORDER)/views.sha: $(ORDER)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(GRADE_TOP_SDC) $(ORDER)/6_2_final.odb $(ORDER)/6_2_final.spef,)
$(ORDER)/delphos_tmo_1g1_order_ss.lib: $(ORDER)/views.sha
	grep -v set_driving_cell $(GRADE_TOP_SDC) > $(ORDER)/views.sdc
	for corner in SS TT FF; do \
		$(delphos_tmo_1g1_order_ENV) SDC=$(ORDER)/views.sdc STAGE_IN=$(ORDER)/6_2_final.odb SPEF=$(ORDER)/6_2_final.spef \
			CLOCK_TREE=1 VIEW_OUT=$(ORDER)/delphos_tmo_1g1_order VIEW_LIBRARY=delphos_tmo_1g1_order CORNER=$$corner \
			$(call layout,flow/abstract.tcl,$(ORDER)/views_$$corner.log) || exit 1; \
	done

.PHONY: synth-top-order place-top-order route-top-order views-top-order gds-top-order early-top-order
synth-top-order: $(ORDER)/synth.v
place-top-order: $(ORDER)/3_3_repair.odb $(ORDER)/reports/summary.txt $(ORDER)/placed.png
route-top-order: $(ORDER)/6_2_final.odb
views-top-order: $(ORDER)/delphos_tmo_1g1_order_ss.lib
gds-top-order: $(ORDER)/delphos_tmo_1g1_order.gds $(ORDER)/routed.png
EARLY_TOP_ORDER ?= $(ORDER)/synth.v
early-top-order: $(EARLY_TOP_ORDER) order-design
	signoff run signoff/delphos_tmo_1g1_order.toml --early $(EARLY_TOP_ORDER) --out $(BUILD)/signoff/delphos_tmo_1g1_order.early

# GENERATED CASES
# The patched generator writes over a copy of release 2.3's cases, and the patch is the difference: the ID reads
# of two runs. File times are left out of its headers, so that the same cases always give the same patch.
ORDER_CASES := $(ORDER)/cases
define order_cases_patch
	rm -rf $(ORDER_CASES) && mkdir -p $(ORDER_CASES)/a/tests $(ORDER_CASES)/b/tests
	cp -r $(FIX_SRC)/tests/cases $(ORDER_CASES)/a/tests/ && cp -r $(FIX_SRC)/tests/cases $(ORDER_CASES)/b/tests/
	cd $(ORDER_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --out $(abspath $(ORDER_CASES))/b/tests/cases
	cd $(ORDER_CASES) && LC_ALL=C diff -ruN a/tests/cases b/tests/cases > cases.diff; [ $$? -eq 1 ]
	sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$$/\1/' $(ORDER_CASES)/cases.diff > $(ORDER_CASES)/cases.patch
endef

.PHONY: order-cases check-order-cases
order-cases: order-src
	$(order_cases_patch)
	cp $(ORDER_CASES)/cases.patch eco/status_order/cases.patch

check-order-cases: order-src
	$(order_cases_patch)
	@if cmp -s $(ORDER_CASES)/cases.patch eco/status_order/cases.patch; then \
		echo "check-order-cases: PASS"; \
	else \
		echo "check-order-cases: FAIL eco/status_order/cases.patch differs from what the patched generator writes ($(ORDER_CASES)/cases.patch)"; \
		exit 1; \
	fi

# PROJECT CHECKS OF RELEASE 2.4
# The release's checks on its top with the base's lane, then the spare check of both levels and the revision
# check (0x544D0104, each moved bit read inverted), in folders of their own. The top's spare check runs its bad
# cases on the release's placed top, whose figures tests/cases/spare_bad_order records.
.PHONY: checks-order check-spares-order check-revision-order
checks-order: $(ORDER_SRC)/design.json
	@failed=0; \
	$(MAKE) --no-print-directory checks CHECK_TOP=delphos_tmo_1g1_order CHECK_LANE=tmo_lane_1g1_spare CHECK_TOP_RTL="$(ORDER_TOP_RTL)" \
		CHECK_TOP_SDC=$(GRADE_TOP_SDC) CHECK_TOP_MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" \
		CHECK_CELL_MODELS="$(wildcard models/cells/TIE*_ASAP7_75t_L.sv)" CHECKS=$(BUILD)/checks_order || failed=1; \
	for name in spares-lane spares-order revision-order; do \
		$(MAKE) --no-print-directory check-$$name || failed=1; \
	done; \
	[ $$failed -eq 0 ]

check-spares-order: SPARE_TOP_DEF = $(ORDER)/$(call layout_stage,delphos_tmo_1g1_order).def
check-spares-order: SPARE_TOP_BAD_DEF = $(ORDER)/3_3_repair.def
check-spares-order: SPARE_TOP_LIST = $(ORDER)/spares.tsv
check-spares-order: SPARE_TOP_OPTIONS = --plan $(ORDER)/spares.plan.tsv --spine
check-spares-order: SPARE_CASES = tests/cases/spare_bad_order
check-spares-order:
	@$(MAKE) --no-print-directory check-spares-top SPARE_TOP_DEF=$(SPARE_TOP_DEF) SPARE_TOP_BAD_DEF=$(SPARE_TOP_BAD_DEF) \
		SPARE_TOP_LIST=$(SPARE_TOP_LIST) SPARE_TOP_OPTIONS="$(SPARE_TOP_OPTIONS)" SPARE_CASES=$(SPARE_CASES) \
		| sed 's/^check-spares-top: /$@: /'; exit $${PIPESTATUS[0]}

check-revision-order: REVISION_ID := 544D0104
check-revision-order: NETLIST := $(ORDER)/6_2_final.v
check-revision-order: $(BASE_SRC)/design.json
	@rm -rf $(REVISION_CHECKS)/order && mkdir -p $(REVISION_CHECKS)/order
	@[ -f $(NETLIST) ] || { echo "$@: FAIL no netlist $(NETLIST)"; exit 1; }
	@echo "$@: netlist $(NETLIST)"
	@$(call revision_moves,$(NETLIST),$(REVISION_CHECKS)/order)
	@[ "$$(grep -c '^revision: PASS ' $(REVISION_CHECKS)/order/results.txt)" -eq 9 ] && \
		! grep -q FAIL $(REVISION_CHECKS)/order/results.txt || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# HAND-OFF
# The release's views under the level's name, the grade's constraints and the list of its spare cells. The lane
# is release 2.1's (handoff-spare).
.PHONY: handoff-order
handoff-order: gds-top-order views-top-order
	$(MAKE) check-spares-order
	mkdir -p $(HANDOFF)/delphos_tmo_1g1_order
	cp $(ORDER)/6_2_final.odb $(HANDOFF)/delphos_tmo_1g1_order/delphos_tmo_1g1_order.odb
	cp $(ORDER)/6_2_final.def $(HANDOFF)/delphos_tmo_1g1_order/delphos_tmo_1g1_order.def
	cp $(ORDER)/6_2_final.v $(HANDOFF)/delphos_tmo_1g1_order/delphos_tmo_1g1_order.v
	cp $(ORDER)/6_2_final.spef $(HANDOFF)/delphos_tmo_1g1_order/delphos_tmo_1g1_order.spef
	cp $(ORDER)/delphos_tmo_1g1_order.gds $(ORDER)/delphos_tmo_1g1_order.lef $(ORDER)/delphos_tmo_1g1_order_ss.lib \
		$(ORDER)/delphos_tmo_1g1_order_tt.lib $(ORDER)/delphos_tmo_1g1_order_ff.lib $(HANDOFF)/delphos_tmo_1g1_order/
	cp $(ORDER)/spares.tsv $(HANDOFF)/delphos_tmo_1g1_order/delphos_tmo_1g1_order.spares.tsv
	cp constraints/delphos_tmo_1g1.func.sdc $(HANDOFF)/delphos_tmo_1g1_order/delphos_tmo_1g1_order.func.sdc
	cp constraints/delphos_tmo_1g1.shift.sdc $(HANDOFF)/delphos_tmo_1g1_order/delphos_tmo_1g1_order.shift.sdc

# PICTURES
.PHONY: pictures-order ir-maps-order
pictures-order: $(ORDER)/placed.png $(ORDER)/routed.png
	cp $(ORDER)/placed.png runs/pictures/delphos_tmo_1g1_order_placed.png
	cp $(ORDER)/routed.png runs/pictures/delphos_tmo_1g1_order_routed.png

ir-maps-order:
	for net in VDD VSS; do \
		$(IR_MAP) --voltage $(BUILD)/signoff/delphos_tmo_1g1_order/ir/$$net.voltage.csv --net $$net --share 1.8 \
			--def $(ORDER)/6_2_final.def $(foreach lef,$(BASE_TOP_MACRO_LEFS),--lef $(lef)) --sources signoff/delphos_tmo.bumps.toml \
			--scale 2 --out runs/pictures/delphos_tmo_1g1_order_ir_$$net.png || exit 1; \
	done

# RELEASE 2.3'S NEW RUNS
# The six runs that release 2.3 added are outside the sign-off bench, which takes twelve runs at most, so they run
# here on release 2.4's RTL with its testbench and cases, and each must pass.
ORDER_CHECKS := $(BUILD)/order_checks

# $(call order_files,OUT,RTL SOURCE,TESTBENCH): the RTL of a copy of the sources with release 2.4's models and testbench
order_files = { echo $(ORDER_SRC)/tb/sram_fault_pkg.sv && ls $(ORDER_SRC)/models/sram/*.sv $(ORDER_SRC)/models/cells/*.sv && \
	$(PYTHON) -c 'import json, sys; [print(sys.argv[1] + "/" + name) \
		for name in json.load(open(sys.argv[1] + "/design.json"))["files"]]' $2 && echo $3; } > $1

.PHONY: check-order-runs
check-order-runs: $(ORDER_SRC)/design.json
	@rm -rf $(ORDER_CHECKS)/runs && mkdir -p $(ORDER_CHECKS)/runs
	@$(call order_files,$(ORDER_CHECKS)/runs/release_2.4.f,$(ORDER_SRC),$(ORDER_SRC)/tb/tb_delphos_tmo.sv)
	@failed=0; \
	for run in $(FIX_NEW_RUNS); do \
		$(call simulate,$(ORDER_CHECKS)/runs/release_2.4.f,tb_delphos_tmo,+test=$$run +period_ns=1.0 +cases=$(ORDER_SRC)/tests/cases,$(ORDER_CHECKS)/runs/$$run.log); \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(ORDER_CHECKS)/runs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "$@: $$run passes on release 2.4"; \
		else echo "$@: FAIL $$run on release 2.4, exit status $$status, see $(ORDER_CHECKS)/runs/$$run.log"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# STATUS READ ORDER
# The top-level testbench cannot check the reads of a STATUS poll, so a testbench of its own drives the top's AHB
# port through MBIST and generation trials and compares every read. It must pass on release 2.4's RTL at both clock
# periods, and fail on release 2.3's at the first error recorded in tests/cases/order_faults/expected.
ORDER_UNIT_TB = $(ORDER_SRC)/tests/unit/status_order_unit_tb.sv
ORDER_PERIODS := 0.908 1.0
ORDER_FAULT_CASES := tests/cases/order_faults

.PHONY: check-unit-order
check-unit-order: $(ORDER_SRC)/design.json
	@rm -rf $(ORDER_CHECKS)/unit && mkdir -p $(ORDER_CHECKS)/unit && touch $(ORDER_CHECKS)/unit/found
	@$(call order_files,$(ORDER_CHECKS)/unit/release_2.4.f,$(ORDER_SRC),$(ORDER_UNIT_TB))
	@$(call order_files,$(ORDER_CHECKS)/unit/release_2.3.f,$(FIX_SRC),$(ORDER_UNIT_TB))
	@failed=0; \
	for period in $(ORDER_PERIODS); do \
		log=$(ORDER_CHECKS)/unit/release_2.4_$$period.log; \
		timeout $(UNIT_TIMEOUT) $(call simulate,$(ORDER_CHECKS)/unit/release_2.4.f,status_order_unit_tb,+period_ns=$$period,$$log); \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^checked .* 0 errors' $$log; then \
			echo "$@: release 2.4 at $$period ns passes, $$(grep -m 1 '^checked ' $$log)"; \
		else echo "$@: FAIL release 2.4 at $$period ns, exit status $$status, see $$log"; failed=1; fi; \
		log=$(ORDER_CHECKS)/unit/release_2.3_$$period.log; \
		timeout $(UNIT_TIMEOUT) $(call simulate,$(ORDER_CHECKS)/unit/release_2.3.f,status_order_unit_tb,+period_ns=$$period,$$log); \
		status=$$?; \
		if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^BENCH FAIL' $$log; then \
			printf '%s\t%s\n' $$period "$$(grep -m 1 '^ERROR ' $$log)" >> $(ORDER_CHECKS)/unit/found; \
		else printf '%s\t%s\n' $$period "PASSED or did not end, exit status $$status" >> $(ORDER_CHECKS)/unit/found; fi; \
	done; \
	if [ ! -s $(ORDER_FAULT_CASES)/expected ]; then \
		echo "$@: FAIL no record in $(ORDER_FAULT_CASES)/expected"; failed=1; \
	elif diff $(ORDER_FAULT_CASES)/expected $(ORDER_CHECKS)/unit/found > $(ORDER_CHECKS)/unit/diff.txt; then \
		echo "$@: release 2.3 fails at its recorded first error at both periods"; \
	else sed 's/^/$@: /' $(ORDER_CHECKS)/unit/diff.txt; echo "$@: FAIL release 2.3 differs from the record"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# MODEL
# The unit tests and the fraction check of release 2.4's model, in its copy of the sources.
.PHONY: check-order-model
check-order-model: $(ORDER_SRC)/design.json
	mkdir -p $(ORDER)/model
	cd $(ORDER_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(abspath $(ORDER))/model/pytest \
		model/test_model.py
	cd $(ORDER_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/check_fractions.py
