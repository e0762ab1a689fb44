# Hand-off views of both levels, gathered from the final layouts and views,
# the whole sign-off run of each level and the own measurements. Nothing is
# rebuilt here, so a missing input stops the target and names the step that
# makes it.
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_VERSION ?= 1.0
HANDOFF_SLICE_RUN ?= build/signoff/tournus_slice
HANDOFF_TOP_RUN ?= build/signoff/tournus
HANDOFF_MEASURE ?= $(MEASURE)
HANDOFF_THREADS ?= 2
HANDOFF_MODES = func shift capture
# hand-off, view and sign-off names of each corner
HANDOFF_CORNERS = ss:slow:SS tt:typ:TT ff:fast:FF
HANDOFF_ACTIVITY = $(HANDOFF_MEASURE)/activity
HANDOFF_ACTIVITY_SOURCES = $(or $(wildcard $(HANDOFF_ACTIVITY)/obj/*__verFiles.dat),$(HANDOFF_ACTIVITY)/obj/verFiles.dat)
, := ,

# layouts and views of the version, and the targets that make each input
HANDOFF_SLICE_RESULTS ?= $(SLICE_RESULTS)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
# write_timing_model writes no arc for a register on a clock generated inside
# the block, so the top's views leave the register bus (axil_clk) untimed, and
# scan_out[4] too, since chain 4 ends in the register block. Those pins are
# timed from the netlist, SPEF and SDC.
HANDOFF_TOP_UNTIMED = s_axil_* axil_rst_n scan_out[4]
HANDOFF_TOP_SETTINGS ?= SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS))
HANDOFF_TOP_SDC ?= constraints/tournus.sdc
HANDOFF_SLICE_MAKE ?= slice-final
HANDOFF_SLICE_VIEWS_MAKE ?= slice-views
HANDOFF_TOP_MAKE ?= top-final
HANDOFF_TOP_VIEWS_MAKE ?= top-views
HANDOFF_TIMING_MAKE ?= measure-timing
HANDOFF_ACTIVITY_MAKE ?= measure-activity MEASURE=$(HANDOFF_MEASURE)

.PHONY: handoff handoff-slice handoff-top
handoff: handoff-slice handoff-top

# $(call handoff_need,FILE,WHAT MAKES IT)
handoff_need = test -s $(1) || { echo "handoff: $(1) is missing ($(2))"; exit 1; }
# $(call handoff_take,FROM,DESIGN,NAME) copies a file and notes where it came from
handoff_take = mkdir -p "$$(dirname $(HANDOFF)/$(2)/$(3))" && cp $(1) $(HANDOFF)/$(2)/$(3) && \
	printf '%s\t%s\n' "$(3)" "$(1)" >> $(HANDOFF_WORK)/$(2).sources
# $(call handoff_note,DESIGN,NAME,ORIGIN)
handoff_note = printf '%s\t%s\n' "$(2)" "$(3)" >> $(HANDOFF_WORK)/$(1).sources

# inputs: $(call handoff_inputs,DESIGN,RESULTS,VIEWS,RUN,FLOW TARGET,VIEWS TARGET)
define handoff_inputs
	for file in 6_final.gds 6_final.v 6_final.odb; do \
		$(call handoff_need,$(2)/$$file,make $(5)); \
	done
	for file in $(1).lef $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef); do \
		$(call handoff_need,$(3)/$$file,make $(6)); \
		test $(3)/$$file -nt $(2)/6_final.odb \
			|| { echo "handoff: $(3)/$$file is older than $(2)/6_final.odb (make $(6))"; exit 1; }; \
	done
	for file in report.json layout/final.v $(foreach net,VDD VSS,ir/$(net).voltage.csv ir/$(net).log) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(foreach check,setup hold,\
			timing/$(mode)/$(corner)/$(check).rpt))); do \
		$(call handoff_need,$(4)/$$file,the whole sign-off run of $(1) with --record); \
	done
	cmp -s $(4)/layout/final.v $(2)/6_final.v \
		|| { echo "handoff: sign-off run $(4) is of another layout than $(2)/6_final.v"; exit 1; }
	for file in virus_1.0.saif workload.log; do \
		$(call handoff_need,$(HANDOFF_ACTIVITY)/$$file,make $(HANDOFF_ACTIVITY_MAKE)); \
	done
	$(call handoff_need,$(HANDOFF_ACTIVITY_SOURCES),the build of make $(HANDOFF_ACTIVITY_MAKE))
endef

# layout, abstract, Liberty and SPEF a corner, netlists:
# $(call handoff_views,DESIGN,RESULTS,VIEWS,SUPPLY LAYER,UNTIMED PINS)
define handoff_views
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1) $(HANDOFF_WORK)/$(1).sources
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	$(call handoff_take,$(2)/6_final.gds,$(1),$(1).gds)
	$(call handoff_take,$(3)/$(1).lef,$(1),$(1).lef)
	python3 flow/handoff/check_view.py lef $(HANDOFF)/$(1)/$(1).lef --design $(1) --netlist $(2)/6_final.v \
		--supply-layer $(4)
	for names in $(HANDOFF_CORNERS); do \
		IFS=: read corner view run <<< "$$names"; \
		$(call handoff_take,$(3)/$(1)_$$view.lib,$(1),$(1)_$$corner.lib) || exit 1; \
		python3 flow/handoff/check_view.py lib $(HANDOFF)/$(1)/$(1)_$$corner.lib --design $(1) --corner $$corner \
			$(foreach pattern,$(5),--untimed '$(pattern)') || exit 1; \
		$(call handoff_take,$(3)/$(1)_$$view.spef,$(1),$(1)_$$corner.spef) || exit 1; \
	done
	$(call handoff_take,$(2)/6_final.v,$(1),$(1).v)
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v HANDOFF_OUTLINE=$(HANDOFF_WORK)/$(1)/outline.txt \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/layout.tcl \
		> $(HANDOFF_WORK)/$(1)/layout.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/layout.log; exit 1; }
	grep -q '^die ' $(HANDOFF_WORK)/$(1)/outline.txt
	$(call handoff_note,$(1),$(1).pg.v,flow/handoff/layout.tcl from $(2)/6_final.odb$(,) every instance with VDD and VSS)
endef

# IR maps coloured from no drop to the level's limit, with the voltage
# tables: $(call handoff_ir,DESIGN,RUN)
define handoff_ir
	nominal=$$(sed -n 's/^Supply voltage *: *\([0-9.e+-]*\) V.*/\1/p' $(2)/ir/VDD.log); \
	test -n "$$nominal" || { echo "handoff: $(2)/ir/VDD.log gives no supply voltage"; exit 1; }; \
	limit_mv=$$(python3 -c 'import sys, tomllib; \
		print(round(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"] * float(sys.argv[2]) * 10, 3))' \
		signoff/$(1).limits.toml $$nominal) || exit 1; \
	die=$$(sed -n 's/^die //p' $(HANDOFF_WORK)/$(1)/outline.txt); \
	boxes=$$(sed -n 's/^box /--box /p' $(HANDOFF_WORK)/$(1)/outline.txt); \
	for net in VDD VSS; do \
		rail=$$([ $$net = VDD ] && echo $$nominal || echo 0); \
		$(call handoff_take,$(2)/ir/$$net.voltage.csv,$(1),ir/$$net.voltage.csv) || exit 1; \
		$(call handoff_take,$(2)/ir/$$net.log,$(1),ir/$$net.report.txt) || exit 1; \
		python3 flow/scripts/ir_map.py $(2)/ir/$$net.voltage.csv $(HANDOFF)/$(1)/ir/$$net.png --nominal $$rail \
			--die $$die --scale $$limit_mv $$boxes || exit 1; \
		$(call handoff_note,$(1),ir/$$net.png,flow/scripts/ir_map.py from $(2)/ir/$$net.voltage.csv$(,) 0 to $$limit_mv mV); \
	done
endef

# worst paths of every mode and corner as sign-off timed them:
# $(call handoff_timing,DESIGN,RUN)
define handoff_timing
	for mode in $(HANDOFF_MODES); do \
		for corner in SS TT FF; do \
			for check in setup hold; do \
				$(call handoff_take,$(2)/timing/$$mode/$$corner/$$check.rpt,$(1),timing/$$mode/$$corner/$$check.rpt) \
					|| exit 1; \
			done; \
		done; \
	done
endef

# One SDC a mode, with every budget resolved against the final layout at SS:
# $(call handoff_sdc,DESIGN,RESULTS,CONFIG,CONSTRAINTS,MORE ORFS VARIABLES)
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_ODB=$(abspath $(2)/6_final.odb) HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1)_ss.spef) HANDOFF_MODE=$$mode \
		HANDOFF_SDC=$(abspath $(HANDOFF)/$(1)/$(1).$$mode.sdc) \
		$(call orfs,$(3),$(HANDOFF_WORK)/$(1),run NUM_CORES=$(HANDOFF_THREADS) $(5) \
			RUN_SCRIPT=flow/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode) > $(HANDOFF_WORK)/$(1)/sdc_$$mode.log 2>&1 \
			|| { tail -5 $(HANDOFF_WORK)/$(1)/sdc_$$mode.log; exit 1; }; \
		grep -q '^create_clock' $(HANDOFF)/$(1)/$(1).$$mode.sdc \
			|| { echo "handoff: $(HANDOFF)/$(1)/$(1).$$mode.sdc defines no clock"; exit 1; }; \
		$(call handoff_note,$(1),$(1).$$mode.sdc,flow/handoff/mode_sdc.tcl: $(4) in mode $$mode on $(2)/6_final.odb with $(1)_ss.spef); \
	done
endef

# The slice's activity is that of u_slice0, as in the slice's own sign-off run.
handoff-slice:
	$(call handoff_inputs,tournus_slice,$(HANDOFF_SLICE_RESULTS),$(HANDOFF_SLICE_VIEWS),$(HANDOFF_SLICE_RUN),$(HANDOFF_SLICE_MAKE),$(HANDOFF_SLICE_VIEWS_MAKE))
	$(call handoff_views,tournus_slice,$(HANDOFF_SLICE_RESULTS),$(HANDOFF_SLICE_VIEWS),M7)
	python3 flow/handoff/check_view.py gds $(HANDOFF)/tournus_slice/tournus_slice.gds --design tournus_slice
	$(call handoff_ir,tournus_slice,$(HANDOFF_SLICE_RUN))
	$(call handoff_timing,tournus_slice,$(HANDOFF_SLICE_RUN))
	$(call handoff_sdc,tournus_slice,$(HANDOFF_SLICE_RESULTS),$(SLICE_CONFIG),constraints/tournus_slice.sdc)
	python3 flow/handoff/saif_scope.py $(HANDOFF_ACTIVITY)/virus_1.0.saif $(HANDOFF)/tournus_slice/tournus_slice.virus.saif \
		--path measure_activity/tb/dut/u_slice0 --workload $(HANDOFF_ACTIVITY)/workload.log \
		--sources $(HANDOFF_ACTIVITY_SOURCES) --netlist $(HANDOFF_SLICE_RESULTS)/6_final.v
	$(call handoff_note,tournus_slice,tournus_slice.virus.saif,flow/handoff/saif_scope.py: u_slice0 of $(HANDOFF_ACTIVITY)/virus_1.0.saif)
	python3 flow/handoff/manifest.py $(HANDOFF)/tournus_slice $(HANDOFF_WORK)/tournus_slice.sources --version $(HANDOFF_VERSION)

# The top's sign-off run must carry the slices' current, which it takes from
# the slice's own run. Without it the IR map shows the top's logic alone. The
# flat timing must come from these two netlists.
handoff-top:
	$(call handoff_inputs,tournus,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_MAKE),$(HANDOFF_TOP_VIEWS_MAKE))
	for mode in $(HANDOFF_MODES); do \
		for corner in SS FF; do \
			for file in $${mode}_$$corner.txt $${mode}_$$corner/paths.rpt $${mode}_$$corner/boundary.rpt; do \
				$(call handoff_need,$(HANDOFF_MEASURE)/timing_flat_$$file,make $(HANDOFF_TIMING_MAKE)); \
			done; \
			for level in top:$(HANDOFF_TOP_RESULTS) slice:$(HANDOFF_SLICE_RESULTS); do \
				named=$$(sed -n "s/^$${level%%:*}_netlist *//p" $(HANDOFF_MEASURE)/timing_flat_$${mode}_$$corner.txt); \
				cmp -s "$$named" $${level#*:}/6_final.v || { echo "handoff: $(HANDOFF_MEASURE)/timing_flat_$${mode}_$$corner.txt" \
					"was timed on '$$named', not $${level#*:}/6_final.v (make $(HANDOFF_TIMING_MAKE))"; exit 1; }; \
			done; \
		done; \
	done
	$(call handoff_need,$(HANDOFF_SLICE_RUN)/report.json,the whole sign-off run of tournus_slice with --record)
	python3 -c 'import json, sys; \
		top, slice = (json.load(open(f"{run}/report.json"))["figures"]["power_mw"] for run in sys.argv[1:3]); \
		top >= 4 * slice or sys.exit(f"handoff: {sys.argv[1]} draws {top:.1f} mW, less than four slices of " \
			f"{sys.argv[2]} ({4 * slice:.1f} mW), so its IR run carried no slice current")' \
		$(HANDOFF_TOP_RUN) $(HANDOFF_SLICE_RUN)
	$(call handoff_views,tournus,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_VIEWS),M9,$(HANDOFF_TOP_UNTIMED))
	python3 flow/handoff/check_view.py gds $(HANDOFF)/tournus/tournus.gds --design tournus \
		--block tournus_slice=$(HANDOFF_SLICE_VIEWS)/tournus_slice.lef
	$(call handoff_ir,tournus,$(HANDOFF_TOP_RUN))
	$(call handoff_timing,tournus,$(HANDOFF_TOP_RUN))
	$(call handoff_sdc,tournus,$(HANDOFF_TOP_RESULTS),$(TOP_CONFIG),$(HANDOFF_TOP_SDC),$(HANDOFF_TOP_SETTINGS))
	for mode in $(HANDOFF_MODES); do \
		for corner in SS FF; do \
			$(call handoff_take,$(HANDOFF_MEASURE)/timing_flat_$${mode}_$$corner.txt,tournus,timing/flat/$${mode}_$$corner.txt) \
				|| exit 1; \
			for file in paths.rpt boundary.rpt; do \
				$(call handoff_take,$(HANDOFF_MEASURE)/timing_flat_$${mode}_$$corner/$$file,tournus,timing/flat/$${mode}_$$corner/$$file) \
					|| exit 1; \
			done; \
		done; \
	done
	python3 flow/handoff/saif_scope.py $(HANDOFF_ACTIVITY)/virus_1.0.saif $(HANDOFF)/tournus/tournus.virus.saif \
		--path measure_activity/tb/dut --workload $(HANDOFF_ACTIVITY)/workload.log --sources $(HANDOFF_ACTIVITY_SOURCES) \
		--netlist $(HANDOFF_TOP_RESULTS)/6_final.v --netlist $(HANDOFF_SLICE_RESULTS)/6_final.v
	$(call handoff_note,tournus,tournus.virus.saif,flow/handoff/saif_scope.py: dut of $(HANDOFF_ACTIVITY)/virus_1.0.saif)
	python3 flow/handoff/manifest.py $(HANDOFF)/tournus $(HANDOFF_WORK)/tournus.sources --version $(HANDOFF_VERSION)

# Short records of the hand-off for runs/ (committed, unlike the views): the
# pin map of each abstract, a timing excerpt of each sign-off run (the top's
# with the flat paths) and the IR maps, from a finished make handoff.
# RECORDS names the folder, for example runs/release-1.0.
RECORDS ?= runs/handoff
.PHONY: handoff-records handoff-selftest
handoff-records:
	for design in tournus_slice tournus; do \
		$(call handoff_need,$(HANDOFF)/$$design/$$design.lef,make handoff); \
		for net in VDD VSS; do $(call handoff_need,$(HANDOFF)/$$design/ir/$$net.png,make handoff); done; \
	done
	mkdir -p $(RECORDS)
	python3 flow/handoff/pin_map.py $(HANDOFF)/tournus_slice/tournus_slice.lef --design tournus_slice > $(RECORDS)/pins_tournus_slice.rst
	python3 flow/handoff/pin_map.py $(HANDOFF)/tournus/tournus.lef --design tournus > $(RECORDS)/pins_tournus.rst
	python3 flow/handoff/timing_excerpt.py $(HANDOFF_SLICE_RUN) --level tournus_slice > $(RECORDS)/timing_tournus_slice.rst
	python3 flow/handoff/timing_excerpt.py $(HANDOFF_TOP_RUN) --level tournus --flat $(HANDOFF_MEASURE) \
		> $(RECORDS)/timing_tournus.rst
	for design in tournus_slice tournus; do \
		for net in VDD VSS; do cp $(HANDOFF)/$$design/ir/$$net.png $(RECORDS)/ir_$${design}_$$net.png || exit 1; done; \
	done

# the record scripts on broken inputs, each caught
handoff-selftest:
	tests/handoff/check_view_bad_input.sh
	tests/handoff/pin_map_bad_input.sh
	tests/handoff/timing_excerpt_bad_input.sh $(HANDOFF_SLICE_RUN)
