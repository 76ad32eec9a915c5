# SPARE CELLS
# The spare check of each level of the base reads its final layout where one exists and its placed one before
# that, and writes the level's spare list for the hand-off. It then runs on two bad cases that
# scripts/spare_bad_case.py makes from the level's placed layout by the recipes in tests/cases/spare_bad, one
# with a group removed and one with a spare input left open, and each must fail exactly as recorded.

.PHONY: check-spares-lane check-spares-top check-spares-used-bad check-spares-hold spare-lists spare-pictures
SPARES := $(BUILD)/spares
SPARE_CASES := tests/cases/spare_bad
SPARE_PICTURES := runs/pictures

# The buffers that the class of fix needs within 30 um of the logic that changes.
SPARE_CLASS_BUFFERS := 8

SPARE_LANE_LEFS = $(KIT_LEFS) $(LANE_MACRO_LEFS)
SPARE_TOP_LEFS = $(KIT_LEFS) $(BASE_TOP_MACRO_LEFS)
SPARE_LANE_DEF = $(BASE_LANE)/$(call layout_stage,tmo_lane_1g1_spare).def
SPARE_TOP_DEF = $(BASE_TOP)/$(call layout_stage,delphos_tmo_1g1_spare).def
SPARE_LANE_BAD_DEF = $(BASE_LANE)/3_3_repair.def
SPARE_TOP_BAD_DEF = $(BASE_TOP)/3_3_repair.def
SPARE_LANE_LIST = $(BASE_LANE)/spares.tsv
SPARE_TOP_LIST = $(BASE_TOP)/spares.tsv

# Before the clock tree a spare flop may sit on its clock port's own net.
spare_stage = $(if $(filter 2_% 3_%,$(notdir $1)),--placed)

# $(call check_spares,DEF,LEFS,OPTIONS)
check_spares = $(PYTHON) scripts/check_spares.py --def $1 $(foreach lef,$2,--lef $(lef)) \
	--class-buffers $(SPARE_CLASS_BUFFERS) $3

# Each level's layout must hold every group that its plan made. The top's fabric serves its spine, not the
# channels between and beside the lanes.
SPARE_LANE_OPTIONS = --plan $(BASE_LANE)/spares.plan.tsv
SPARE_TOP_OPTIONS = --plan $(BASE_TOP)/spares.plan.tsv --spine

# $(call spare_cases,TARGET,LEVEL PREFIX,PLACED DEF,LEFS,OPTIONS): both bad cases of a level. The planted layouts are
# removed after the run, the logs are kept.
spare_cases = for case in $2_group $2_input; do \
		if $(PYTHON) scripts/spare_bad_case.py --def $3 --recipe $(SPARE_CASES)/$$case.recipe --out $(SPARES)/$$case.def \
				> $(SPARES)/$$case.log 2>&1 && \
			! $(call check_spares,$(SPARES)/$$case.def,$4,$(call spare_stage,$3) $5) >> $(SPARES)/$$case.log 2>&1 && \
			grep '^check_spares: FAIL' $(SPARES)/$$case.log | diff - $(SPARE_CASES)/$$case.expected; then \
			echo "$1: the bad case $(SPARE_CASES)/$$case fails with exactly its $$(wc -l < $(SPARE_CASES)/$$case.expected) recorded faults"; \
		else echo "$1: FAIL the bad case $(SPARE_CASES)/$$case did not fail as recorded (log in $(SPARES)/$$case.log)"; failed=1; fi; \
		rm -f $(SPARES)/$$case.def; \
	done

check-spares-lane:
	@mkdir -p $(SPARES)
	@failed=0; \
	$(call check_spares,$(SPARE_LANE_DEF),$(SPARE_LANE_LEFS),$(call spare_stage,$(SPARE_LANE_DEF)) $(SPARE_LANE_OPTIONS) --list $(SPARE_LANE_LIST)) \
		| sed -e '/^check_spares: PASS$$/d' -e 's/^check_spares: /check-spares-lane: /'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	$(call spare_cases,check-spares-lane,lane,$(SPARE_LANE_BAD_DEF),$(SPARE_LANE_LEFS),$(SPARE_LANE_OPTIONS)); \
	[ $$failed -eq 0 ] && echo "check-spares-lane: PASS" || { echo "check-spares-lane: FAIL"; exit 1; }

check-spares-top:
	@mkdir -p $(SPARES)
	@failed=0; \
	$(call check_spares,$(SPARE_TOP_DEF),$(SPARE_TOP_LEFS),$(call spare_stage,$(SPARE_TOP_DEF)) $(SPARE_TOP_OPTIONS) --list $(SPARE_TOP_LIST)) \
		| sed -e '/^check_spares: PASS$$/d' -e 's/^check_spares: /check-spares-top: /'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	$(call spare_cases,check-spares-top,top,$(SPARE_TOP_BAD_DEF),$(SPARE_TOP_LEFS),$(SPARE_TOP_OPTIONS)); \
	[ $$failed -eq 0 ] && echo "check-spares-top: PASS" || { echo "check-spares-top: FAIL"; exit 1; }

# USED FABRIC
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

# SPARE LISTS
# The list is written whatever the check finds, and its verdict is left to the checks above.
spare-lists:
	mkdir -p $(SPARES)
	rm -f $(SPARE_LANE_LIST) $(SPARE_TOP_LIST)
	-$(call check_spares,$(SPARE_LANE_DEF),$(SPARE_LANE_LEFS),$(call spare_stage,$(SPARE_LANE_DEF)) $(SPARE_LANE_OPTIONS) --list $(SPARE_LANE_LIST)) \
		> $(SPARES)/lane_list.log
	-$(call check_spares,$(SPARE_TOP_DEF),$(SPARE_TOP_LEFS),$(call spare_stage,$(SPARE_TOP_DEF)) $(SPARE_TOP_OPTIONS) --list $(SPARE_TOP_LIST)) \
		> $(SPARES)/top_list.log
	test -s $(SPARE_LANE_LIST) && test -s $(SPARE_TOP_LIST)

# PICTURES OF THE SPARE GROUPS
spare-pictures:
	$(PYTHON) scripts/spare_map.py --def $(SPARE_LANE_DEF) $(foreach lef,$(SPARE_LANE_LEFS),--lef $(lef)) --level tmo_lane_1g1_spare --scale 5 \
		--out $(SPARE_PICTURES)/tmo_lane_1g1_spare_spares.png
	$(PYTHON) scripts/spare_map.py --def $(SPARE_TOP_DEF) $(foreach lef,$(SPARE_TOP_LEFS),--lef $(lef)) --level delphos_tmo_1g1_spare --scale 3 \
		--out $(SPARE_PICTURES)/delphos_tmo_1g1_spare_spares.png
