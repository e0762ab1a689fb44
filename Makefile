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
include eco/eco.mk
include flow/eco/functional.mk
include flow/eco/release.mk

SIGNOFF_TOP = signoff/tournus.toml
SIGNOFF_SLICE = signoff/tournus_slice.toml
SIGNOFF_TOP_ECO = signoff/tournus_eco.toml
SIGNOFF_SLICE_ECO = signoff/tournus_slice_eco.toml

.PHONY: help model bench mutants coverage early ci signoff signoff-1.0

help:
	@echo "targets: model bench mutants early ci slice-final slice-views top-final top-views handoff signoff scan-check xprop measure"
	@echo "1.2: eco-slice eco-top eco-top-views eco-checks eco-handoff signoff; 1.0 alone: signoff-1.0"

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

# Version 1.2: every level of 1.0 from the sources to GDS, the ECO on both,
# the whole sign-off run of each 1.2 level with its record, the project's own
# checks on the 1.2 layouts and the 1.2 hand-off. Steps that read nothing of
# each other run side by side, each ORFS run with its pinned thread count:
# the 1.0 top beside the slice's ECO, which reads only the 1.0 slice; the
# slice's sign-off beside the top's ECO, which reads only the slice's 1.2
# views and GDS; the top's sign-off, which starts after both since its
# levels check reads the slice's run, beside the own checks that read only
# the layouts (scan, X-propagation, power-virus activity). The flat timing
# and IR estimate (eco-measure) read the top's run, and the hand-off reads
# everything, so they come last.
SIGNOFF_SLICE_CORES ?= 6
SIGNOFF_TOP_CORES ?= 10
signoff:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory slice-views
	mkdir -p build/signoff
	$(MAKE) --no-print-directory top-views > build/signoff/top-1.0.log 2>&1 & \
	job=$$!; \
	$(MAKE) --no-print-directory eco-slice; \
	slice_eco=$$?; \
	wait $$job; \
	top_views=$$?; \
	tail -20 build/signoff/top-1.0.log; \
	test $$slice_eco -eq 0 -a $$top_views -eq 0
	signoff run $(SIGNOFF_SLICE_ECO) --record --out $(ECO_SLICE_RUN) -j $(SIGNOFF_SLICE_CORES) \
		> $(ECO_SLICE_RUN).log 2>&1 & \
	job=$$!; \
	$(MAKE) --no-print-directory eco-top eco-top-views; \
	views=$$?; \
	wait $$job; \
	slice=$$?; \
	tail -40 $(ECO_SLICE_RUN).log; \
	test $$views -eq 0 || exit 1; \
	$(MAKE) --no-print-directory eco-signoff-top; \
	rest=$$?; \
	echo "make signoff: slice $$slice, the rest $$rest (0 is a pass)"; \
	test $$slice -eq 0 -a $$rest -eq 0

# the 1.2 top's whole sign-off run, the own checks on the 1.2 layouts and the
# 1.2 hand-off, once both levels' ECO and the slice's run are done
.PHONY: eco-signoff-top
eco-signoff-top:
	mkdir -p $(dir $(ECO_TOP_RUN))
	signoff run $(SIGNOFF_TOP_ECO) --record --out $(ECO_TOP_RUN) -j $(SIGNOFF_TOP_CORES) \
		> $(ECO_TOP_RUN).log 2>&1 & \
	job=$$!; \
	$(MAKE) --no-print-directory -k eco-scan-check eco-xprop eco-measure-activity; \
	own=$$?; \
	wait $$job; \
	top=$$?; \
	tail -40 $(ECO_TOP_RUN).log; \
	$(MAKE) --no-print-directory eco-measure || own=1; \
	$(MAKE) --no-print-directory eco-handoff; \
	handoff=$$?; \
	echo "make eco-signoff-top: top $$top, own checks $$own, hand-off $$handoff (0 is a pass)"; \
	test $$top -eq 0 -a $$own -eq 0 -a $$handoff -eq 0

# version 1.0 alone, as its release run built and signed it off
signoff-1.0:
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

.PHONY: ci-function ci-function-eco ci-slice ci-top
ci-function:
	tests/handoff/check_view_bad_input.sh
	signoff run $(SIGNOFF_TOP) --only lock,design,bench,mutants,coverage --out build/signoff/ci-top -j 6
	signoff run $(SIGNOFF_SLICE) --only lock,design,bench --out build/signoff/ci-slice -j 2

# the same checks on the 1.2 sources, patched in build/eco/src
ci-function-eco: eco-sources
	signoff run signoff/tournus_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco-function-top -j 6
	signoff run signoff/tournus_slice_eco.toml --only lock,design,bench --out build/signoff/eco-function-slice -j 2

# the slice placed and legalized, so that halos and supplies can be judged
ci-slice:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_PLACED))
	CHECK_ODB=$(SLICE_PLACED) $(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),run \
		RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan)
	signoff run $(SIGNOFF_SLICE) --early $(SLICE_PLACED) --out build/signoff/ci-slice-early

ci-top: top-netlist
	signoff run $(SIGNOFF_TOP) --early $(TOP_NETLIST) --out build/signoff/ci-top-early
