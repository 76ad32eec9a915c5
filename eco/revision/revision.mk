# RELEASE 2.1: REVISION FIELD
# The ECO-ready base of the 1.1 GHz grade reads ID[7:0] from eight pairs of tie cells, so that a later
# release can change the minor revision by moving wires. The change is a set of patches in eco/revision/,
# applied to a copy of release 1.1's patched sources in $(BASE_SRC). The lane's description comes along,
# since its bench reads the top's register file.

BASE_SRC := $(BUILD)/delphos_tmo_1g1_spare/src
BASE_PATCHES := $(sort $(wildcard eco/revision/*.patch))
BASE_COPIED := designs

.PHONY: base-src
$(BASE_SRC).sha: $(ECO_SRC)/design.json FORCE
	@$(call stamp,$@,$(ECO)/src.sha $(BASE_PATCHES) $(shell git ls-files $(BASE_COPIED) 2>/dev/null || find $(BASE_COPIED) -type f),)
$(BASE_SRC)/design.json: $(BASE_SRC).sha
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	cp -r $(ECO_SRC)/. $(BASE_COPIED) $(BASE_SRC)/
	for patch in $(BASE_PATCHES); do \
		patch -s -p1 -d $(BASE_SRC) < $$patch || exit 1; \
	done
base-src: $(BASE_SRC)/design.json

# PROOF AGAINST RELEASE 1.1
# Every source of the patched copy but the register file, the design's file list and the new wrapper is
# release 1.1's byte for byte, and the patched register file is proved equal to release 1.1's at every port.
# The bad case sets the revision to 0x02 in a copy, which the proof must refuse at read_data.
REVISION_CHECKS := $(BUILD)/checks_revision
REVISION_PROOF_FILES := rtl/top/register_file.sv rtl/top/gated_register.sv rtl/lib/clock_gate.sv
REVISION_CELL_MODELS := $(foreach cell,ICGx1 TIEHIx1 TIELOx1,models/cells/$(cell)_ASAP7_75t_L.sv)

# $(call revision_proof,RELEASE FILES,PATCHED FILES,LOG)
revision_proof = PROOF_RELEASE="$1 $(REVISION_CELL_MODELS)" PROOF_PATCHED="$2 $(REVISION_CELL_MODELS)" \
	yosys -q -c eco/revision/rtl_proof.tcl -l $3 > /dev/null 2>&1

.PHONY: check-revision-rtl
check-revision-rtl: $(BASE_SRC)/design.json
	@rm -rf $(REVISION_CHECKS)/rtl && mkdir -p $(REVISION_CHECKS)/rtl/bad/rtl/top
	@$(PYTHON) scripts/revision_check.py sources --release $(ECO_SRC) --base $(BASE_SRC) --lane designs/tmo_lane.json \
		| sed 's/^revision sources: /check-revision-rtl: /'; [ $${PIPESTATUS[0]} -eq 0 ]
	@$(call revision_proof,$(addprefix $(ECO_SRC)/,$(REVISION_PROOF_FILES)),$(addprefix $(BASE_SRC)/,$(REVISION_PROOF_FILES) \
		rtl/lib/revision_bit.sv),$(REVISION_CHECKS)/rtl/proof.log); \
		status=$$?; grep -A2 '^Found [0-9]* \$$equiv cells' $(REVISION_CHECKS)/rtl/proof.log | sed 's/^ */check-revision-rtl: /'; \
		[ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $(REVISION_CHECKS)/rtl/proof.log
	@sed "s/REVISION = 8'h01;/REVISION = 8'h02;/" $(BASE_SRC)/rtl/top/register_file.sv > $(REVISION_CHECKS)/rtl/bad/rtl/top/register_file.sv
	@! cmp -s $(BASE_SRC)/rtl/top/register_file.sv $(REVISION_CHECKS)/rtl/bad/rtl/top/register_file.sv
	@! $(call revision_proof,$(addprefix $(ECO_SRC)/,$(REVISION_PROOF_FILES)),$(REVISION_CHECKS)/rtl/bad/rtl/top/register_file.sv \
		$(addprefix $(BASE_SRC)/,$(filter-out rtl/top/register_file.sv,$(REVISION_PROOF_FILES)) rtl/lib/revision_bit.sv),$(REVISION_CHECKS)/rtl/bad.log)
	@grep -q 'Unproven \$$equiv .*read_data' $(REVISION_CHECKS)/rtl/bad.log
	@echo "check-revision-rtl: the bad case (revision 0x02) fails the proof at read_data as it must"
	@echo "check-revision-rtl: PASS"

# REVISION CHECK
# On copies of the routed top, each bit's net is moved in turn from its tie cell onto the open partner, and
# ID is read through the AHB port by netlist simulation: release 2.1's value unmoved, and that value with
# the moved bit inverted after each move. The lanes are simulated from the patched copy's lane RTL, since
# the ID path does not pass through them. The bad case, tests/cases/revision_bad.patch, keeps release 1.1's
# term that sets bit 0 behind the read multiplexer. Synthesized, it leaves bit 0's tie-high without a load
# and must fail with exactly the two faults below, the second a read of 0x544D0101 for 0x544D0100.
REVISION_ID := 544D0101
REVISION_BAD_FAULTS := "revision pairs: FAIL bit 0: the output of u_control.u_register_file.gen_revision[0].u_revision.u_tie_high reaches no pin" \
	"revision: FAIL move_0 read ID 0x544d0101, expected 0x544d0100"
REVISION_TOP_RTL = $(addprefix $(BASE_SRC)/,$(call design_files,$(BASE_SRC)/design.json))
REVISION_LANE_RTL = $(addprefix $(BASE_SRC)/,$(call design_files,$(BASE_SRC)/designs/tmo_lane.json))
REVISION_BAD_SRC := $(REVISION_CHECKS)/bad/src

# $(call revision_moves,NETLIST,DIR): the moved netlists and one run for each, with every result and fault
# in DIR/results.txt
revision_moves = $(PYTHON) scripts/revision_check.py moves --netlist $1 --expected $(REVISION_ID) --out $2 > $2/moves.log; \
	status=$$?; sed -n '/^revision pairs: FAIL/!s/^revision pairs: /$@: /p' $2/moves.log; \
	if [ $$status -ne 0 ]; then sed 's/^revision pairs: /$@: /' $2/moves.log | grep FAIL; exit 1; fi; \
	$(call cell_models,$2/cells.v,$2/unmoved.v $(REVISION_LANE_RTL)) > $2/cells.log || exit 1; \
	{ grep '^revision pairs: FAIL' $2/moves.log; \
	  while read name netlist expected; do \
		$(call file_list,$2/$$name.f,$(SRAM_MODELS) $2/cells.v $(REVISION_LANE_RTL) $$netlist scripts/revision_tb.sv); \
		$(call simulate,$2/$$name.f,revision_tb,$(NETLIST_SIMULATION) +expected=$$expected +variant=$$name,$2/$$name.log); \
		status=$$?; result=$$(grep -m 1 '^revision: \(PASS\|FAIL\) ' $2/$$name.log); \
		[ $$status -eq 0 ] || [ -n "$$result" ] || result="revision: FAIL $$name did not run, exit $$status"; \
		echo "$$result"; \
	  done < $2/variants.txt; } > $2/results.txt; \
	sed 's/^revision\( pairs\)*: /$@: /' $2/results.txt

.PHONY: check-revision check-revision-bad
check-revision: NETLIST ?= $(dir $(BASE_SRC))6_2_final.v
check-revision: $(BASE_SRC)/design.json
	@rm -rf $(REVISION_CHECKS)/netlist && mkdir -p $(REVISION_CHECKS)/netlist
	@[ -f $(NETLIST) ] || { echo "check-revision: FAIL no netlist $(NETLIST)"; exit 1; }
	@echo "check-revision: netlist $(NETLIST)"
	@$(call revision_moves,$(NETLIST),$(REVISION_CHECKS)/netlist)
	@[ "$$(grep -c '^revision: PASS ' $(REVISION_CHECKS)/netlist/results.txt)" -eq 9 ] && \
		! grep -q FAIL $(REVISION_CHECKS)/netlist/results.txt || { echo "check-revision: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory check-revision-bad
	@echo "check-revision: PASS"

check-revision-bad: $(BASE_SRC)/design.json $(BUILD)/tmo_lane_1g1_spare/tmo_lane_1g1_spare_ss.lib
	@rm -rf $(REVISION_CHECKS)/bad && mkdir -p $(REVISION_CHECKS)/bad/moves
	@cp -r $(BASE_SRC) $(REVISION_BAD_SRC) && patch -s -p1 -d $(REVISION_BAD_SRC) < tests/cases/revision_bad.patch
	@$(call synthesize,delphos_tmo,$(patsubst $(BASE_SRC)/%,$(REVISION_BAD_SRC)/%,$(REVISION_TOP_RTL)),$(GRADE_TOP_SDC),$(REVISION_CHECKS)/bad, \
		$(BASE_TOP_MACRO_LIBS),$(BASE_TOP_MACRO_LEFS)) || { echo "check-revision-bad: FAIL synthesis, see $(REVISION_CHECKS)/bad/synth.log"; exit 1; }
	@$(call revision_moves,$(REVISION_CHECKS)/bad/synth.v,$(REVISION_CHECKS)/bad/moves)
	@[ "$$(grep -c '^revision: PASS ' $(REVISION_CHECKS)/bad/moves/results.txt)" -eq 8 ] && \
		grep FAIL $(REVISION_CHECKS)/bad/moves/results.txt | diff - <(printf '%s\n' $(REVISION_BAD_FAULTS)) > /dev/null || \
		{ echo "check-revision-bad: FAIL the bad case tests/cases/revision_bad.patch did not fail as recorded"; exit 1; }
	@echo "check-revision-bad: the bad case tests/cases/revision_bad.patch fails with exactly its 2 recorded faults, as it must"
