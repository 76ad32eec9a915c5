# UNIT TESTBENCHES
# The lane and the line event of release 1.1 have testbenches of their own, which reach states that the
# top's bench cannot. Each runs on its sources and then on copies with a fault from tests/cases, which it
# must fail with the message given here.

ifndef simulate
include tools/simulation.mk
endif

.PHONY: check-unit
UNIT := $(BUILD)/unit
UNIT_TIMEOUT := 300
UNIT_MODELS := tb/sram_fault_pkg.sv $(wildcard models/sram/*.sv) models/cells/ICGx1_ASAP7_75t_L.sv

# LANE
# Release 1.0's RTL. The testbench reads its vectors from tests/cases, so every run starts in the project root.
UNIT_LANE_RTL := $(wildcard rtl/lib/*.sv rtl/lane/*.sv)
UNIT_LANE_TB := tests/unit/tmo_lane_unit_tb.sv
UNIT_SCALE_LOAD := MISMATCH out_y

# LINE EVENT
# The testbench comes with the unit patch, so it runs in a copy of release 1.0's sources with the RTL and
# unit patches applied. The copy is this check's own, because the ECO's copy may be in use by other runs.
UNIT_EVENT_SRC := $(UNIT)/line_event/src
UNIT_EVENT_PATCHES := eco/line_event/rtl.patch eco/line_event/unit.patch
UNIT_EVENT_TB := $(UNIT_EVENT_SRC)/tests/unit/line_event_unit_tb.sv
UNIT_EVENT_MODELS := $(addprefix $(UNIT_EVENT_SRC)/,$(UNIT_MODELS))
# The last LINE committed before the core reset of the testbench is 45, and the count stands at 46 there. The
# stand-alone output stage is reset at its line 78 with LINE 100, before its event, so the flag is still clear.
UNIT_EVENT_RESET := core copies of LINE in reset: pending 0x3fff, input 0x3fff, output 0x002d, expected 0x3fff
UNIT_COUNT_RESET := output stage in the core reset: line count 0x002e, expected 0x0000
UNIT_FLAG_RESET := second output stage in a reset at line 78: one-a-frame flag 0, expected 1
UNIT_COUNT_WIDTH := LINE 100: line events of the second output stage at lines [], expected one at line 100

# RUNS
# $(call unit_list,LIST,FILES)
unit_list = printf '%s\n' $2 > $1

# $(call unit_copy,DIR,SOURCE,PATCH): the RTL of SOURCE with the fault of PATCH
unit_copy = rm -rf $1 && mkdir -p $1 && cp -r $2/rtl $1/ && patch -s -F 0 -p1 -d $1 < $3 > $1.patch.log 2>&1

# $(call unit_run,NAME,LIST,TOP)
unit_run = timeout $(UNIT_TIMEOUT) $(call simulate,$2,$3,,$(UNIT)/$1.log); status=$$?

# $(call unit_why,NAME): the first error or verdict of a run, for its result line
unit_why = $$(if [ $$status -eq 124 ]; then echo "timed out after $(UNIT_TIMEOUT) s"; \
	elif grep -q -E '$(UNIT_VERDICT)' $(UNIT)/$1.log; then grep -m 1 -E '$(UNIT_VERDICT)' $(UNIT)/$1.log | sed 's/^ *//'; \
	else echo "exit status $$status and no BENCH line"; fi)
UNIT_VERDICT := MISMATCH|ERROR|[Ee]rror|^BENCH

# $(call unit_pass,NAME,LIST,TOP,SUMMARY)
unit_pass = $(call unit_run,$1,$2,$3); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(UNIT)/$1.log; then \
		echo "check-unit: $1 passes, $$(grep -m 1 '$4' $(UNIT)/$1.log)"; \
	else echo "check-unit: FAIL $1 $(call unit_why,$1)"; echo $1 >> $(UNIT)/failed; fi

# $(call unit_bad,NAME,LIST,TOP,PATCH,MESSAGE)
unit_bad = $(call unit_run,$1,$2,$3); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^BENCH FAIL' $(UNIT)/$1.log && \
		grep -q -F '$5' $(UNIT)/$1.log; then \
		echo "check-unit: $1 fails as it must on $4: $$(grep -m 1 -F '$5' $(UNIT)/$1.log | sed 's/^ *//')"; \
	else echo "check-unit: FAIL $1 did not fail with \"$5\" on $4: $(call unit_why,$1)"; echo $1 >> $(UNIT)/failed; fi

# $(call unit_fault,KIND,NAME,SOURCE,PATCH,FILES,TOP,MESSAGE): a copy with the fault of PATCH, run as a bad case
unit_fault = if $(call unit_copy,$(UNIT)/$2,$3,$4); then \
		$(call unit_list,$(UNIT)/$2.f,$5); $(call unit_$1,$2,$(UNIT)/$2.f,$6,$4,$7); \
	else echo "check-unit: FAIL $2 the patch $4 does not apply"; echo $2 >> $(UNIT)/failed; fi

# $(call unit_lane_fault,KIND,NAME,PATCH,MESSAGE)
unit_lane_fault = $(call unit_fault,$1,tmo_lane/$2,.,$3, \
	$(UNIT_MODELS) $(addprefix $(UNIT)/tmo_lane/$2/,$(UNIT_LANE_RTL)) $(UNIT_LANE_TB),tmo_lane_unit_tb,$4)

# $(call unit_event_fault,KIND,NAME,PATCH,MESSAGE)
unit_event_fault = $(call unit_fault,$1,line_event/$2,$(UNIT_EVENT_SRC),$3, \
	$(UNIT_EVENT_MODELS) $(addprefix $(UNIT)/line_event/$2/,$(TOP_RTL)) $(UNIT_EVENT_TB),line_event_unit_tb,$4)

check-unit:
	@rm -rf $(UNIT) && mkdir -p $(UNIT)/tmo_lane $(UNIT)/line_event && touch $(UNIT)/failed

# LANE
	@$(call unit_list,$(UNIT)/tmo_lane.f,$(UNIT_MODELS) $(UNIT_LANE_RTL) $(UNIT_LANE_TB))
	@$(call unit_pass,tmo_lane,$(UNIT)/tmo_lane.f,tmo_lane_unit_tb,^checked )
	@$(call unit_lane_fault,bad,scale_load,tests/cases/unit_scale_load_bad.patch,$(UNIT_SCALE_LOAD))

# LINE EVENT
	@rm -rf $(UNIT_EVENT_SRC) && mkdir -p $(UNIT_EVENT_SRC) && cp -r rtl models tb tests $(UNIT_EVENT_SRC)/ && \
		(for patch in $(UNIT_EVENT_PATCHES); do patch -s -p1 -d $(UNIT_EVENT_SRC) < $$patch || exit 1; done) \
		> $(UNIT)/line_event/src.log 2>&1 || \
		{ echo "check-unit: FAIL line_event the patches $(UNIT_EVENT_PATCHES) do not apply"; echo line_event >> $(UNIT)/failed; }
	@$(call unit_list,$(UNIT)/line_event.f,$(UNIT_EVENT_MODELS) $(addprefix $(UNIT_EVENT_SRC)/,$(TOP_RTL)) $(UNIT_EVENT_TB))
	@$(call unit_pass,line_event,$(UNIT)/line_event.f,line_event_unit_tb,^frames out )
	@$(call unit_event_fault,bad,output_copy_reset,tests/cases/line_event_reset_bad.patch,$(UNIT_EVENT_RESET))
	@$(call unit_event_fault,bad,count_reset,tests/cases/line_count_reset_bad.patch,$(UNIT_COUNT_RESET))
	@$(call unit_event_fault,bad,flag_reset,tests/cases/line_flag_reset_bad.patch,$(UNIT_FLAG_RESET))
	@$(call unit_event_fault,bad,count_width,tests/cases/line_count_width_bad.patch,$(UNIT_COUNT_WIDTH))

	@if [ -s $(UNIT)/failed ]; then echo "check-unit: FAIL"; exit 1; else echo "check-unit: PASS"; fi
