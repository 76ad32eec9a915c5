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
	@echo "make signoff   every level from a clean checkout to GDS, digests of releases 1.0 to 2.1, sign-off of the current release"
	@echo "make signoff-all   the same, with the sign-off command and the checks on every release"

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk
-include flow/speed_grade.mk
-include eco/revision/revision.mk
-include flow/spare_base.mk
-include scripts/spares.mk
-include flow/metal_eco.mk
-include eco/curve_hold/curve_hold.mk
-include eco/port_fix/port_fix.mk
-include scripts/power.mk
-include tests/unit/unit.mk
