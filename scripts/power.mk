# WORKLOAD POWER
# The released configurations take power at the power virus. This target takes it at the bench run
# workload: each level's configuration is copied into build/power/ with only the bench run, its window
# and the lanes' power changed, and the sign-off command runs its power check on the copy. A top takes
# the traffic window, a lane the whole run. Name each lane before its top, because the top counts every
# lane copy at the power of the lane's own workload run.
POWER := $(BUILD)/power
LEVELS ?= tmo_lane delphos_tmo_line_event tmo_lane_1g1 delphos_tmo_1g1
POWER_THREADS ?= 4

# make signoff writes release 1.1's design file into the ECO's folder. The same file is written here
# from the patched copy, so that this target writes only into build/power/ and its run folders.
POWER_DESIGN_delphos_tmo_line_event := $(POWER)/delphos_tmo_line_event.design.json

workload_power_run = \
	$(PYTHON) scripts/workload_config.py --config signoff/$1.toml $(if $(POWER_DESIGN_$1),--design $(POWER_DESIGN_$1)) \
		--out $(POWER)/$1.toml && \
	flock $(SIGNOFF_LOCK) signoff run $(POWER)/$1.toml --only power -j $(POWER_THREADS) --out $(BUILD)/signoff/$1_workload

.PHONY: workload-power
workload-power:
	mkdir -p $(POWER)
	$(if $(filter delphos_tmo_line_event,$(LEVELS)),$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/design.json \
		--root $(ECO_SRC) --out $(POWER_DESIGN_delphos_tmo_line_event))
	$(foreach level,$(LEVELS),$(call workload_power_run,$(level)) || exit 1;)
	for level in $(LEVELS); do \
		jq -r --arg level $$level '"\($$level)  \(.checks.power.items[] | select(.name == "total") | .text)"' \
			$(BUILD)/signoff/$${level}_workload/report.json || exit 1; \
	done
