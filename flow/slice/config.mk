TOURNUS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(TOURNUS_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = tournus_slice
export DESIGN_NICKNAME = tournus_slice

# sources, as the design's description lists them
SLICE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join("$(TOURNUS_ROOT)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(TOURNUS_ROOT)/designs/tournus_slice.json)
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(TOURNUS_ROOT)/constraints/tournus_slice.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan: the outline at RTL freeze, 97.794 x 200.88 um (19,645 um2), puts
# the final slice-06 layout's 10,264.8 um2 of cells, taps and macros at 54%;
# the core, 95.634 x 198.72 um (1771 sites by 736 rows), lies 1.08 um inside
# the die. The first sizing was (1.25 x synthesized cell area + 4 x 1404.5
# um2) / 0.54 for 3,488 um2 of logic (48 cache entries).
export DIE_AREA = 0 0 97.794 200.88
export CORE_AREA = 1.08 1.08 96.714 199.80
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(TOURNUS_ROOT)/flow/slice/pins.tcl
export POST_FLOORPLAN_TCL = $(TOURNUS_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOURNUS_ROOT)/flow/slice/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOURNUS_ROOT)/flow/slice/pdn.tcl

# placement: at 0.60 the placer packed the logic into the upper two thirds
# of the channel between the bank columns and left the lower third empty; the
# detailed router then met 11,131 markers in its first pass and took 3 h 5 min
# (slice-06). The standard cells fill about 36% of the free core, so 0.45
# spreads them over most of it (runs/slice-07-route.rst).
export PLACE_DENSITY = 0.45
export POST_DETAIL_PLACE_TCL = $(TOURNUS_ROOT)/flow/scripts/supply_connect.tcl

# clock tree: clk enters on the north edge over the channel, and the flops
# lie between the bank columns (x 20 to 75 um) over the whole height, so the
# trunk runs down the channel. BUFx12 SLVT sized for M5 wires, the root
# included, gave 232 to 281 ps of insertion at SS, against 164 to 383 ps with
# the stock settings. Dummy loads (395 cells) changed the skew by 4 ps and
# are left out.
# The 105 gates stay on the builder's macro tree, whose latency balancer
# delays the gates of short branches; the banks are taken off and hung on
# the register tree after it (clock_pre.tcl, clock_post.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL -dont_use_dummy_load
# Setup lost up to 27 ps from the global-route estimate to the extracted
# layout, where the hold cells of the context-cache paths (HB4xp67, 100 ps
# each at SS) sat on the setup path; repair keeps that much in hand.
export SETUP_SLACK_MARGIN = 25
# Hold: repair keeps 10 ps in hand at the fast corner. A margin of 20 held
# the root-port inputs (slice-06 read -6.3 ps there in sign-off with 10) but
# also buffered about 5,400 scan hops, +3,441 cells and 1.9 points of
# utilization (slice-08). The root-port inputs get their extra 10 ps from the
# flow mode of the SDC instead.
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(TOURNUS_ROOT)/flow/slice/clock_pre.tcl
export POST_CTS_TCL = $(TOURNUS_ROOT)/flow/slice/clock_post.tcl

# routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(TOURNUS_ROOT)/flow/slice/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOURNUS_ROOT)/flow/scripts/supply_connect.tcl
export POST_FILLCELL_TCL = $(TOURNUS_ROOT)/flow/scripts/supply_connect.tcl

# final report
export POST_FINAL_REPORT_TCL = $(TOURNUS_ROOT)/flow/slice/final_post.tcl
