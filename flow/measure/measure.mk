# own measurements of the targets that signoff does not judge; every report
# is written to build/measure and compared with flow/measure/limits.txt
MEASURE = build/measure
MEASURE_THREADS ?= 3
MEASURE_MODES = func shift capture
MEASURE_CORNERS = SS FF
MEASURE_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_MACROS = fakeram_256x128 fakeram7_2048x39 fakeram7_256x32

# inputs, the final layouts unless given on the command line
MEASURE_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
MEASURE_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
MEASURE_SLICE_SPEF_SS ?= $(SLICE_RESULTS)/6_final.spef
MEASURE_SLICE_SPEF_FF ?= $(SLICE_RESULTS)/6_final.spef
MEASURE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
MEASURE_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
MEASURE_TOP_SPEF_SS ?= $(TOP_RESULTS)/6_final.spef
MEASURE_TOP_SPEF_FF ?= $(TOP_RESULTS)/6_final.spef
MEASURE_TOP_SDC ?= constraints/tournus.sdc

.PHONY: measure measure-slice measure-timing measure-slice-timing measure-cells measure-activity measure-ir measure-summary \
	measure-selftest measure-clean

# Reports of earlier inputs are removed first, so that the summary shows a
# figure that can't be measured now as missing. The activity is kept.
MEASURE_REPORTS = $(MEASURE)/timing_* $(MEASURE)/cells_* $(MEASURE)/ir_* $(MEASURE)/sources_* $(MEASURE)/stitched_*
measure:
	rm -rf $(MEASURE_REPORTS)
	$(MAKE) --no-print-directory -k measure-timing measure-cells measure-ir; \
		$(MAKE) --no-print-directory measure-summary

# the slice level alone, while the top is not routed
measure-slice:
	rm -rf $(MEASURE_REPORTS)
	$(MAKE) --no-print-directory -k measure-slice-timing $(MEASURE)/cells_slice.txt $(MEASURE)/ir_slice.txt; \
		$(MAKE) --no-print-directory measure-summary MEASURE_ONLY=slice.

measure-summary:
	mkdir -p $(MEASURE)
	python3 flow/measure/summary.py flow/measure/limits.txt $(MEASURE) signoff/pending $(MEASURE_ONLY) \
		| tee $(MEASURE)/summary.txt; exit $${PIPESTATUS[0]}

measure-clean:
	rm -rf $(MEASURE)

# the flow's Liberty lists for a corner (WC_ and BC_NLDM_LIB_FILES), with the
# SRAMs' single typical view
$(MEASURE)/liberty_SS.list $(MEASURE)/liberty_FF.list &: flow/common/asap7.mk
	mkdir -p $(MEASURE)
	$(call orfs,$(SLICE_CONFIG),$(MEASURE)/orfs,print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES) > $(MEASURE)/liberty.lists
	sed -n 's/^WC_NLDM_LIB_FILES: //p' $(MEASURE)/liberty.lists | tr ' ' '\n' | grep . > $(MEASURE)/liberty_SS.list
	sed -n 's/^BC_NLDM_LIB_FILES: //p' $(MEASURE)/liberty.lists | tr ' ' '\n' | grep . > $(MEASURE)/liberty_FF.list
	for list in $(MEASURE)/liberty_SS.list $(MEASURE)/liberty_FF.list; do \
		test $$(wc -l < $$list) -eq 15 || { echo "$$list: 15 Liberty files expected"; exit 1; }; \
		for macro in $(MEASURE_MACROS); do echo $(MEASURE_KIT)/$$macro.lib >> $$list; done; \
	done

# flat timing, one sta session a mode and corner
MEASURE_FLAT = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/timing_flat_$(mode)_$(corner).txt))
MEASURE_SLICE_TIMING = $(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/timing_slice_func_$(corner).txt)
measure_corner = $(lastword $(subst _, ,$(1)))
measure_mode = $(firstword $(subst _, ,$(1)))

measure-timing: $(MEASURE_FLAT) $(MEASURE_SLICE_TIMING)
measure-slice-timing: $(MEASURE_SLICE_TIMING)

.SECONDEXPANSION:

# nets that cross into a slice, with the top's and the copy's parasitics in
# one network each
MEASURE_COPIES = u_slice0 u_slice1 u_slice2 u_slice3
$(MEASURE)/stitched_%.spef: flow/measure/stitch_spef.py $$(MEASURE_TOP_SPEF_$$*) $$(MEASURE_SLICE_SPEF_$$*)
	mkdir -p $(MEASURE)
	python3 flow/measure/stitch_spef.py $(MEASURE_TOP_SPEF_$*) $(MEASURE_SLICE_SPEF_$*) $@.part \
		--copies $(MEASURE_COPIES)
	mv $@.part $@

$(MEASURE)/timing_flat_%.txt: flow/measure/timing_session.tcl $(MEASURE_TOP_SDC) $(MEASURE)/liberty_SS.list \
		$(MEASURE_SLICE_NETLIST) $(MEASURE_TOP_NETLIST) \
		$$(MEASURE_SLICE_SPEF_$$(call measure_corner,$$*)) $$(MEASURE_TOP_SPEF_$$(call measure_corner,$$*)) \
		$(MEASURE)/stitched_$$(call measure_corner,$$*).spef
	MEASURE_VIEW=flat MEASURE_MODE=$(call measure_mode,$*) MEASURE_CORNER=$(call measure_corner,$*) \
	MEASURE_LIBERTY="$$(cat $(MEASURE)/liberty_$(call measure_corner,$*).list)" \
	MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) MEASURE_TOP_SDC="$(MEASURE_TOP_SDC)" \
	MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF_$(call measure_corner,$*)) \
	MEASURE_SLICE_SPEF=$(MEASURE_SLICE_SPEF_$(call measure_corner,$*)) \
	MEASURE_STITCHED_SPEF=$(MEASURE)/stitched_$(call measure_corner,$*).spef MEASURE_REPORT=$@ \
	sta -no_splash -threads $(MEASURE_THREADS) -exit flow/measure/timing_session.tcl > $(basename $@).log 2>&1 \
		|| { tail -5 $(basename $@).log; exit 1; }
	cat $@

$(MEASURE)/timing_slice_%.txt: flow/measure/timing_session.tcl constraints/tournus_slice.sdc $(MEASURE)/liberty_SS.list \
		$(MEASURE_SLICE_NETLIST) $$(MEASURE_SLICE_SPEF_$$(call measure_corner,$$*))
	MEASURE_VIEW=slice MEASURE_MODE=$(call measure_mode,$*) MEASURE_CORNER=$(call measure_corner,$*) \
	MEASURE_LIBERTY="$$(cat $(MEASURE)/liberty_$(call measure_corner,$*).list)" \
	MEASURE_SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) \
	MEASURE_SLICE_SPEF=$(MEASURE_SLICE_SPEF_$(call measure_corner,$*)) MEASURE_REPORT=$@ \
	sta -no_splash -threads $(MEASURE_THREADS) -exit flow/measure/timing_session.tcl > $(basename $@).log 2>&1 \
		|| { tail -5 $(basename $@).log; exit 1; }
	cat $@

# utilization and SLVT share of each level, from its database
measure-cells: $(MEASURE)/cells_slice.txt $(MEASURE)/cells_top.txt

$(MEASURE)/cells_slice.txt: flow/measure/cells.tcl $(MEASURE_SLICE_ODB)
	mkdir -p $(MEASURE)
	MEASURE_LEVEL=slice MEASURE_ODB=$(MEASURE_SLICE_ODB) MEASURE_REPORT=$@ \
	openroad -no_init -no_splash -threads 1 -exit flow/measure/cells.tcl > $(basename $@).log 2>&1 \
		|| { tail -5 $(basename $@).log; exit 1; }
	cat $@

$(MEASURE)/cells_top.txt: flow/measure/cells.tcl $(MEASURE_TOP_ODB)
	mkdir -p $(MEASURE)
	MEASURE_LEVEL=top MEASURE_ODB=$(MEASURE_TOP_ODB) MEASURE_REPORT=$@ \
	openroad -no_init -no_splash -threads 1 -exit flow/measure/cells.tcl > $(basename $@).log 2>&1 \
		|| { tail -5 $(basename $@).log; exit 1; }
	cat $@

# Power-virus activity: the bench's workload run on the final netlists (the
# top's RTL with MEASURE_ACTIVITY_TOP=rtl), once whole for its window and
# verdict, then again with a SAIF of the window only, written as simulated
# and at 1.25 times its toggles
MEASURE_ACTIVITY = $(MEASURE)/activity
MEASURE_ACTIVITY_TOP ?= netlist
MEASURE_SCALE = 1.25
MEASURE_BENCH_ARGS = +test=workload +period_ns=1
measure_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
MEASURE_TOP_RTL = $(filter-out rtl/slice/% rtl/common/tournus_sram_256x128.sv,$(call measure_json,designs/tournus.json,["files"]))
MEASURE_BENCH = $(call measure_json,designs/tournus.json,["bench"]["files"])
ifeq ($(MEASURE_ACTIVITY_TOP),rtl)
MEASURE_ACTIVITY_DESIGN = $(MEASURE_TOP_RTL) $(MEASURE_SLICE_NETLIST)
else
MEASURE_ACTIVITY_DESIGN = $(MEASURE_TOP_NETLIST) $(MEASURE_SLICE_NETLIST)
endif

measure-activity: $(MEASURE_ACTIVITY)/virus_$(MEASURE_SCALE).saif

$(MEASURE_ACTIVITY)/cells.v: $(MEASURE)/liberty_SS.list flow/measure/clock_gate_cell.sv
	mkdir -p $(MEASURE_ACTIVITY)
	yosys -q -l $(MEASURE_ACTIVITY)/cells.log -p "$$(grep -v fakeram $< | sed 's/^/read_liberty -ignore_miss_func /; s/$$/;/') \
		write_verilog -noattr $@.part"
	# no Liberty function for the integrated clock gates
	for cell in $$(grep -v fakeram $< | xargs zgrep -ho 'cell (ICG[^)]*)' | sed 's/cell (//; s/)//' | sort -u); do \
		sed "s/^module CELL/module $$cell/" flow/measure/clock_gate_cell.sv >> $@.part; \
	done
	mv $@.part $@

$(MEASURE_ACTIVITY)/simv: $(MEASURE_ACTIVITY)/cells.v flow/measure/activity.sv $(MEASURE_ACTIVITY_DESIGN) $(MEASURE_BENCH)
	rm -rf $(MEASURE_ACTIVITY)/obj
	verilator --binary --timing --trace-saif --trace-underscore -j $(MEASURE_THREADS) --top-module measure_activity \
		--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Mdir $(MEASURE_ACTIVITY)/obj -o simv \
		$(MEASURE_ACTIVITY)/cells.v $(MEASURE_ACTIVITY_DESIGN) $(MEASURE_BENCH) flow/measure/activity.sv \
		> $(MEASURE_ACTIVITY)/build.log 2>&1 || { grep -m 10 %Error $(MEASURE_ACTIVITY)/build.log; exit 1; }
	cp $(MEASURE_ACTIVITY)/obj/simv $@

$(MEASURE_ACTIVITY)/workload.log: $(MEASURE_ACTIVITY)/simv
	cd $(MEASURE_ACTIVITY) && ./simv $(MEASURE_BENCH_ARGS) > workload.log.part 2>&1 || true
	grep -q '^BENCH PASS' $@.part && ! grep -q 'BENCH FAIL' $@.part \
		|| { tail -5 $@.part; echo "activity: the workload does not pass on $(MEASURE_ACTIVITY_DESIGN)"; exit 1; }
	mv $@.part $@

$(MEASURE_ACTIVITY)/virus_$(MEASURE_SCALE).saif: $(MEASURE_ACTIVITY)/workload.log flow/measure/saif_window.py
	from=$$(sed -n 's/^FIGURE power_from_ns //p' $<); to=$$(sed -n 's/^FIGURE power_to_ns //p' $<); \
	test -n "$$from" -a -n "$$to" || { echo "activity: no power window in $<"; exit 1; }; \
	cd $(MEASURE_ACTIVITY) && ./simv $(MEASURE_BENCH_ARGS) +from_ns=$$from +to_ns=$$to +saif=window.saif \
		> window.log 2>&1; \
	grep -q "^ACTIVITY WINDOW $$from $$to" window.log && ! grep -q 'BENCH FAIL' window.log \
		|| { tail -5 window.log; echo "activity: the window run did not reach $$to ns"; exit 1; }; \
	python3 $(CURDIR)/flow/measure/saif_window.py window.saif virus_1.0.saif $$from $$to 1.0 && \
	python3 $(CURDIR)/flow/measure/saif_window.py window.saif virus_$(MEASURE_SCALE).saif $$from $$to $(MEASURE_SCALE)

# Static drop at 1.25 times the power virus, at SS with the kit's 0.63 V. The
# instances draw the power of their level's sign-off run, whose power check
# must have passed.
MEASURE_SUPPLY = 0.63
MEASURE_SLICE_RUN ?= build/signoff/tournus_slice
MEASURE_TOP_RUN ?= build/signoff/tournus
MEASURE_BUMPS ?= signoff/tournus.sources.toml
MEASURE_SRAM_LIBERTY ?= 0
MEASURE_MACRO_MW := $(shell python3 -c 'import sys, tomllib; \
	print(" ".join(f"{name} {mw}" for path in sys.argv[1:] \
		for name, mw in tomllib.load(open(path, "rb"))["power"]["macro_mw"].items()))' \
	signoff/tournus_slice.limits.toml signoff/tournus.limits.toml)
measure_run_mw = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	print(report["figures"]["power_mw"]) if report["checks"]["power"]["status"] == "pass" \
	else sys.exit(f"{sys.argv[1]}: its power check did not pass")' $(1)/report.json
measure_ir = env MEASURE_LEVEL=$(1) MEASURE_REPORT=$(2) MEASURE_SCALE=$(MEASURE_SCALE) MEASURE_SUPPLY=$(MEASURE_SUPPLY) \
	MEASURE_MACRO_MW="$(MEASURE_MACRO_MW)" MEASURE_SRAM_LIBERTY=$(MEASURE_SRAM_LIBERTY) $(3) \
	openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit flow/measure/ir_drop.tcl
measure-ir: $(MEASURE)/ir_slice.txt $(MEASURE)/ir_top.txt

$(MEASURE)/ir_slice.txt: flow/measure/ir_drop.tcl $(MEASURE_SLICE_ODB) $(MEASURE_SLICE_RUN)/power/instances.tsv \
		$(MEASURE_SLICE_RUN)/report.json
	mkdir -p $(MEASURE)
	run_mw=$$($(call measure_run_mw,$(MEASURE_SLICE_RUN))) || exit 1; \
	$(call measure_ir,slice,$@,MEASURE_ODB=$(MEASURE_SLICE_ODB) MEASURE_POWER=$(MEASURE_SLICE_RUN)/power/instances.tsv \
		MEASURE_RUN_MW=$$run_mw) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	cat $@

# feed points of the bumps, as the top's sign-off configuration gives them
$(MEASURE)/sources_VDD.txt $(MEASURE)/sources_VSS.txt &: $(MEASURE_BUMPS)
	mkdir -p $(MEASURE)
	python3 -c 'import sys, tomllib; \
		sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
		points = {net: [f"{layer} {x} {y}\n" for layer, x, y in sources[net]] for net in ("VDD", "VSS")}; \
		[open(f"{sys.argv[2]}_{net}.txt", "w").writelines(lines) for net, lines in points.items()]' \
		$(MEASURE_BUMPS) $(MEASURE)/sources

$(MEASURE)/ir_top.txt: flow/measure/ir_drop.tcl $(MEASURE_TOP_ODB) $(MEASURE_TOP_RUN)/power/instances.tsv \
		$(MEASURE_TOP_RUN)/report.json $(MEASURE_SLICE_RUN)/power/instances.tsv $(MEASURE_SLICE_RUN)/report.json \
		$(MEASURE)/sources_VDD.txt $(MEASURE)/sources_VSS.txt
	run_mw=$$($(call measure_run_mw,$(MEASURE_TOP_RUN))) || exit 1; \
	slice_mw=$$($(call measure_run_mw,$(MEASURE_SLICE_RUN))) || exit 1; \
	$(call measure_ir,top,$@,MEASURE_ODB=$(MEASURE_TOP_ODB) MEASURE_POWER=$(MEASURE_TOP_RUN)/power/instances.tsv \
		MEASURE_RUN_MW=$$run_mw MEASURE_SLICE_POWER=$(MEASURE_SLICE_RUN)/power/instances.tsv \
		MEASURE_SLICE_RUN_MW=$$slice_mw MEASURE_SOURCES=$(MEASURE)/sources) \
		> $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	cat $@

# Each script must fail on a bad input: a slice netlist whose clock port
# drives nothing, the top's SPEF read for the slice, a database before
# placement, a power table with a short line, a top without its feed points,
# a workload log without its power window, no reports at all, and a slice
# SPEF without one of its port nets for the stitcher.
MEASURE_SELFTEST = $(MEASURE)/selftest
measure_fails = if $(2) > $(MEASURE_SELFTEST)/$(1).log 2>&1; then \
		echo "selftest $(1): passed on a bad input"; exit 1; \
	else echo "selftest $(1): failed as it must:"; grep -v '^\s' $(MEASURE_SELFTEST)/$(1).log | tail -n 2; fi

measure-selftest: $(MEASURE)/liberty_SS.list
	rm -rf $(MEASURE_SELFTEST) && mkdir -p $(MEASURE_SELFTEST)/empty
	sed 's/(clk)/(clk_cut)/g' $(MEASURE_SLICE_NETLIST) > $(MEASURE_SELFTEST)/cut_clock.v
	grep -q clk_cut $(MEASURE_SELFTEST)/cut_clock.v
	$(call measure_fails,cut_clock,$(MAKE) --no-print-directory $(MEASURE_SELFTEST)/timing_slice_func_SS.txt \
		MEASURE=$(MEASURE_SELFTEST) MEASURE_SLICE_NETLIST=$(MEASURE_SELFTEST)/cut_clock.v)
	$(call measure_fails,foreign_spef,$(MAKE) --no-print-directory $(MEASURE_SELFTEST)/timing_slice_func_SS.txt \
		MEASURE=$(MEASURE_SELFTEST) MEASURE_SLICE_SPEF_SS=$(MEASURE_TOP_SPEF_SS))
	$(call measure_fails,unplaced,$(MAKE) --no-print-directory $(MEASURE_SELFTEST)/cells_slice.txt \
		MEASURE=$(MEASURE_SELFTEST) MEASURE_SLICE_ODB=$(SLICE_RESULTS)/2_1_floorplan.odb)
	printf 'u_broken\tDFFHQNx1_ASAP7_75t_R\t1e-6\t2e-7\n' | cat $(MEASURE_SLICE_RUN)/power/instances.tsv - \
		> $(MEASURE_SELFTEST)/broken_power.tsv
	$(call measure_fails,broken_power,$(call measure_ir,slice,$(MEASURE_SELFTEST)/ir_slice.txt, \
		MEASURE_ODB=$(MEASURE_SLICE_ODB) MEASURE_POWER=$(MEASURE_SELFTEST)/broken_power.tsv MEASURE_RUN_MW=0))
	$(call measure_fails,no_sources,$(call measure_ir,top,$(MEASURE_SELFTEST)/ir_top.txt, \
		MEASURE_ODB=$(MEASURE_TOP_ODB) MEASURE_POWER=$(MEASURE_TOP_RUN)/power/instances.tsv MEASURE_RUN_MW=0 \
		MEASURE_SLICE_POWER=$(MEASURE_SLICE_RUN)/power/instances.tsv MEASURE_SLICE_RUN_MW=0 \
		MEASURE_SOURCES=$(MEASURE_SELFTEST)/no_sources))
	mkdir -p $(MEASURE_SELFTEST)/activity
	echo "BENCH PASS" > $(MEASURE_SELFTEST)/activity/workload.log
	$(call measure_fails,no_window,$(MAKE) --no-print-directory -o $(MEASURE_SELFTEST)/activity/workload.log \
		$(MEASURE_SELFTEST)/activity/virus_$(MEASURE_SCALE).saif MEASURE_ACTIVITY=$(MEASURE_SELFTEST)/activity)
	$(call measure_fails,no_reports,python3 flow/measure/summary.py flow/measure/limits.txt $(MEASURE_SELFTEST)/empty \
		signoff/pending)
	sh tests/measure/stitch_spef_bad_input.sh $(MEASURE_TOP_SPEF_SS) $(MEASURE_SLICE_SPEF_SS)

# a level's netlist and estimated SPEF from an earlier stage, for example
# make measure-stage MEASURE_STAGE_ODB=build/flow_top/results/asap7/tournus/base/4_cts.odb
# and then MEASURE_TOP_NETLIST=build/measure/stage/4_cts.v and so on
MEASURE_STAGE_LIBERTY ?= $(MEASURE_SLICE_VIEWS)/tournus_slice_slow.lib
MEASURE_SLICE_VIEWS ?= $(SLICE_WORK)/views
.PHONY: measure-stage
measure-stage: $(MEASURE)/liberty_SS.list
	test -n "$(MEASURE_STAGE_ODB)" || { echo "measure-stage: give MEASURE_STAGE_ODB"; exit 1; }
	mkdir -p $(MEASURE)/stage
	MEASURE_ODB=$(MEASURE_STAGE_ODB) MEASURE_STAGE=$(MEASURE)/stage/$(basename $(notdir $(MEASURE_STAGE_ODB))) \
	MEASURE_LIBERTY="$$(cat $(MEASURE)/liberty_SS.list) $(MEASURE_STAGE_LIBERTY)" \
	openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit flow/measure/stage_export.tcl \
		> $(MEASURE)/stage/$(basename $(notdir $(MEASURE_STAGE_ODB))).log 2>&1 \
		|| { tail -5 $(MEASURE)/stage/$(basename $(notdir $(MEASURE_STAGE_ODB))).log; exit 1; }
	ls -l $(MEASURE)/stage
