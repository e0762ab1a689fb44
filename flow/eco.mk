# stages that load one corner a session: the hold stage after global routing
# and the ECO on the routed database. The project's Makefile includes this
# file after flow/slice.mk and flow/top.mk.
ifeq ($(origin orfs),undefined)
include flow/common/orfs.mk
endif

CORNER_HOLD_SCRIPT = flow/scripts/corner_hold.tcl
ECO_ROUTE_SCRIPT = flow/scripts/eco_route.tcl

# $(call corner_session,SCRIPT,CONFIG,WORK,CORNER,STEP,IN,OUT,LOG,SPEF)
corner_session = CORNER_STEP=$(5) CORNER_IN=$(abspath $(6)) CORNER_OUT=$(if $(7),$(abspath $(7))) \
	CORNER_SPEF=$(if $(9),$(abspath $(9))) \
	$(call orfs,$(2),$(3),run CORNERS=$(4) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(8))

# $(call corner_stage,SCRIPT,CONFIG,WORK,IN,OUT,STEM): repair at FF, repair
# at SS, then both corners timed again before OUT is written. IN and OUT may
# be the same file.
define corner_stage
	$(call corner_session,$(1),$(2),$(3),fast,repair,$(4),$(dir $(5))$(6)_fast.odb,$(6)_fast)
	$(call corner_session,$(1),$(2),$(3),slow,repair,$(dir $(5))$(6)_fast.odb,$(dir $(5))$(6)_slow.odb,$(6)_slow)
	$(call corner_session,$(1),$(2),$(3),fast,report,$(dir $(5))$(6)_slow.odb,,$(6)_check_fast)
	$(call corner_session,$(1),$(2),$(3),slow,report,$(dir $(5))$(6)_slow.odb,,$(6)_check_slow)
	mv $(dir $(5))$(6)_slow.odb $(5)
	rm -f $(dir $(5))$(6)_fast.odb
endef

# $(call eco_stage,CONFIG,WORK,IN,OUT,STEM): each report session extracts the
# layout and writes the SPEF for the repair session after it. The fast session
# repairs hold, the slow session slew, hold and setup, and routes the changes
# of both; both corners are timed again before OUT is written.
define eco_stage
	$(call corner_session,$(ECO_ROUTE_SCRIPT),$(1),$(2),fast,report,$(3),,$(5)_input_fast,$(dir $(4))$(5)_input.spef)
	$(call corner_session,$(ECO_ROUTE_SCRIPT),$(1),$(2),fast,repair,$(3),$(dir $(4))$(5)_fast.odb,$(5)_fast,$(dir $(4))$(5)_input.spef)
	$(call corner_session,$(ECO_ROUTE_SCRIPT),$(1),$(2),slow,report,$(dir $(4))$(5)_fast.odb,,$(5)_fast_check_slow,$(dir $(4))$(5)_fast.spef)
	$(call corner_session,$(ECO_ROUTE_SCRIPT),$(1),$(2),slow,repair,$(dir $(4))$(5)_fast.odb,$(dir $(4))$(5)_slow.odb,$(5)_slow,$(dir $(4))$(5)_fast.spef)
	$(call corner_session,$(ECO_ROUTE_SCRIPT),$(1),$(2),fast,report,$(dir $(4))$(5)_slow.odb,,$(5)_check_fast,$(dir $(4))$(5)_slow.spef)
	$(call corner_session,$(ECO_ROUTE_SCRIPT),$(1),$(2),slow,report,$(dir $(4))$(5)_slow.odb,,$(5)_check_slow,$(dir $(4))$(5)_slow.spef)
	mv $(dir $(4))$(5)_slow.odb $(4)
	rm -f $(dir $(4))$(5)_fast.odb $(dir $(4))$(5)_input.spef $(dir $(4))$(5)_fast.spef $(dir $(4))$(5)_slow.spef
endef

# top: both stages run inside the top's route target (flow/top.mk). top-eco
# runs the ECO again on a final database, into 6_eco.odb, for a look at what
# it would change; that database is not streamed.
TOP_ECO = $(TOP_RESULTS)/6_eco.odb

.PHONY: top-eco
top-eco:
	$(MAKE) --no-print-directory $(TOP_ECO)

$(TOP_ECO): $(TOP_RESULTS)/6_final.odb $(ECO_ROUTE_SCRIPT) constraints/tournus.sdc
	$(call eco_stage,$(TOP_CONFIG),$(TOP_WORK),$<,$@,6_eco)

# slice: the ECO on its final database
SLICE_ECO = $(SLICE_RESULTS)/6_eco.odb

.PHONY: slice-eco
slice-eco:
	$(MAKE) --no-print-directory $(SLICE_ECO)

$(SLICE_ECO): $(SLICE_RESULTS)/6_final.odb $(ECO_ROUTE_SCRIPT) constraints/tournus_slice.sdc
	$(call eco_stage,$(SLICE_CONFIG),$(SLICE_WORK),$<,$@,6_eco)
