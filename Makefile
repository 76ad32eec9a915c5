# Delphos-TMO build. Each fragment holds the targets of one part of the flow.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
export ROOT BUILD

.PHONY: all ci signoff help
all: help

ci:
	bash scripts/ci.sh

help:
	@echo "make ci        what CI runs (see README)"
	@echo "make signoff   every laid-out level from a clean checkout to GDS, digests of releases 1.0, 2.0 and 2.1, sign-off of the current release"
	@echo "make signoff-all   the same, with the sign-off command and the checks on every laid-out release"

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
-include eco/line_event/sources.mk
-include flow/speed_grade.mk
-include eco/revision/revision.mk
-include flow/spare_base.mk
-include scripts/spares.mk
-include eco/curve_hold/sources.mk
-include eco/port_fix/port_fix.mk
-include eco/status_order/status_order.mk
-include scripts/power.mk
-include tests/unit/unit.mk
