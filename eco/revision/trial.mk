# Not included in the build, since no later layout needs the trial. It runs at release 2.2's commit, which the
# README names, where it was part of eco/revision/revision.mk.

# TRIAL OF A METAL-ONLY CHANGE
# The trial moves every bit of the base by metal, so its routed netlist must read 0x544D01FE unmoved, and each
# bit moved back on a copy must read that value with the bit inverted.
.PHONY: check-revision-trial
check-revision-trial: REVISION_ID := 544D01FE
check-revision-trial: NETLIST := $(BUILD)/delphos_tmo_1g1_spare_trial/6_2_final.v
check-revision-trial: $(BASE_SRC)/design.json
	@rm -rf $(REVISION_CHECKS)/trial && mkdir -p $(REVISION_CHECKS)/trial
	@[ -f $(NETLIST) ] || { echo "$@: FAIL no netlist $(NETLIST)"; exit 1; }
	@echo "$@: netlist $(NETLIST)"
	@$(call revision_moves,$(NETLIST),$(REVISION_CHECKS)/trial)
	@[ "$$(grep -c '^revision: PASS ' $(REVISION_CHECKS)/trial/results.txt)" -eq 9 ] && \
		! grep -q FAIL $(REVISION_CHECKS)/trial/results.txt || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# TRIAL OF A METAL-ONLY CHANGE
# The trial on a copy of release 2.1's top, with the checks that such a change can move, and its revision reads.
trial-signoff: base-design
	mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/trial.failed
	$(MAKE) metal-eco-signoff || touch $(BUILD)/signoff/trial.failed
	$(MAKE) check-revision-trial || touch $(BUILD)/signoff/trial.failed
	test ! -e $(BUILD)/signoff/trial.failed
