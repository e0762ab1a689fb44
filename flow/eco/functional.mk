# version 1.2 as a functional ECO on the final 1.0 databases: the patched RTL
# is synthesized on its own, its changed cones go into the 1.0 layout, and
# only they are placed and routed. The slice comes first; the top's ECO reads
# the slice's 1.2 views and GDS. The project's Makefile includes this file
# after flow/slice.mk, flow/top.mk and eco/eco.mk.
ifeq ($(origin orfs),undefined)
include flow/common/orfs.mk
endif

orfs_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_VARIANT=eco \
	NUM_CORES=$(ORFS_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(3)

ECO_WORK = build/eco
ECO_CELL_MODELS = $(ASAP7_LIBERTY_MODELS) tests/scan/asap7_models.v
ECO_SCRIPTS = flow/eco/functional_eco.tcl flow/eco/repair_eco.tcl flow/eco/eco_common.tcl flow/eco/cones.py

# patched sources, as the 1.2 design descriptions list them: $(call
# eco_files,JSON,LEVEL) gives the level's files and the common ones,
# $(call eco_level_files,JSON,LEVEL) the level's alone
eco_files = $(shell python3 -c 'import json, sys; print(" ".join("$(CURDIR)/" + name for name in json.load(open(sys.argv[1]))["files"] if "/$(2)/" in name or "/common/" in name))' $(1))
eco_level_files = $(shell python3 -c 'import json, sys; print(" ".join("$(CURDIR)/" + name for name in json.load(open(sys.argv[1]))["files"] if "/$(2)/" in name))' $(1))

# slice
ECO_SLICE_SYNTH = $(ECO_WORK)/synth_slice
ECO_SLICE_NETLIST = $(ECO_SLICE_SYNTH)/results/asap7/tournus_slice/base/1_2_yosys.v
ECO_SLICE_PATCH = $(ECO_WORK)/cones_slice/patch.tcl
ECO_SLICE_RESULTS = $(SLICE_WORK)/results/asap7/tournus_slice/eco
ECO_SLICE_VIEWS = $(ECO_WORK)/slice_views
ECO_SLICE_FINAL = $(ECO_SLICE_RESULTS)/6_final.odb

.PHONY: eco-slice eco-slice-synth eco-slice-patch eco-slice-edit eco-slice-final eco-slice-views

eco-slice: eco-slice-final eco-slice-views

eco-slice-synth: eco-sources
	$(MAKE) --no-print-directory $(ECO_SLICE_NETLIST)

$(ECO_SLICE_NETLIST): $(ECO_STAMP) $(SLICE_CONFIG)
	$(call orfs,$(SLICE_CONFIG),$(ECO_SLICE_SYNTH),synth \
		SLICE_RTL="$(call eco_files,eco/designs/tournus_slice.json,slice)")

eco-slice-patch: eco-slice-synth
	$(MAKE) --no-print-directory $(ECO_SLICE_PATCH)

$(ECO_SLICE_PATCH): $(ECO_SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v flow/eco/cones.py $(ASAP7_LIBERTY_MODELS)
	python3 flow/eco/cones.py --old $(SLICE_RESULTS)/1_2_yosys.v --new $(ECO_SLICE_NETLIST) --top tournus_slice \
		--liberty $(ASAP7_LIBERTY) --models $(ECO_CELL_MODELS) --work $(dir $@) --out $@

# $(call eco_stages,CONFIG,WORK,START,RESULTS,PATCH,SETTINGS): the patch on
# the final 1.0 layout (new cells placed with the 1.0 cells locked, new
# registers in the chain and on a leaf), routed in place in the same session
# (7_1_edit.odb); then a report at each corner on the extracted layout, whose
# SPEF the repair of slew, hold and setup at SS reads; its buffers are routed
# the same way, and both corners are reported again on 7_3_repaired.odb
define eco_stages
	mkdir -p $(4)
	ECO_IN=$(abspath $(3)) ECO_OUT=$(abspath $(4))/7_1_edit.odb \
	ECO_CHANGED=$(abspath $(4))/7_0_edit_changed_nets.txt ECO_NEW_CELLS=$(abspath $(4))/7_0_edit_new_cells.txt \
	ECO_PATCH=$(abspath $(5)) ECO_RECORD=$(abspath $(4))/eco_changes.tsv \
	ECO_CHAIN_IN=$(abspath $(dir $(3)))/scan_chain.tsv ECO_CHAIN_OUT=$(abspath $(4))/scan_chain.tsv \
		$(call orfs_eco,$(1),$(2),run $(6) RUN_SCRIPT=flow/eco/functional_eco.tcl RUN_LOG_NAME_STEM=7_1_edit)
	$(call eco_report,$(1),$(2),$(4),7_1_edit,$(6))
	ECO_IN=$(abspath $(4))/7_1_edit.odb ECO_OUT=$(abspath $(4))/7_3_repaired.odb \
	ECO_CHANGED=$(abspath $(4))/7_2_repair_changed_nets.txt ECO_NEW_CELLS=$(abspath $(4))/7_2_repair_new_cells.txt \
	ECO_SPEF=$(abspath $(4))/7_1_edit.spef \
		$(call orfs_eco,$(1),$(2),run $(6) CORNERS=slow RUN_SCRIPT=flow/eco/repair_eco.tcl RUN_LOG_NAME_STEM=7_3_repaired)
	$(call eco_report,$(1),$(2),$(4),7_3_repaired,$(6))
endef

# $(call eco_report,CONFIG,WORK,RESULTS,STEM,SETTINGS): extraction and
# timing at each corner, one corner a session; writes STEM.spef
define eco_report
	for corner in fast slow; do \
		CORNER_STEP=report CORNER_IN=$(abspath $(3))/$(4).odb CORNER_SPEF=$(abspath $(3))/$(4).spef \
		$(call orfs_eco,$(1),$(2),run $(5) CORNERS=$$corner RUN_SCRIPT=$(ECO_ROUTE_SCRIPT) \
			RUN_LOG_NAME_STEM=$(4)_report_$$corner) || exit 1; \
	done
endef

eco-slice-edit: eco-slice-patch
	$(MAKE) --no-print-directory $(ECO_SLICE_RESULTS)/7_3_repaired.odb

$(ECO_SLICE_RESULTS)/7_3_repaired.odb: $(SLICE_RESULTS)/6_final.odb $(ECO_SLICE_PATCH) $(ECO_SCRIPTS)
	$(call eco_stages,$(SLICE_CONFIG),$(SLICE_WORK),$<,$(ECO_SLICE_RESULTS),$(ECO_SLICE_PATCH),)

# fill is in place, so the repaired layout is the final report's input; the
# GDS is streamed from it as in the 1.0 flow
eco-slice-final: eco-slice-edit
	$(MAKE) --no-print-directory $(ECO_SLICE_FINAL)

$(ECO_SLICE_FINAL): $(ECO_SLICE_RESULTS)/7_3_repaired.odb
	cp $< $(ECO_SLICE_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/6_1_fill.sdc
	$(call orfs_eco,$(SLICE_CONFIG),$(SLICE_WORK),do-6_report do-gds)

# abstract and one Liberty view a corner, each corner in a session of its
# own; the abstract must equal the 1.0 one, which the top's database holds
ECO_SLICE_LIB = $(ECO_SLICE_VIEWS)/tournus_slice_slow.lib

eco-slice-views: eco-slice-final
	$(MAKE) --no-print-directory $(ECO_SLICE_LIB)

$(ECO_SLICE_LIB): $(ECO_SLICE_FINAL)
	mkdir -p $(ECO_SLICE_VIEWS)
	for corner in slow fast typ; do \
		VIEW_ODB=$(abspath $(ECO_SLICE_FINAL)) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(ECO_SLICE_VIEWS)) SDC_VIEWS=1 \
		$(call orfs_eco,$(SLICE_CONFIG),$(SLICE_WORK),run \
			RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
	done
	cmp $(ECO_SLICE_VIEWS)/tournus_slice.lef $(SLICE_VIEWS)/tournus_slice.lef
	touch $@

# top, against the slice's 1.2 views and GDS
ECO_TOP_SYNTH = $(ECO_WORK)/synth_top
ECO_TOP_NETLIST = $(ECO_TOP_SYNTH)/results/asap7/tournus/base/1_2_yosys.v
ECO_TOP_PATCH = $(ECO_WORK)/cones_top/patch.tcl
ECO_TOP_RESULTS = $(TOP_WORK)/results/asap7/tournus/eco
ECO_TOP_FINAL = $(ECO_TOP_RESULTS)/6_final.odb
ECO_TOP_VIEWS = $(ECO_TOP_RESULTS)/../eco_views
ECO_TOP_SETTINGS = SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)) SLICE_GDS=$(abspath $(ECO_SLICE_RESULTS))/6_final.gds \
	TOP_SDC=$(abspath $(ECO_TOP_SDC)) $(ECO_TOP_REPAIR)

# The repair keeps every 1.0 cell as it is and holds the new paths to 50 ps
# of setup slack, the ECO's goal, since the reset gates sit in 1.0 paths to
# the completion readies.
ECO_TOP_REPAIR = ECO_SETUP_MARGIN=50 ECO_KEEP_CELLS=1

# The ECO's constraints are those of 1.0 and constraints/tournus_eco.sdc,
# which ORFS reads as one file.
ECO_TOP_CONSTRAINTS = constraints/tournus.sdc constraints/tournus_eco.sdc
ECO_TOP_SDC = $(ECO_WORK)/tournus_eco.sdc

$(ECO_TOP_SDC): $(ECO_TOP_CONSTRAINTS)
	mkdir -p $(dir $@)
	cat $^ > $@

.PHONY: eco-top eco-top-synth eco-top-patch eco-top-edit eco-top-final eco-top-views

eco-top: eco-top-final

# The top is synthesized against the 1.0 slice views, as in 1.0. Its
# configuration adds the common files of rtl/common to TOP_RTL, so TOP_RTL
# takes the patched top files alone (with the common ones as well, slang
# stops on their modules defined twice); the patch must then leave
# rtl/common unchanged, which the recipe checks first.
eco-top-synth: eco-sources
	$(MAKE) --no-print-directory $(ECO_TOP_NETLIST)

$(ECO_TOP_NETLIST): $(ECO_STAMP) $(TOP_CONFIG)
	diff -r rtl/common $(ECO_SRC)/rtl/common > /dev/null \
		|| { echo "eco-top-synth: the patch changes rtl/common, which the top's configuration reads from the 1.0 tree"; exit 1; }
	$(call orfs,$(TOP_CONFIG),$(ECO_TOP_SYNTH),synth \
		TOP_RTL="$(call eco_level_files,eco/designs/tournus.json,top)")

eco-top-patch: eco-top-synth
	$(MAKE) --no-print-directory $(ECO_TOP_PATCH)

$(ECO_TOP_PATCH): $(ECO_TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v flow/eco/cones.py $(ASAP7_LIBERTY_MODELS)
	python3 flow/eco/cones.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_TOP_NETLIST) --top tournus \
		--liberty $(ASAP7_LIBERTY) --models $(ECO_CELL_MODELS) --work $(dir $@) --out $@

eco-top-edit: eco-top-patch eco-slice-views
	$(MAKE) --no-print-directory $(ECO_TOP_RESULTS)/7_3_repaired.odb

$(ECO_TOP_RESULTS)/7_3_repaired.odb: $(TOP_RESULTS)/6_final.odb $(ECO_TOP_PATCH) $(ECO_SCRIPTS) $(ECO_SLICE_LIB) $(ECO_TOP_SDC)
	$(call eco_stages,$(TOP_CONFIG),$(TOP_WORK),$<,$(ECO_TOP_RESULTS),$(ECO_TOP_PATCH),$(ECO_TOP_SETTINGS))

eco-top-final: eco-top-edit
	$(MAKE) --no-print-directory $(ECO_TOP_FINAL)

$(ECO_TOP_FINAL): $(ECO_TOP_RESULTS)/7_3_repaired.odb
	cp $< $(ECO_TOP_RESULTS)/6_1_fill.odb
	cp $(ECO_TOP_SDC) $(ECO_TOP_RESULTS)/6_1_fill.sdc
	$(call orfs_eco,$(TOP_CONFIG),$(TOP_WORK),do-6_report do-gds $(ECO_TOP_SETTINGS))

# the whole chip's views of 1.2, for the hand-off
eco-top-views: eco-top-final
	mkdir -p $(ECO_TOP_VIEWS)
	for corner in slow fast typ; do \
		VIEW_ODB=$(abspath $(ECO_TOP_FINAL)) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(ECO_TOP_VIEWS)) SDC_VIEWS=1 \
		$(call orfs_eco,$(TOP_CONFIG),$(TOP_WORK),run $(ECO_TOP_SETTINGS) \
			RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
	done

# pictures of each level's ECO layout with the ECO's cells highlighted
# (runs/eco-VERSION-slice.png, runs/eco-VERSION-top.png)
.PHONY: eco-slice-picture eco-top-picture
eco-slice-picture:
	cat $(ECO_SLICE_RESULTS)/7_0_edit_new_cells.txt $(ECO_SLICE_RESULTS)/7_2_repair_new_cells.txt \
		> $(ECO_SLICE_RESULTS)/eco_cells.txt
	PICTURE_ODB=$(ECO_SLICE_FINAL) PICTURE_CELLS=$(ECO_SLICE_RESULTS)/eco_cells.txt PICTURE_OUT=runs/eco-$(ECO_VERSION)-slice.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -exit flow/eco/eco_picture.tcl

eco-top-picture:
	cat $(ECO_TOP_RESULTS)/7_0_edit_new_cells.txt $(ECO_TOP_RESULTS)/7_2_repair_new_cells.txt \
		> $(ECO_TOP_RESULTS)/eco_cells.txt
	PICTURE_ODB=$(ECO_TOP_FINAL) PICTURE_CELLS=$(ECO_TOP_RESULTS)/eco_cells.txt PICTURE_OUT=runs/eco-$(ECO_VERSION)-top.png PICTURE_WIDTH=1000 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -exit flow/eco/eco_picture.tcl
