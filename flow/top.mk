ifeq ($(origin orfs),undefined)
include flow/common/orfs.mk
endif

TOP_CONFIG = flow/top/config.mk
TOP_WORK = build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/tournus/base

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-views top-picture top-bump-sources top-clean

top-synth:
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),synth)

top-floorplan:
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),floorplan)

top-place:
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),place)

# ORFS does not track the hook scripts or the slice's views, so the stages
# that use them are file targets here
TOP_PLACED = $(TOP_RESULTS)/3_place.odb
TOP_CTS = $(TOP_RESULTS)/4_cts.odb
TOP_ROUTED = $(TOP_RESULTS)/5_route.odb
TOP_CTS_HOOKS = flow/top/clock_pre.tcl flow/top/clock_post.tcl flow/top/clock_fix.tcl flow/top/clock_view.tcl flow/top/figures.tcl \
	flow/scripts/post_cts.tcl flow/top/supply_connect.tcl
TOP_ROUTE_HOOKS = flow/top/supply_connect.tcl

top-cts: top-place
	$(MAKE) --no-print-directory $(TOP_CTS)

$(TOP_CTS): $(TOP_PLACED) $(TOP_CTS_HOOKS)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-cts)

top-route: top-cts
	$(MAKE) --no-print-directory $(TOP_ROUTED)

# Global routing, then the bus hold stage of flow/eco.mk (one corner a
# session, so the bus clocks' hold is repaired too), then detailed routing,
# then the ECO stage of flow/eco.mk on the routed database (one corner a
# session on extracted parasitics) for the hold and slew that routing leaves.
# The final stage fills, reports and streams the ECO's database.
$(TOP_ROUTED): $(TOP_CTS) $(TOP_ROUTE_HOOKS) flow/scripts/corner_hold.tcl flow/scripts/eco_route.tcl \
		flow/scripts/port_clock_eco.tcl constraints/tournus.sdc
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-5_1_grt)
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_flow.odb
	$(call corner_stage,$(CORNER_HOLD_SCRIPT),$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS)/5_1_grt_flow.odb,$(TOP_RESULTS)/5_1_grt.odb,5_1_hold)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_flow.odb
	$(call eco_stage,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS)/5_route_flow.odb,$(TOP_RESULTS)/5_route.odb,5_4_eco)

# fill, the final report and the GDS with the slice's layout merged in
top-final: top-route
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),finish)

# abstract and one Liberty view a corner of the whole chip, each corner in a
# session of its own, for the hand-off
TOP_VIEWS = $(TOP_WORK)/views

top-views: top-final
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typ; do \
		VIEW_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TOP_VIEWS)) SDC_VIEWS=1 \
		$(call orfs,$(TOP_CONFIG),$(TOP_WORK),run \
			SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
	done

# floorplan picture for the documents (runs/tournus.png), from the final layout
top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_OUT=runs/tournus.png PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads 1 -exit flow/scripts/floorplan_picture.tcl

# feed points of the bumps, for signoff's [power] sources
top-bump-sources: $(TOP_RESULTS)/2_floorplan.odb
	BUMP_DATABASE=$< BUMP_SOURCES=signoff/tournus.sources.toml \
	  openroad -no_init -threads 1 -exit flow/top/bump_sources.tcl

$(TOP_RESULTS)/2_floorplan.odb:
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),floorplan)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# the top's netlist with the slice as a black box, for the early check in ci
TOP_NETLIST_WORK = build/flow_top_netlist
TOP_NETLIST = $(TOP_NETLIST_WORK)/results/asap7/tournus/base/1_2_yosys.v
.PHONY: top-netlist
top-netlist:
	$(call orfs,$(TOP_CONFIG),$(TOP_NETLIST_WORK),$(TOP_NETLIST) SLICE_BLACKBOX=1)
	# yosys keeps the black box's default parameter, which the timer can't read
	perl -0pi -e 's/tournus_slice #\(\s*\.CACHE_ENTRIES\([^)]*\)\s*\)/tournus_slice/g' $(TOP_NETLIST)
