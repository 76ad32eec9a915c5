# SPARE CELLS
# The spare check of each level of the base reads its final layout where one exists and its placed one before
# that, and writes the level's spare list for the hand-off. It then runs on two bad cases that
# scripts/spare_bad_case.py makes from the level's placed layout by the recipes in tests/cases/spare_bad, one
# with a group removed and one with a spare input left open, and each must fail exactly as recorded.

.PHONY: check-spares-lane check-spares-top spare-lists spare-pictures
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
