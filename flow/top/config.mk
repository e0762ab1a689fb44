TOURNUS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(TOURNUS_ROOT)/flow/top
include $(TOURNUS_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = tournus
export DESIGN_NICKNAME = tournus

# sources
# The slice's RTL is not read: its Liberty makes it a black box.
TOP_RTL ?= $(sort $(wildcard $(TOURNUS_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL) \
  $(TOURNUS_ROOT)/rtl/common/tournus_clock_gate.sv \
  $(TOURNUS_ROOT)/rtl/common/tournus_sync.sv \
  $(TOURNUS_ROOT)/rtl/common/tournus_mbist.sv \
  $(TOURNUS_ROOT)/rtl/common/tournus_sram_2048x39.sv \
  $(TOURNUS_ROOT)/rtl/common/tournus_sram_256x32.sv
TOP_SDC ?= $(TOURNUS_ROOT)/constraints/tournus.sdc
export SDC_FILE = $(TOP_SDC)

# hardened slice and memories
SLICE_VIEWS ?= $(TOURNUS_ROOT)/build/flow_slice/views

# SLICE_BLACKBOX=1 synthesizes the top before the slice has views (ci): the
# slice is read from its RTL and kept as a black box
SLICE_BLACKBOX ?= 0
ifeq ($(SLICE_BLACKBOX),1)
export VERILOG_FILES += $(sort $(wildcard $(TOURNUS_ROOT)/rtl/slice/*.sv)) $(TOURNUS_ROOT)/rtl/common/tournus_sram_256x128.sv
export SYNTH_BLACKBOXES = tournus_slice
SLICE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
else
SLICE_LIBS = $(SLICE_VIEWS)/tournus_slice_slow.lib
endif
MEMORIES = fakeram7_2048x39 fakeram7_256x32
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) \
  $(SLICE_VIEWS)/tournus_slice.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(SLICE_LIBS)

# The fakeram models have a single typical view, which both corners read.
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/tournus_slice_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/tournus_slice_typ.lib

# floorplan
# The outline at RTL freeze, 500.5 x 250 um: four slices of 97.794 um with
# 10 um channels on the east, and the context-table column on the west.
export DIE_AREA = 0 0 500.5 250
export CORE_AREA = 0.54 0.54 499.96 249.46
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pin_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_check.tcl

# placement
# Routability mode spreads each spine net over its bounding box across the
# slices, where the top has no tracks below M8, and read a fifth of the tiles
# as overflowed at 3.5% utilization. Global routing finds no overflow there.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/supply_connect.tcl

# scan chain 4 through the top's own flops; chains 0 to 3 are the slices'
export SCAN_IN_PORT = scan_in[4]
export SCAN_OUT_PORT = scan_out[4]
export SCAN_EAST_FIRST = 1

# clock tree: BUFx12 SLVT sized for M5 wires, as in the slice. The
# memories and slices leave the tree before it is built and are hung on the
# register tree after it (clock_pre.tcl, clock_post.tcl).
# The top's registers lie in a band 500 um long, and the builder feeds the
# east spine ports from a level-3 branch placed 100 to 200 um west of them,
# so their leaves come 50 to 80 ps after the rest. A buffer distance of 60 um
# narrowed the top's own spread at SS after the tree from 112 to 101 ps, and
# clock_fix.tcl corrects the rest after the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL -dont_use_dummy_load
export PRE_CTS_TCL = $(TOP_FLOW)/clock_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_post.tcl

# routing and fill
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/supply_connect.tcl
export POST_FILLCELL_TCL = $(TOP_FLOW)/supply_connect.tcl

# final report and GDS, with the slice's own layout merged in
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/mesh_rc.tcl
SLICE_GDS ?= $(TOURNUS_ROOT)/build/flow_slice/results/asap7/tournus_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_post.tcl
