# targets for the hardened slice; the project's Makefile includes this file and
# runs make from the project's root
include flow/common/orfs.mk

SLICE_CONFIG = flow/slice/config.mk
SLICE_WORK = build/flow_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/tournus_slice/base
SLICE_PLACED = $(SLICE_RESULTS)/3_place.odb
SLICE_MODE ?= func

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views slice-picture \
	slice-check slice-report slice-early slice-clean

slice-synth:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),synth)

slice-floorplan:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),floorplan)

slice-place:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),place)

# ORFS does not track the hook scripts, so the stages that use them are file
# targets here and run again when a hook changes
SLICE_CTS = $(SLICE_RESULTS)/4_cts.odb
SLICE_ROUTED = $(SLICE_RESULTS)/5_route.odb
SLICE_CTS_HOOKS = flow/slice/clock_pre.tcl flow/slice/clock_post.tcl flow/slice/figures.tcl \
	flow/scripts/post_cts.tcl flow/scripts/supply_connect.tcl flow/scripts/clock_leaf_repeaters.tcl
SLICE_ROUTE_HOOKS = flow/scripts/supply_connect.tcl flow/slice/route_layers.tcl

slice-cts: slice-place
	$(MAKE) --no-print-directory $(SLICE_CTS)

$(SLICE_CTS): $(SLICE_PLACED) $(SLICE_CTS_HOOKS)
	$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),do-cts)

slice-route: slice-cts
	$(MAKE) --no-print-directory $(SLICE_ROUTED)

$(SLICE_ROUTED): $(SLICE_CTS) $(SLICE_ROUTE_HOOKS)
	$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),do-route)

# fill, the final report and the GDS
slice-final: slice-route
	$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),finish)

# abstract and one Liberty view a corner, each corner in a session of its own,
# from the final layout, or from the latest stage before it while that is missing
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_VIEW_SOURCE = $(firstword $(wildcard $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/5_route.odb \
	$(SLICE_RESULTS)/4_cts.odb))

slice-views:
	@test -n "$(SLICE_VIEW_SOURCE)" || { echo "slice-views: the slice has no clock tree yet"; exit 1; }
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typ; do \
		VIEW_ODB=$(abspath $(SLICE_VIEW_SOURCE)) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(SLICE_VIEWS)) SDC_VIEWS=1 \
		$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),run \
			RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
	done

# floorplan and scan targets against the placed slice and the flow's settings
slice-check: slice-place
	CHECK_ODB=$(SLICE_PLACED) $(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),run \
		RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan)

# slack and worst paths of the placed slice in one mode (SLICE_MODE)
slice-report: slice-place
	SIGNOFF_MODE=$(SLICE_MODE) REPORT_ODB=$(SLICE_PLACED) REPORT_SDC=constraints/tournus_slice.sdc \
		$(call orfs,$(SLICE_CONFIG),$(SLICE_WORK),run \
		RUN_SCRIPT=flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=report_$(SLICE_MODE))

slice-early: slice-place
	signoff run signoff/tournus_slice.toml --early $(SLICE_PLACED)

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects

# floorplan picture for the documents (runs/tournus_slice.png), from the final layout
slice-picture:
	PICTURE_ODB=$(SLICE_RESULTS)/6_final.odb PICTURE_OUT=runs/tournus_slice.png PICTURE_WIDTH=360 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads 1 -exit flow/scripts/floorplan_picture.tcl
