# ============================================================================
# flow.mk
# Layout flow targets for the partitions and the top
# ============================================================================

LEDGER_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifndef OPENROAD_EXE
include $(LEDGER_ROOT)/tools/flow.mk
endif

FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_LEVELS = book_lane dispatch_reorder ledger_top

flow_work    = $(LEDGER_ROOT)/build/$(1)/flow
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_make    = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(LEDGER_ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$(call flow_work,$(1)) \
               NUM_CORES=$(FLOW_CORES) \
               OPENROAD_EXE=$(OPENROAD_EXE) \
               -o $(call flow_results,$(1))/1_2_yosys.v \
               -o $(call flow_results,$(1))/1_2_yosys.sdc

# Netlist of each level from synthesis, unless FLOW_NETLIST_<level> names
# another, and the hooks that placement runs
flow_netlist = $(or $(FLOW_NETLIST_$(1)),$(LEDGER_ROOT)/build/$(1)/synth/$(1).v)
flow_hooks   = $(addprefix $(LEDGER_ROOT)/flow/common/,floorplan.tcl pin_placement.tcl macro_placement.tcl tapcell.tcl pdn.tcl place_repair.tcl) \
               $(wildcard $(LEDGER_ROOT)/flow/scan/*.tcl) $(LEDGER_ROOT)/flow/$(1)/config.mk

.PHONY: flow-place flow-pictures place-ci check-floorplan $(addprefix place-,$(FLOW_LEVELS))

flow-place: $(addprefix place-,$(FLOW_LEVELS))

# ----------------------------------------------------------------------------
# Placement through detailed placement, with a DEF and an abstract
# ----------------------------------------------------------------------------

# The netlist and SDC are copied in as the flow's own synthesis results, and
# make is told that they are up to date, so that no stage runs again for
# nothing. Told so, it would also keep a database read from an older
# netlist, so 1_synth.odb is removed before every placement.
define flow_level_rules
place-$(1): $(call flow_work,$(1))/placed.def

$(call flow_results,$(1))/1_2_yosys.v: $(call flow_netlist,$(1))
	mkdir -p $$(dir $$@)
	cp -p $$< $$@

$(call flow_results,$(1))/1_2_yosys.sdc: $(LEDGER_ROOT)/constraints/$(1).func.sdc
	mkdir -p $$(dir $$@)
	cp -p $$< $$@

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc $(call flow_hooks,$(1)) $(2)
	rm -f $(call flow_results,$(1))/1_synth.odb $(call flow_results,$(1))/1_synth.sdc
	$(call flow_make,$(1)) clean_floorplan clean_place
	$(call flow_make,$(1)) place

$(call flow_work,$(1))/placed.def: $(call flow_results,$(1))/3_place.odb
	$(call flow_make,$(1)) 3_place.odb.def
	cp $(call flow_results,$(1))/3_place.odb.def $$@

# The top reads one slow view of each partition, which the flow writes as
# its _typ view when no corner list is given.
$(call flow_results,$(1))/$(1).lef: $(call flow_results,$(1))/3_place.odb
	$(call flow_make,$(1)) ABSTRACT_SOURCE=3_place CORNERS= do-generate_abstract
endef

$(eval $(call flow_level_rules,book_lane,))
$(eval $(call flow_level_rules,dispatch_reorder,))
$(eval $(call flow_level_rules,ledger_top,$(call flow_results,book_lane)/book_lane.lef $(call flow_results,dispatch_reorder)/dispatch_reorder.lef))

# ----------------------------------------------------------------------------
# Global route of the placed levels
# ----------------------------------------------------------------------------

# The placed database is routed globally with the route step's layers, for
# its overflow and guides. The top is routed on its partitions' abstracts.
.PHONY: flow-congestion $(addprefix congestion-,$(FLOW_LEVELS))

flow-congestion: $(addprefix congestion-,$(FLOW_LEVELS))

$(foreach level,$(FLOW_LEVELS),$(eval congestion-$(level): $(call flow_results,$(level))/3_place.odb ; \
  $(call flow_make,$(level)) run RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=3_congestion))

# CI places the lane, the main partition, on every landing.
place-ci: place-book_lane

# ----------------------------------------------------------------------------
# Early sign-off inputs
# ----------------------------------------------------------------------------

# The lane is judged on its placed DEF, the other levels on their netlists
# unless FLOW_EARLY_PLACED lists them.
FLOW_EARLY_PLACED ?= book_lane

$(foreach level,$(FLOW_LEVELS),$(eval EARLY_INPUT_$(level) ?= $(if $(filter $(level),$(FLOW_EARLY_PLACED)),$(call flow_work,$(level))/placed.def,$(LEDGER_ROOT)/build/$(level)/synth/$(level).v)))
$(foreach level,$(FLOW_EARLY_PLACED),$(eval early-$(level): $(call flow_work,$(level))/placed.def))

# ----------------------------------------------------------------------------
# Pictures and floorplan check
# ----------------------------------------------------------------------------

# Each level is drawn in full and as a copy of at most 640 pixels in 32
# colours, which is small enough to keep with the run records.
flow-pictures:
	for level in $(FLOW_LEVELS); do \
	  QT_QPA_PLATFORM=offscreen LAYOUT_LEVEL=$$level LEDGER_ROOT=$(LEDGER_ROOT) \
	    openroad -no_splash -exit $(LEDGER_ROOT)/scripts/layout_picture.tcl || exit 1; \
	  magick $(LEDGER_ROOT)/build/$$level/$${level}_placed.png -resize 640x640 -colors 32 \
	    $(LEDGER_ROOT)/build/$$level/$${level}_placed_small.png || exit 1; \
	done

# The check reads the placed DEF and settings of every level in
# FLOORPLAN_LEVELS, and fails on a level that was not placed.
FLOORPLAN_LEVELS ?= $(FLOW_LEVELS)

check-floorplan:
	status=0; \
	for level in $(FLOORPLAN_LEVELS); do \
	  LEDGER_ROOT=$(LEDGER_ROOT) FLOORPLAN_LEVEL=$$level \
	    openroad -no_splash -exit $(LEDGER_ROOT)/scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status
