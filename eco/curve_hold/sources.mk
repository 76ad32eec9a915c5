# RELEASE 2.2 SOURCES: CURVE HOLD
# A copy of the base's patched sources with the patches of eco/curve_hold/ applied in this order, which the
# later releases' sources start from.

HOLD := $(BUILD)/delphos_tmo_1g1_hold
HOLD_SRC := $(HOLD)/src
HOLD_PATCHES := $(foreach part,rtl model tb cases,eco/curve_hold/$(part).patch)

.PHONY: hold-src
$(HOLD_SRC).sha: $(BASE_SRC)/design.json FORCE
	@$(call stamp,$@,$(BASE_SRC).sha $(wildcard $(HOLD_PATCHES)),)
$(HOLD_SRC)/design.json: $(HOLD_SRC).sha
	rm -rf $(HOLD_SRC) && mkdir -p $(HOLD_SRC)
	cp -r $(BASE_SRC)/. $(HOLD_SRC)/
	for patch in $(HOLD_PATCHES); do \
		[ ! -s $$patch ] || patch -s -p1 -d $(HOLD_SRC) < $$patch || exit 1; \
	done
hold-src: $(HOLD_SRC)/design.json
