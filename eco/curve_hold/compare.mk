# RELEASE 2.2 AGAINST RELEASE 2.1
# With CURVE_HOLD clear, release 2.2 must behave at its ports as release 2.1 does, cycle for cycle, ID aside.
# Release 2.1's testbench and cases run on both RTLs with a trace of the ports bound into the testbench, and
# the traces are compared edge for edge. Only the RTL is taken from release 2.2's copy.

ifndef simulate
include tools/simulation.mk
endif
CHECK_THREADS ?= 3

.PHONY: check-hold-compare check-hold-compare-bad check-base-window check-hold-window check-base-window-bad
HOLD_COMPARE := $(BUILD)/hold_compare
COMPARE_BASE_SRC := $(BASE_SRC)
COMPARE_HOLD_SRC := $(HOLD_SRC)
COMPARE_RUNS = $(shell $(PYTHON) -c 'import json, sys; \
	print(" ".join(arg[6:] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"] if arg.startswith("+test=")))' \
	$(COMPARE_BASE_SRC)/design.json)

# $(call source_files,SOURCE): the RTL of a copy of the sources, by its design file
source_files = $(PYTHON) -c 'import json, sys; [print(sys.argv[1] + "/" + name) \
	for name in json.load(open(sys.argv[1] + "/design.json"))["files"]]' $1

# The expected ID sits in the cases, as the data of the compared reads (op 02) of address 0x0000. Release
# 2.1's cases read it twice, in gauss and fabric_reset, and the copy for release 2.2 expects 0x544D0102 there.
COMPARE_ID_READS := 2
COMPARE_ID_EDIT := s/^\(........02..0000\)544d0101$$/\1544d0102/

# $(call compare_list,OUT,RTL SOURCE)
compare_list = { echo $(COMPARE_BASE_SRC)/tb/sram_fault_pkg.sv && $(call source_files,$2) && \
	ls $(COMPARE_BASE_SRC)/models/sram/*.sv $(COMPARE_BASE_SRC)/models/cells/*.sv && \
	echo scripts/cycle_trace.sv && echo $(COMPARE_BASE_SRC)/tb/tb_delphos_tmo.sv; } > $1

# $(call compare_runs,DIR,CASES,OPTIONS,RUNS): one traced run a case, each with its log and exit status beside
# its traces
compare_runs = for run in $4; do \
		$(call simulate,$1.f,tb_delphos_tmo,$3 +test=$$run +period_ns=1.0 +cases=$2 +trace=$1/$$run,$1/$$run.log); \
		echo $$? > $1/$$run.status; \
	done

# $(call compare_cases,DIR): release 2.1's cases with release 2.2's ID
compare_cases = rm -rf $1 && cp -r $(COMPARE_BASE_SRC)/tests/cases $1 && sed -i '$(COMPARE_ID_EDIT)' $1/*/ops.hex && \
	edits=$$(diff -r $(COMPARE_BASE_SRC)/tests/cases $1 | grep -c '^>'); \
	[ "$$edits" -eq $(COMPARE_ID_READS) ] || { echo "$@: FAIL the ID edit changed $$edits lines of the cases, not $(COMPARE_ID_READS)"; exit 1; }

check-hold-compare: $(COMPARE_BASE_SRC)/design.json $(COMPARE_HOLD_SRC)/design.json
	@rm -rf $(HOLD_COMPARE)/base $(HOLD_COMPARE)/hold && mkdir -p $(HOLD_COMPARE)/base $(HOLD_COMPARE)/hold
	@$(call compare_cases,$(HOLD_COMPARE)/hold_cases)
	@$(call compare_list,$(HOLD_COMPARE)/base.f,$(COMPARE_BASE_SRC))
	@$(call compare_list,$(HOLD_COMPARE)/hold.f,$(COMPARE_HOLD_SRC))
	@start=$$(date +%s); \
	$(call compare_runs,$(HOLD_COMPARE)/base,$(COMPARE_BASE_SRC)/tests/cases,,$(COMPARE_RUNS)); \
	$(call compare_runs,$(HOLD_COMPARE)/hold,$(HOLD_COMPARE)/hold_cases,-DCURVE_HOLD_RTL,$(COMPARE_RUNS)); \
	echo "$@: $(words $(COMPARE_RUNS)) runs on each RTL in $$(($$(date +%s) - start)) s"
	@$(PYTHON) scripts/cycle_compare.py --base $(HOLD_COMPARE)/base --hold $(HOLD_COMPARE)/hold --runs $(COMPARE_RUNS) \
		--name $@ | tee $(HOLD_COMPARE)/result.txt; [ $${PIPESTATUS[0]} -eq 0 ] && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# BAD CASES OF THE COMPARISON
# Copies of release 2.2's RTL with a change that shows with the bit clear, each run on one case: every
# frame counted as held, so that built curves are never used, and CLIP_LIMIT read with bit 16 set. Each
# must fail with the first difference recorded here.
COMPARE_BAD_HELD := s/frame_complete \& ~curve_hold_late/frame_complete \& curve_hold_late/
COMPARE_BAD_HELD_MESSAGE := FAIL directed: the testbench on 2.2 failed: run directed: output beat 1152 differs \
	from expected.hex; clk first difference at edge 16751 (16751500 ps) in pix_out_data
COMPARE_BAD_READ := s/clip_limit_read \&\& (read_after_write ? wdata\[16\] : curve_hold)/clip_limit_read/
COMPARE_BAD_READ_MESSAGE := FAIL gauss: the testbench on 2.2 failed: run gauss: op 160: read of 0x004c returned \
	0x00011234, expected 0x00001234; clk the 2.2 trace ends before edge 4028 and the 2.1 trace goes on; hclk first \
	difference at edge 2013 (4027267 ps) in hrdata: hrdata 2.1 00001234 2.2 00011234

# $(call compare_bad,NAME,FILE,EDIT,RUN,MESSAGE)
compare_bad = bad=$(HOLD_COMPARE)/bad/$1; rm -rf $$bad && mkdir -p $$bad/src && \
	cp -r $(COMPARE_HOLD_SRC)/rtl $(COMPARE_HOLD_SRC)/design.json $$bad/src/ && sed -i '$3' $$bad/src/$2; \
	if cmp -s $(COMPARE_HOLD_SRC)/$2 $$bad/src/$2; then \
		echo "$@: FAIL the edit of $1 changes nothing in $2"; echo $1 >> $(HOLD_COMPARE)/bad/failed; \
	elif $(MAKE) --no-print-directory check-hold-compare HOLD_COMPARE=$$bad COMPARE_HOLD_SRC=$$bad/src \
		COMPARE_RUNS=$4 > $$bad.log 2>&1; then \
		echo "$@: FAIL $1 passed the comparison"; echo $1 >> $(HOLD_COMPARE)/bad/failed; \
	elif grep -q -F '$(strip $5)' $$bad.log; then \
		echo "$@: $1 fails as it must: $(strip $5)"; \
	else \
		echo "$@: FAIL $1 did not fail as recorded:"; grep -m 1 'FAIL $4' $$bad.log; \
		echo $1 >> $(HOLD_COMPARE)/bad/failed; \
	fi

check-hold-compare-bad: $(COMPARE_BASE_SRC)/design.json $(COMPARE_HOLD_SRC)/design.json
	@rm -rf $(HOLD_COMPARE)/bad && mkdir -p $(HOLD_COMPARE)/bad && touch $(HOLD_COMPARE)/bad/failed
	@$(call compare_bad,held,rtl/top/delphos_tmo.sv,$(COMPARE_BAD_HELD),directed,$(COMPARE_BAD_HELD_MESSAGE))
	@$(call compare_bad,clip_read,rtl/top/register_file.sv,$(COMPARE_BAD_READ),gauss,$(COMPARE_BAD_READ_MESSAGE))
	@if [ -s $(HOLD_COMPARE)/bad/failed ]; then echo "$@: FAIL"; exit 1; else echo "$@: PASS"; fi

# EARLY SOF BEHIND A TILE ROW
# In releases 1.0 to 2.1 a tile row's request to the builder takes the clip limit and tile size of the next
# frame when the early sof that starts it is taken one cycle after the eol that ends the row. The directed
# testbench cuts a frame one, two and three cycles behind that eol and fails where the settings that the
# request and the builder's words show are not those it expects. Built with CURVE_HOLD defined, for release
# 2.2, it also checks the row's hold bit and that the frame store writes none of the held row's words.
BASE_WINDOW := $(BUILD)/base_window
WINDOW_TB := tests/unit/base_window_tb.sv

# $(call window_run,NAME,SOURCE,OPTIONS)
window_run = { echo $2/tb/sram_fault_pkg.sv && ls $2/models/sram/*.sv $2/models/cells/*.sv && \
		$(call source_files,$2) && echo $(WINDOW_TB); } > $(BASE_WINDOW)/$1.f && \
	timeout 300 $(call simulate,$(BASE_WINDOW)/$1.f,base_window_tb,$3,$(BASE_WINDOW)/$1.log); status=$$?

# $(call window_pass,NAME,SOURCE,OPTIONS)
window_pass = rm -rf $(BASE_WINDOW)/$1.* && mkdir -p $(BASE_WINDOW) && $(call window_run,$1,$2,$3); \
	grep '^delay ' $(BASE_WINDOW)/$1.log | sed 's/^/$@: /'; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BASE_WINDOW)/$1.log; then echo "$@: PASS"; \
	else grep -m 5 'ERROR\|BENCH FAIL' $(BASE_WINDOW)/$1.log | sed 's/^/$@: /'; \
		echo "$@: FAIL exit status $$status, see $(BASE_WINDOW)/$1.log"; exit 1; fi

check-base-window: $(COMPARE_BASE_SRC)/design.json
	@$(call window_pass,base,$(COMPARE_BASE_SRC),)

check-hold-window: $(COMPARE_HOLD_SRC)/design.json
	@$(call window_pass,hold,$(COMPARE_HOLD_SRC),-DCURVE_HOLD)

# The bad case takes the request's settings a cycle later, with row_done_q, which opens the window at the
# second cycle as well.
WINDOW_BAD_EDIT := s/\.enable      (row_done),/.enable      (row_done_q),/
WINDOW_BAD_MESSAGE := delay 2: row built with the next frame's settings, expected its own frame's

check-base-window-bad: $(COMPARE_BASE_SRC)/design.json
	@rm -rf $(BASE_WINDOW)/bad* && mkdir -p $(BASE_WINDOW)/bad_src && \
		cp -r $(COMPARE_BASE_SRC)/rtl $(COMPARE_BASE_SRC)/tb $(COMPARE_BASE_SRC)/models $(COMPARE_BASE_SRC)/design.json \
		$(BASE_WINDOW)/bad_src/ && sed -i '$(WINDOW_BAD_EDIT)' $(BASE_WINDOW)/bad_src/rtl/top/histogram_engine.sv
	@! cmp -s $(COMPARE_BASE_SRC)/rtl/top/histogram_engine.sv $(BASE_WINDOW)/bad_src/rtl/top/histogram_engine.sv || \
		{ echo "$@: FAIL the edit changes nothing in histogram_engine.sv"; exit 1; }
	@$(call window_run,bad,$(BASE_WINDOW)/bad_src,); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^BENCH FAIL' $(BASE_WINDOW)/bad.log && \
		grep -q -F "$(WINDOW_BAD_MESSAGE)" $(BASE_WINDOW)/bad.log; then \
		echo "$@: fails as it must: $(WINDOW_BAD_MESSAGE)"; echo "$@: PASS"; \
	else echo "$@: FAIL the bad case did not fail with \"$(WINDOW_BAD_MESSAGE)\", see $(BASE_WINDOW)/bad.log"; exit 1; fi
