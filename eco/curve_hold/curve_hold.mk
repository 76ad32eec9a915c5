# RELEASE 2.2: CURVE HOLD, THE FIRST CHANGE ON RELEASE 2.1'S BASE BY METAL ALONE
# Not included in the build, since no later layout needs it. It runs at release 2.2's commit, which the README
# names, where its sources part was still in this file.

# SYNTHESIS OF THE PATCHED RTL
# The sign-off command holds the edited layout's netlist to this netlist and to the patched RTL. It is not
# laid out: the layout is release 2.1's with wires changed.
HOLD_TOP_RTL = $(addprefix $(HOLD_SRC)/,$(call design_files,$(HOLD_SRC)/design.json))
$(HOLD)/synth.sha: $(HOLD_SRC)/design.json $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib FORCE
	@$(call stamp,$@,$(HOLD_TOP_RTL) $(GRADE_TOP_SDC) $(SYNTHESIS_SETUP) $(BASE_LANE)/tmo_lane_1g1_spare_ss.lib $(BASE_LANE)/tmo_lane_1g1_spare.lef,)
$(HOLD)/synth.v: $(HOLD)/synth.sha
	$(call synthesize,delphos_tmo,$(HOLD_TOP_RTL),$(GRADE_TOP_SDC),$(HOLD),$(BASE_TOP_MACRO_LIBS),$(BASE_TOP_MACRO_LEFS))
.PHONY: synth-hold
synth-hold: $(HOLD)/synth.v

# SIGN-OFF DESIGN FILE
# The bench runs the patched copy with the patched cases.
$(HOLD)/design.json: $(HOLD_SRC)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design $(HOLD_SRC)/design.json --root $(HOLD_SRC) --period 0.908 \
		--sdc $(GRADE_TOP_SDC) --claimed 4.405 --out $@

# PRACTICE RUN
# One spare inverter and one spare flop of the base taken into use and stitched into the hclk chain, to try
# the edit list, the route and the checks that a metal-only change moves before the change itself.
PRACTICE := $(BUILD)/delphos_tmo_1g1_practice
$(eval $(call metal_eco_gates,$(PRACTICE),eco/curve_hold/practice.tsv,practice_))
$(eval $(call metal_eco_stages,$(PRACTICE),delphos_tmo_1g1_practice,$(PRACTICE)/edits.tsv))

.PHONY: practice-eco practice-signoff
practice-eco: $(PRACTICE)/delphos_tmo_1g1_practice.gds $(PRACTICE)/wires.txt $(PRACTICE)/masks.txt
practice-signoff: practice-eco base-design
	flock $(SIGNOFF_LOCK) signoff run signoff/delphos_tmo_1g1_practice.toml --only frozen,routing,drc,lvs,slack,crossings \
		-j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/delphos_tmo_1g1_practice

# THE CHANGE
# eco/curve_hold/gates.tsv is the gate-level form of rtl.patch on the spare kinds. Its edit list and the list of
# used spares are generated against the base and committed beside it; the generated pair must equal them.
$(eval $(call metal_eco_gates,$(HOLD),eco/curve_hold/gates.tsv,hold_))
$(eval $(call metal_eco_stages,$(HOLD),delphos_tmo_1g1_hold,eco/curve_hold/edits.tsv))

.PHONY: hold-edits check-hold-edits
hold-edits: $(HOLD)/edits.tsv
	cp $(HOLD)/edits.tsv eco/curve_hold/edits.tsv
	cp $(HOLD)/spares.tsv eco/curve_hold/spares.tsv
check-hold-edits: $(HOLD)/edits.tsv
	cmp $(HOLD)/edits.tsv eco/curve_hold/edits.tsv
	cmp $(HOLD)/spares.tsv eco/curve_hold/spares.tsv
	@echo "check-hold-edits: the committed edit list and spare list are those of eco/curve_hold/gates.tsv"

# VIEWS
$(HOLD)/views.sha: $(HOLD)/6_2_final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl $(GRADE_TOP_SDC) $(HOLD)/6_2_final.odb $(HOLD)/6_2_final.spef,)
$(HOLD)/delphos_tmo_1g1_hold_ss.lib: $(HOLD)/views.sha
	grep -v set_driving_cell $(GRADE_TOP_SDC) > $(HOLD)/views.sdc
	for corner in SS TT FF; do \
		$(METAL_ECO_ENV) SDC=$(HOLD)/views.sdc STAGE_IN=$(HOLD)/6_2_final.odb SPEF=$(HOLD)/6_2_final.spef \
			CLOCK_TREE=1 VIEW_OUT=$(HOLD)/delphos_tmo_1g1_hold VIEW_LIBRARY=delphos_tmo_1g1_hold CORNER=$$corner \
			$(call layout,flow/abstract.tcl,$(HOLD)/views_$$corner.log) || exit 1; \
	done

.PHONY: hold-eco views-hold hold-design hold-crossings
hold-eco: $(HOLD)/delphos_tmo_1g1_hold.gds $(HOLD)/wires.txt $(HOLD)/masks.txt
views-hold: $(HOLD)/delphos_tmo_1g1_hold_ss.lib
hold-design: $(HOLD)/design.json $(HOLD)/synth.v base-design
hold-crossings: hold-eco hold-design
	signoff run signoff/delphos_tmo_1g1_hold.toml --only crossings -j $(SIGNOFF_THREADS) \
		--out $(BUILD)/signoff/delphos_tmo_1g1_hold.crossings

# PROJECT CHECKS OF RELEASE 2.2
# The release's checks on its top with the base's lane, then the revision check (0x544D0102, each moved bit
# read inverted) and the spare check on the used fabric, in folders of their own.
.PHONY: checks-hold check-revision-hold
checks-hold: $(HOLD_SRC)/design.json
	@failed=0; \
	$(MAKE) --no-print-directory checks CHECK_TOP=delphos_tmo_1g1_hold CHECK_LANE=tmo_lane_1g1_spare CHECK_TOP_RTL="$(HOLD_TOP_RTL)" \
		CHECK_TOP_SDC=$(GRADE_TOP_SDC) CHECK_TOP_MACRO_LEFS="$(BASE_TOP_MACRO_LEFS)" \
		CHECK_CELL_MODELS="$(wildcard models/cells/TIE*_ASAP7_75t_L.sv)" CHECKS=$(BUILD)/checks_hold || failed=1; \
	for name in revision-hold spares-hold spares-used-bad hold-signals hold-edits metal-eco-bad; do \
		$(MAKE) --no-print-directory check-$$name || failed=1; \
	done; \
	[ $$failed -eq 0 ]

check-revision-hold: REVISION_ID := 544D0102
check-revision-hold: NETLIST := $(HOLD)/6_2_final.v
check-revision-hold: $(BASE_SRC)/design.json
	@rm -rf $(REVISION_CHECKS)/hold && mkdir -p $(REVISION_CHECKS)/hold
	@[ -f $(NETLIST) ] || { echo "$@: FAIL no netlist $(NETLIST)"; exit 1; }
	@echo "$@: netlist $(NETLIST)"
	@$(call revision_moves,$(NETLIST),$(REVISION_CHECKS)/hold)
	@[ "$$(grep -c '^revision: PASS ' $(REVISION_CHECKS)/hold/results.txt)" -eq 9 ] && \
		! grep -q FAIL $(REVISION_CHECKS)/hold/results.txt || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# PATHS THROUGH THE CHANGE
# Worst setup and hold through each net of the edit list, one corner a session, on the final database.
$(HOLD)/paths_SS.txt $(HOLD)/paths_FF.txt: $(HOLD)/6_2_final.odb flow/changed_paths.tcl eco/curve_hold/edits.tsv
	for corner in SS FF; do \
		$(METAL_ECO_ENV) CLOCK_TREE=1 CORNER=$$corner STAGE_IN=$(HOLD)/6_2_final.odb SPEF=$(HOLD)/6_2_final.spef \
			METAL_ECO_EDITS=eco/curve_hold/edits.tsv PATHS_OUT=$(HOLD)/paths_$$corner.txt \
			$(call layout,flow/changed_paths.tcl,$(HOLD)/paths_$$corner.log) || exit 1; \
	done
.PHONY: hold-paths
hold-paths: $(HOLD)/paths_SS.txt

# HAND-OFF
# The release's views under the level's name, the grade's constraints, the edit list with the used spares and
# their distances, the spares that remain free, and the mask record, so that only the changed masks are cut.
.PHONY: handoff-hold
handoff-hold: hold-eco views-hold
	$(MAKE) check-spares-hold
	mkdir -p $(HANDOFF)/delphos_tmo_1g1_hold
	cp $(HOLD)/6_2_final.odb $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.odb
	cp $(HOLD)/6_2_final.def $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.def
	cp $(HOLD)/6_2_final.v $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.v
	cp $(HOLD)/6_2_final.spef $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.spef
	cp $(HOLD)/delphos_tmo_1g1_hold.gds $(HOLD)/delphos_tmo_1g1_hold.lef $(HOLD)/delphos_tmo_1g1_hold_ss.lib \
		$(HOLD)/delphos_tmo_1g1_hold_tt.lib $(HOLD)/delphos_tmo_1g1_hold_ff.lib $(HANDOFF)/delphos_tmo_1g1_hold/
	cp constraints/delphos_tmo_1g1.func.sdc $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.func.sdc
	cp constraints/delphos_tmo_1g1.shift.sdc $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.shift.sdc
	cp eco/curve_hold/edits.tsv $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.edits.tsv
	cp eco/curve_hold/spares.tsv $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.used_spares.tsv
	cp $(HOLD)/spares.remaining.tsv $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.spares.tsv
	cp $(HOLD)/masks.txt $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.masks.txt
	cp $(HOLD)/wires.txt $(HANDOFF)/delphos_tmo_1g1_hold/delphos_tmo_1g1_hold.wires.txt
-include eco/curve_hold/compare.mk

# BAD CASES OF THE EDIT LIST
# Gate lists that the mapper must refuse, and edit lists that the metal-only stage must refuse before it
# routes, each on the base's routed lane, with the message recorded in tests/cases/metal_eco_bad/expected.
METAL_ECO_BAD := $(BUILD)/metal_eco_bad
METAL_ECO_BAD_CASES := tests/cases/metal_eco_bad
.PHONY: check-metal-eco-bad
check-metal-eco-bad: $(BASE_LANE)/6_2_final.odb
	@rm -rf $(METAL_ECO_BAD) && mkdir -p $(METAL_ECO_BAD)
	@for name in unknown_source missing_net flop_no_scan move_outside; do \
		! $(PYTHON) flow/metal_eco_map.py --def $(BASE_LANE)/6_2_final.def --gates $(METAL_ECO_BAD_CASES)/$$name.tsv \
			--chains "clk:0-1" --edits $(METAL_ECO_BAD)/$$name.edits --used $(METAL_ECO_BAD)/$$name.used \
			> $(METAL_ECO_BAD)/$$name.log 2>&1 || { echo "$@: FAIL $$name was taken"; exit 1; }; \
		printf '%s\t%s\n' $$name "$$(tail -n 1 $(METAL_ECO_BAD)/$$name.log)" >> $(METAL_ECO_BAD)/found; \
	done
	@for name in two_drivers pin_taken; do \
		! $(tmo_lane_1g1_spare_ENV) $(LANE_ROUTING) CLOCK_LAYERS=$(LANE_SIGNAL_LAYERS) \
			METAL_ECO_EDITS=$(METAL_ECO_BAD_CASES)/$$name.tsv STAGE_IN=$(BASE_LANE)/6_2_final.odb STAGE_OUT=$(METAL_ECO_BAD)/$$name \
			$(call layout,flow/metal_eco.tcl,$(METAL_ECO_BAD)/$$name.log) || { echo "$@: FAIL $$name was routed"; exit 1; }; \
		printf '%s\t%s\n' $$name "$$(grep -o 'metal eco: .*' $(METAL_ECO_BAD)/$$name.log | tail -n 1)" >> $(METAL_ECO_BAD)/found; \
	done
	@diff $(METAL_ECO_BAD_CASES)/expected $(METAL_ECO_BAD)/found || { echo "$@: FAIL the messages differ from those recorded"; exit 1; }
	@echo "$@: the $$(wc -l < $(METAL_ECO_BAD_CASES)/expected) bad cases fail with their recorded messages"

# PICTURE
# The used spares and the wires of the changed nets over the top's layout.
.PHONY: hold-picture
hold-picture: $(HOLD)/wires.txt
	$(PYTHON) scripts/change_map.py --def $(HOLD)/6_2_final.def --start $(METAL_ECO_START).def \
		$(foreach lef,$(SPARE_TOP_LEFS),--lef $(lef)) --used eco/curve_hold/spares.tsv --wires $(HOLD)/wires.txt \
		--level delphos_tmo_1g1_hold --scale 3 --out runs/pictures/delphos_tmo_1g1_hold_change.png

# EXISTING SIGNALS
# The nets that the gate list reads carry the RTL's signals on random patterns of the base's routed netlist.
# The bad case reads the reset of the wrong polarity, which the check must refuse.
HOLD_SIGNALS = $(PYTHON) eco/curve_hold/signals.py --def $(METAL_ECO_START).def --platform $(PLATFORM_DIR) \
	--lib $(METAL_ECO_LANE)/$(METAL_ECO_LANE_LEVEL)_tt.lib
.PHONY: check-hold-signals
check-hold-signals: $(METAL_ECO_START).odb
	@$(HOLD_SIGNALS) --gates eco/curve_hold/gates.tsv | sed 's/^signals: /$@: /'; [ $${PIPESTATUS[0]} -eq 0 ]
	@mkdir -p $(HOLD) && sed 's/B=net:net12757|/B=net:net1592|/' eco/curve_hold/gates.tsv > $(HOLD)/gates_bad.tsv
	@! cmp -s eco/curve_hold/gates.tsv $(HOLD)/gates_bad.tsv
	@! $(HOLD_SIGNALS) --gates $(HOLD)/gates_bad.tsv > $(HOLD)/signals_bad.log
	@grep -q '^signals: FAIL reg_clear/B: net1592 is not hrst_n' $(HOLD)/signals_bad.log
	@echo "$@: the bad case (the reset of the other polarity) fails as it must"

# DRC WINDOWS
# The kit's deck runs on a sample of windows. The nets and spares of the change that lie in a sampled window of
# the release's sign-off run, and those that the deck did not check.
HOLD_DRC ?= $(BUILD)/signoff/delphos_tmo_1g1_hold/drc
.PHONY: hold-drc-windows
hold-drc-windows:
	$(PYTHON) scripts/drc_windows.py --drc $(HOLD_DRC) --def $(HOLD)/6_2_final.def --start $(METAL_ECO_START).def \
		--edits eco/curve_hold/edits.tsv --used eco/curve_hold/spares.tsv --out $(HOLD)/drc_windows.txt

# USED FABRIC
.PHONY: check-spares-used-bad check-spares-hold
# With a list of the spares that a metal-only change took into use, the check holds the rest of the fabric
# as before and reports what the change leaves. Its cases start from a used fabric that
# scripts/spare_bad_case.py makes from the base's routed top by the recipe top_used, with the fill, taps and
# wiring left out since the check reads none of them, and each further case is made from that. A case must
# print exactly its recorded SHORT and FAIL lines, and fail the check exactly when it records a FAIL line.
SPARE_USED_BASE = $(BASE_TOP)/6_2_final.def
SPARE_USED_CASES := top_used top_used_short top_used_unlisted top_used_output top_used_clock top_used_input \
	top_used_list top_used_fabric

check-spares-used-bad:
	@mkdir -p $(SPARES)
	@failed=0; \
	for case in $(SPARE_USED_CASES); do \
		expected=$(SPARE_CASES)/$$case.expected; \
		if [ $$case = top_used ]; then start="--def $(SPARE_USED_BASE) --bare"; \
		else start="--def $(SPARES)/top_used.def --used $(SPARES)/top_used.tsv"; fi; \
		$(PYTHON) scripts/spare_bad_case.py $$start --recipe $(SPARE_CASES)/$$case.recipe $(foreach lef,$(SPARE_TOP_LEFS),--lef $(lef)) \
			--out $(SPARES)/$$case.def --used-out $(SPARES)/$$case.tsv > $(SPARES)/$$case.log 2>&1 && \
		{ $(call check_spares,$(SPARES)/$$case.def,$(SPARE_TOP_LEFS),$(SPARE_TOP_OPTIONS) --used $(SPARES)/$$case.tsv) \
			>> $(SPARES)/$$case.log 2>&1; status=$$?; } && \
		if grep -q '^check_spares: FAIL' $$expected; then verdict=fails; [ $$status -ne 0 ]; else verdict=passes; [ $$status -eq 0 ]; fi && \
		grep '^check_spares: \(SHORT\|FAIL\)' $(SPARES)/$$case.log | diff - $$expected > /dev/null; \
		if [ $$? -eq 0 ]; then \
			echo "check-spares-used-bad: the case $(SPARE_CASES)/$$case $$verdict with exactly its $$(wc -l < $$expected) recorded lines"; \
		else echo "check-spares-used-bad: FAIL the case $(SPARE_CASES)/$$case did not end as recorded (log in $(SPARES)/$$case.log)"; failed=1; fi; \
	done; \
	rm -f $(foreach case,$(SPARE_USED_CASES),$(SPARES)/$(case).def); \
	[ $$failed -eq 0 ] && echo "check-spares-used-bad: PASS" || { echo "check-spares-used-bad: FAIL"; exit 1; }

# Release 2.2 takes spares of the base's top into use by metal alone, so its layout keeps the base's groups
# and plan. The list of the spares left is written for the next change.
SPARE_HOLD = $(BUILD)/delphos_tmo_1g1_hold
SPARE_HOLD_USED = eco/curve_hold/spares.tsv

check-spares-hold:
	@mkdir -p $(SPARES)
	@$(call check_spares,$(SPARE_HOLD)/6_2_final.def,$(SPARE_TOP_LEFS),$(SPARE_TOP_OPTIONS) --used $(SPARE_HOLD_USED) \
		--list $(SPARE_HOLD)/spares.remaining.tsv) | sed -e 's/^check_spares: /check-spares-hold: /'; \
	exit $${PIPESTATUS[0]}
