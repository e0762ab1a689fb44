# 1.2 sign-off runs and layouts
ECO_VERSION = 1.2
ECO_SLICE_RUN ?= build/signoff/tournus_slice_eco
ECO_TOP_RUN ?= build/signoff/tournus_eco
ECO_TOP_VIEW_FOLDER = $(patsubst $(CURDIR)/%,%,$(abspath $(ECO_TOP_VIEWS)))
ECO_SLICE_LAYOUT = $(ECO_SLICE_RESULTS)/6_final
ECO_TOP_LAYOUT = $(ECO_TOP_RESULTS)/6_final

# output of the own checks and the hand-off of 1.2
ECO_SCAN_WORK ?= build/scan-1.2
ECO_XPROP_WORK ?= build/xprop-1.2
ECO_MEASURE ?= build/measure-1.2
ECO_HANDOFF ?= build/handoff-1.2

# patched sources, as eco/designs/tournus.json lists them
ECO_TOP_JSON = eco/designs/tournus.json
ECO_RTL = $(call measure_json,$(ECO_TOP_JSON),["files"])
ECO_BENCH = $(call measure_json,$(ECO_TOP_JSON),["bench"]["files"])

.PHONY: eco-checks eco-scan-check eco-xprop eco-measure eco-measure-activity eco-handoff

eco-checks: eco-scan-check eco-xprop eco-measure eco-measure-activity

# The top's ECO adds no flop and keeps the 1.0 chain, so the top's chain
# file stays that of 1.0.
ECO_SCAN_SETTINGS = SCAN_WORK=$(ECO_SCAN_WORK) \
	SCAN_SLICE_NETLIST=$(ECO_SLICE_LAYOUT).v SCAN_SLICE_CHAINS=$(ECO_SLICE_RESULTS)/scan_chain.tsv \
	SCAN_TOP_NETLIST=$(ECO_TOP_LAYOUT).v SCAN_TOP_CHAINS=$(TOP_RESULTS)/scan_chain.tsv

eco-scan-check:
	$(MAKE) --no-print-directory scan-check $(ECO_SCAN_SETTINGS)

# the cell models are those that eco-scan-check builds
ECO_XPROP_SETTINGS = XPROP_WORK=$(ECO_XPROP_WORK) SCAN_WORK=$(ECO_SCAN_WORK) \
	XPROP_TOP_NETLIST=$(ECO_TOP_LAYOUT).v XPROP_SLICE_NETLIST=$(ECO_SLICE_LAYOUT).v \
	XPROP_RTL="$(ECO_RTL)" XPROP_MEMORIES="$(filter $(ECO_SRC)/tb/macros/%,$(ECO_BENCH))"

eco-xprop: eco-sources
	$(MAKE) --no-print-directory xprop $(ECO_XPROP_SETTINGS)

# The layouts are given to measure by absolute path, which no rule of
# functional.mk names, so a measurement never runs the ECO again and fails on
# a missing layout.
ECO_MEASURE_SLICE = $(abspath $(ECO_SLICE_LAYOUT))
ECO_MEASURE_TOP = $(abspath $(ECO_TOP_LAYOUT))
ECO_MEASURE_SETTINGS = MEASURE=$(ECO_MEASURE) \
	MEASURE_SLICE_NETLIST=$(ECO_MEASURE_SLICE).v MEASURE_SLICE_ODB=$(ECO_MEASURE_SLICE).odb \
	MEASURE_SLICE_SPEF_SS=$(ECO_MEASURE_SLICE).spef MEASURE_SLICE_SPEF_FF=$(ECO_MEASURE_SLICE).spef \
	MEASURE_TOP_NETLIST=$(ECO_MEASURE_TOP).v MEASURE_TOP_ODB=$(ECO_MEASURE_TOP).odb \
	MEASURE_TOP_SPEF_SS=$(ECO_MEASURE_TOP).spef MEASURE_TOP_SPEF_FF=$(ECO_MEASURE_TOP).spef \
	MEASURE_SLICE_RUN=$(ECO_SLICE_RUN) MEASURE_TOP_RUN=$(ECO_TOP_RUN) MEASURE_SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
	MEASURE_TOP_RTL="$(filter-out $(ECO_SRC)/rtl/slice/% $(ECO_SRC)/rtl/common/tournus_sram_256x128.sv,$(ECO_RTL))" \
	MEASURE_BENCH="$(ECO_BENCH)" MEASURE_TOP_SDC="$(ECO_TOP_CONSTRAINTS)"

eco-measure:
	$(MAKE) --no-print-directory measure $(ECO_MEASURE_SETTINGS)

eco-measure-activity: eco-sources
	$(MAKE) --no-print-directory measure-activity $(ECO_MEASURE_SETTINGS)

# the top's mode SDC is written against the slice's 1.2 views, as in the ECO
ECO_HANDOFF_SETTINGS = HANDOFF=$(ECO_HANDOFF) HANDOFF_VERSION=$(ECO_VERSION) \
	HANDOFF_SLICE_RESULTS=$(ECO_SLICE_RESULTS) HANDOFF_SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
	HANDOFF_TOP_RESULTS=$(ECO_TOP_RESULTS) HANDOFF_TOP_VIEWS=$(ECO_TOP_VIEW_FOLDER) \
	HANDOFF_TOP_SETTINGS="$(ECO_TOP_SETTINGS)" HANDOFF_TOP_SDC="$(ECO_TOP_CONSTRAINTS)" \
	HANDOFF_SLICE_RUN=$(ECO_SLICE_RUN) HANDOFF_TOP_RUN=$(ECO_TOP_RUN) HANDOFF_MEASURE=$(ECO_MEASURE) \
	HANDOFF_SLICE_MAKE=eco-slice-final HANDOFF_SLICE_VIEWS_MAKE=eco-slice-views \
	HANDOFF_TOP_MAKE=eco-top-final HANDOFF_TOP_VIEWS_MAKE=eco-top-views \
	HANDOFF_TIMING_MAKE=eco-measure HANDOFF_ACTIVITY_MAKE=eco-measure-activity

eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_SETTINGS)

# pin maps, timing excerpts and IR maps of the 1.2 hand-off, for runs/
ECO_RECORDS ?= runs/release-1.2
.PHONY: eco-handoff-records
eco-handoff-records:
	$(MAKE) --no-print-directory handoff-records RECORDS=$(ECO_RECORDS) $(ECO_HANDOFF_SETTINGS)
