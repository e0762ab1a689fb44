# Tournus-SPC build; every target runs from the project's root, output under build/
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/slice.mk
include flow/top.mk
include flow/eco.mk
include tests/scan/scan.mk
include tests/xprop/xprop.mk
include flow/measure/measure.mk
include flow/handoff.mk

SIGNOFF_TOP = signoff/tournus.toml
SIGNOFF_SLICE = signoff/tournus_slice.toml

.PHONY: help model bench mutants coverage early ci signoff

help:
	@echo "targets: model bench mutants early ci slice-final slice-views top-final top-views handoff signoff scan-check xprop measure"

# protocol models, outside ci
model:
	model/run_models.sh

# function checks of both levels
bench:
	signoff run $(SIGNOFF_TOP) --only lock,design,bench --out build/signoff/bench-top
	signoff run $(SIGNOFF_SLICE) --only lock,design,bench --out build/signoff/bench-slice

mutants:
	signoff run $(SIGNOFF_TOP) --only lock,design,bench,mutants --out build/signoff/mutants-top
	signoff run $(SIGNOFF_SLICE) --only lock,design,bench,mutants --out build/signoff/mutants-slice

# constraints and taps before routing
early: slice-place top-netlist
	signoff run $(SIGNOFF_SLICE) --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/early-slice
	signoff run $(SIGNOFF_TOP) --early $(TOP_NETLIST) --out build/signoff/early-top

# every level from the sources to GDS, the whole sign-off run of each with its
# record, the project's own checks and the hand-off views. The slice's
# sign-off runs beside the top's flow, which reads only the slice's views and
# GDS; the top's sign-off starts after both, since its levels check reads the
# slice's run.
SIGNOFF_SLICE_CORES ?= 6
SIGNOFF_TOP_CORES ?= 14
signoff:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory slice-views
	mkdir -p build/signoff
	signoff run $(SIGNOFF_SLICE) --record --out build/signoff/tournus_slice -j $(SIGNOFF_SLICE_CORES) \
		> build/signoff/tournus_slice.log 2>&1 & \
	job=$$!; \
	$(MAKE) --no-print-directory top-views; \
	views=$$?; \
	wait $$job; \
	slice=$$?; \
	tail -40 build/signoff/tournus_slice.log; \
	test $$views -eq 0 || exit 1; \
	signoff run $(SIGNOFF_TOP) --record --out build/signoff/tournus -j $(SIGNOFF_TOP_CORES); \
	top=$$?; \
	$(MAKE) --no-print-directory scan-check xprop measure measure-activity; \
	own=$$?; \
	$(MAKE) --no-print-directory handoff; \
	handoff=$$?; \
	echo "make signoff: slice $$slice, top $$top, own checks $$own, hand-off $$handoff (0 is a pass)"; \
	test $$slice -eq 0 -a $$top -eq 0 -a $$own -eq 0 -a $$handoff -eq 0

# what every landing runs
ci:
	.ci/run

.PHONY: ci-function ci-slice ci-top
ci-function:
	signoff run $(SIGNOFF_TOP) --only lock,design,bench,mutants,coverage --out build/signoff/ci-top -j 6
	signoff run $(SIGNOFF_SLICE) --only lock,design,bench --out build/signoff/ci-slice -j 2

# the slice placed and legalized, so that halos and supplies can be judged
ci-slice:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_PLACED))
	CHECK_ODB=$(SLICE_PLACED) $(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),run \
		RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan)
	signoff run $(SIGNOFF_SLICE) --early $(SLICE_PLACED) --out build/signoff/ci-slice-early

ci-top: top-netlist
	signoff run $(SIGNOFF_TOP) --early $(TOP_NETLIST) --out build/signoff/ci-top-early
