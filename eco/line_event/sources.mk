# RELEASE 1.1 SOURCES: OUTPUT LINE EVENT
# Release 1.0's sources stay as they are. The line event is a set of patches in eco/line_event/, applied in
# this order to a copy of the sources in $(ECO_SRC), which the later releases' sources start from.

ECO := $(BUILD)/delphos_tmo_line_event
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(foreach part,rtl unit model tb cases,eco/line_event/$(part).patch)
ECO_COPIED := design.json rtl models model tb tests scripts

.PHONY: eco-src
$(ECO)/src.sha: FORCE
	@$(call stamp,$@,$(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)
$(ECO_SRC)/design.json: $(ECO)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		[ ! -s $$patch ] || patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
eco-src: $(ECO_SRC)/design.json

# The top's RTL of release 1.1, which release 2.0 lays out at the grade.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# GENERATED CASES
-include eco/line_event/cases.mk
