# ============================================================================
# flow.mk
# Layout flow targets for the partitions and the top
# ============================================================================

LEDGER_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEDGER_BUILD ?= $(LEDGER_ROOT)/build
BUILD ?= build

ifndef OPENROAD_EXE
include $(LEDGER_ROOT)/tools/flow.mk
endif

FLOW_HOME       ?= /opt/orfs/flow
FLOW_CORES      ?= 8
FLOW_LEVELS      = book_lane dispatch_reorder ledger_top
FLOW_PARTITIONS  = book_lane dispatch_reorder
FLOW_CORNERS     = slow fast typical
FLOW_MODES       = func shift

flow_work    = $(LEDGER_BUILD)/$(1)/flow
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_route   = $(call flow_work,$(1))/results/asap7/$(1)/route
flow_stamp   = $(LEDGER_BUILD)/$(1)/stamps/$(2)
flow_make    = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(LEDGER_ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$(call flow_work,$(1)) \
               NUM_CORES=$(FLOW_CORES) \
               OPENROAD_EXE=$(OPENROAD_EXE) \
               -o $(call flow_results,$(1))/1_2_yosys.v \
               -o $(call flow_results,$(1))/1_2_yosys.sdc
flow_run     = $(call flow_make,$(1)) FLOW_VARIANT=$(2) run

# Levels that an ECO repairs after routing. Their views, clock reports and
# hand-off follow the ECO's database, and it rewrites their final layout.
FLOW_ECO_LEVELS ?= $(FLOW_PARTITIONS) ledger_top
flow_variant     = $(if $(filter $(1),$(FLOW_ECO_LEVELS)),eco,route)
flow_layout      = $(call flow_work,$(1))/results/asap7/$(1)/$(call flow_variant,$(1))

# Netlist of each level from synthesis, unless FLOW_NETLIST_<level> names
# another
flow_netlist = $(or $(FLOW_NETLIST_$(1)),$(LEDGER_BUILD)/$(1)/synth/$(1).v)

# Tcl hooks that the settings files $(1) name, and the files that they
# source from beside them
flow_named = $(sort $(foreach hook,$(addprefix $(LEDGER_ROOT)/,$(shell grep -ho 'flow/[a-z_]*/[a-z_]*\.tcl' $(1))),$(hook) \
               $(addprefix $(dir $(hook)),$(shell sed -n 's/.*source \[file join \[file dirname \[info script\]\] \([a-z_]*\.tcl\)\].*/\1/p' $(hook)))))

# Placement reruns on its own hooks only, so that a change to the clock tree
# or route scripts never places a level again.
flow_hooks       = $(LEDGER_ROOT)/flow/$(1)/config.mk $(call flow_named,$(LEDGER_ROOT)/flow/$(1)/config.mk) \
                   $(wildcard $(LEDGER_ROOT)/flow/pins/$(1)$(if $(filter 4,$(LEDGER_LEVELS)),_levels4).pins)
flow_route_hooks = $(LEDGER_ROOT)/flow/$(1)/config.mk $(LEDGER_ROOT)/flow/$(1)/route.mk \
                   $(call flow_named,$(LEDGER_ROOT)/flow/$(1)/config.mk $(LEDGER_ROOT)/flow/$(1)/route.mk) \
                   $(LEDGER_ROOT)/constraints/$(1).func.sdc

# Partition views, GDS and clock reports of the top
flow_partition_views = $(foreach partition,$(FLOW_PARTITIONS), \
                         $(LEDGER_BUILD)/$(partition)/views/$(partition).lef \
                         $(foreach corner,$(FLOW_CORNERS),$(LEDGER_BUILD)/$(partition)/views/$(partition)_$(corner).lib))
flow_partition_gds   = $(foreach partition,$(FLOW_PARTITIONS),$(LEDGER_BUILD)/$(partition)/gds/$(partition).gds)
flow_partition_clock = $(foreach partition,$(FLOW_PARTITIONS),$(LEDGER_BUILD)/$(partition)/clock/func_slow.tsv)
flow_partition_eco   = $(foreach partition,$(filter $(FLOW_ECO_LEVELS),$(FLOW_PARTITIONS)),$(call flow_stamp,$(partition),eco.done))

.PHONY: flow-place flow-build flow-pictures place-ci check-floorplan clock-report views handoff FORCE
FORCE:

flow-place: $(addprefix place-,$(FLOW_LEVELS))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Each stage keeps a checksum of its inputs in build/<level>/stamps/STAGE.sum,
# rewritten only when it changes, and copies it to STAGE.done when the stage
# ends, so that make redoes a stage on new content and never on a new date
# alone. The layout tool's binary counts as an input, the flow's own scripts
# in FLOW_HOME do not. A missing output also redoes the stage.
define flow_checksum
mkdir -p $(@D)
sha256sum $(1) $$(command -v $(OPENROAD_EXE)) > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
for output in $(2); do test -e $$output || rm -f $(@:.sum=.done); done
endef

# ----------------------------------------------------------------------------
# Placement through detailed placement, with a DEF and an abstract
# ----------------------------------------------------------------------------

# The netlist and SDC are copied in as the flow's own synthesis results, and
# make is told that they are up to date, so that no stage runs again for
# nothing. Told so, it would also keep a database read from an older
# netlist, so 1_synth.odb is removed before every placement. Each partition
# also gets an abstract of its placement, whose Liberty the top's flow lists.
flow_place_outputs = $(call flow_results,$(1))/3_place.odb $(call flow_results,$(1))/3_place.sdc $(call flow_work,$(1))/placed.def \
                     $(if $(filter $(1),$(FLOW_PARTITIONS)),$(call flow_results,$(1))/$(1).lef $(call flow_results,$(1))/$(1)_typ.lib)

define flow_place_rules
place-$(1): $(call flow_stamp,$(1),place.done)

$(call flow_stamp,$(1),place.sum): $(call flow_netlist,$(1)) $(LEDGER_ROOT)/constraints/$(1).func.sdc $(call flow_hooks,$(1)) $(2) FORCE
	$$(call flow_checksum,$$(filter-out FORCE,$$^),$(call flow_place_outputs,$(1)))

$(call flow_stamp,$(1),place.done): $(call flow_stamp,$(1),place.sum)
	mkdir -p $(call flow_results,$(1))
	cp -p $(call flow_netlist,$(1)) $(call flow_results,$(1))/1_2_yosys.v
	cp -p $(LEDGER_ROOT)/constraints/$(1).func.sdc $(call flow_results,$(1))/1_2_yosys.sdc
	rm -f $(call flow_results,$(1))/1_synth.odb $(call flow_results,$(1))/1_synth.sdc
	$(call flow_make,$(1)) clean_floorplan clean_place
	$(call flow_make,$(1)) place
	$(call flow_make,$(1)) 3_place.odb.def
	cp $(call flow_results,$(1))/3_place.odb.def $(call flow_work,$(1))/placed.def
	$(if $(filter $(1),$(FLOW_PARTITIONS)),$(call flow_make,$(1)) ABSTRACT_SOURCE=3_place CORNERS= do-generate_abstract)
	cp $$< $$@

$(call flow_place_outputs,$(1)): $(call flow_stamp,$(1),place.done) ;

# Synthesis names its netlist relative to the project root.
$(LEDGER_BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/$(1).v ;
endef

$(eval $(call flow_place_rules,book_lane,))
$(eval $(call flow_place_rules,dispatch_reorder,))
$(eval $(call flow_place_rules,ledger_top,$(flow_partition_views) \
  $(foreach partition,$(FLOW_PARTITIONS),$(call flow_results,$(partition))/$(partition).lef $(call flow_results,$(partition))/$(partition)_typ.lib)))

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
# Clock tree, routing, final layout, views and clock reports
# ----------------------------------------------------------------------------

# Every level is routed in the flow variant route, from a copy of its placed
# base database. Each view, written SDC and clock report is made in a
# session of its own, so that no corner or mode leaks into another.
flow_route_outputs  = $(addprefix $(call flow_route,$(1))/,6_final.odb 6_final.gds 6_final.spef)
flow_layout_outputs = $(addprefix $(call flow_layout,$(1))/,6_final.odb 6_final.spef)
flow_final_outputs  = $(addprefix $(LEDGER_BUILD)/$(1)/final/$(1),.def .gds .v $(foreach mode,$(FLOW_MODES),.$(mode).sdc))
flow_view_outputs   = $(LEDGER_BUILD)/$(1)/views/$(1).lef $(foreach corner,$(FLOW_CORNERS),$(LEDGER_BUILD)/$(1)/views/$(1)_$(corner).lib)
flow_clock_outputs  = $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),$(LEDGER_BUILD)/$(1)/clock/$(mode)_$(corner).tsv)) \
                      $(LEDGER_BUILD)/$(1)/clock/verdicts.txt
flow_logs           = $(call flow_work,$(1))/logs/asap7/$(1)/$(call flow_variant,$(1))

define flow_route_rules
.PHONY: route-$(1) final-$(1) views-$(1) clock-report-$(1)
route-$(1): $(call flow_stamp,$(1),route.done)
final-$(1): $(call flow_stamp,$(1),final.done)
views-$(1): $(call flow_stamp,$(1),views.done)

# Route
$(call flow_stamp,$(1),route.sum): $(call flow_results,$(1))/3_place.odb $(call flow_results,$(1))/3_place.sdc $(call flow_route_hooks,$(1)) $(2) FORCE
	$$(call flow_checksum,$$(filter-out FORCE,$$^),$(call flow_route_outputs,$(1)))

$(call flow_stamp,$(1),route.done): $(call flow_stamp,$(1),route.sum)
	rm -rf $(foreach folder,results logs reports objects,$(call flow_work,$(1))/$(folder)/asap7/$(1)/route)
	mkdir -p $(call flow_route,$(1))
	cp $(call flow_results,$(1))/3_place.odb $(call flow_results,$(1))/3_place.sdc $(call flow_route,$(1))
	$(call flow_make,$(1)) FLOW_VARIANT=route do-cts do-route do-finish do-gds
	cp $$< $$@

$(call flow_route_outputs,$(1)): $(call flow_stamp,$(1),route.done) ;

# Final layout, netlist and constraints
$(call flow_stamp,$(1),final.sum): $(call flow_route_outputs,$(1)) $(LEDGER_ROOT)/flow/common/final.tcl $(LEDGER_ROOT)/flow/common/mode_sdc.tcl \
                                   $(foreach mode,$(FLOW_MODES),$(LEDGER_ROOT)/constraints/$(1).$(mode).sdc) FORCE
	$$(call flow_checksum,$$(filter-out FORCE,$$^),$(call flow_final_outputs,$(1)))

$(call flow_stamp,$(1),final.done): $(call flow_stamp,$(1),final.sum)
	rm -rf $(LEDGER_BUILD)/$(1)/final
	$(call flow_run,$(1),route) RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/final.tcl RUN_LOG_NAME_STEM=final
	$(foreach mode,$(FLOW_MODES),$(call flow_run,$(1),route) RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/mode_sdc.tcl LEDGER_SDC_MODE=$(mode) RUN_LOG_NAME_STEM=sdc_$(mode) &&) true
	cp $$< $$@

$(call flow_final_outputs,$(1)) $(BUILD)/$(1)/final/$(1).v: $(call flow_stamp,$(1),final.done) \
  $(if $(filter $(1),$(FLOW_ECO_LEVELS)),$(call flow_stamp,$(1),eco.done)) ;
$(if $(filter $(1),$(FLOW_ECO_LEVELS)),$(call flow_layout_outputs,$(1)): $(call flow_stamp,$(1),eco.done) ;)

# Views
$(call flow_stamp,$(1),views.sum): $(call flow_layout_outputs,$(1)) $(LEDGER_ROOT)/flow/common/views.tcl $(call flow_route_hooks,$(1)) $(2) FORCE
	$$(call flow_checksum,$$(filter-out FORCE,$$^),$(call flow_view_outputs,$(1)))

$(call flow_stamp,$(1),views.done): $(call flow_stamp,$(1),views.sum)
	rm -rf $(LEDGER_BUILD)/$(1)/views
	$(foreach corner,$(FLOW_CORNERS),$(call flow_run,$(1),$(call flow_variant,$(1))) RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/views.tcl LEDGER_VIEW_CORNER=$(corner) RUN_LOG_NAME_STEM=views_$(corner) &&) true
	cp $$< $$@

$(call flow_view_outputs,$(1)): $(call flow_stamp,$(1),views.done) ;

# Clock reports
$(call flow_stamp,$(1),clock.sum): $(call flow_layout_outputs,$(1)) $(LEDGER_ROOT)/scripts/clock_report.tcl $(call flow_route_hooks,$(1)) \
                                   $(LEDGER_ROOT)/constraints/$(1).shift.sdc $(2) FORCE
	$$(call flow_checksum,$$(filter-out FORCE,$$^),$(call flow_clock_outputs,$(1)))

# A report that finds a miss still completes the stage, so that the top can
# be built on a partition with an open clock item. Only a session that ends
# without a verdict stops it. clock-report-<level> judges the verdicts.
$(call flow_stamp,$(1),clock.done): $(call flow_stamp,$(1),clock.sum)
	rm -rf $(LEDGER_BUILD)/$(1)/clock
	mkdir -p $(LEDGER_BUILD)/$(1)/clock
	for mode in $(FLOW_MODES); do for corner in $(FLOW_CORNERS); do \
	  $(call flow_run,$(1),$(call flow_variant,$(1))) RUN_SCRIPT=$(LEDGER_ROOT)/scripts/clock_report.tcl LEDGER_CLOCK_MODE=$$$$mode \
	    LEDGER_CLOCK_CORNER=$$$$corner RUN_LOG_NAME_STEM=clock_$$$${mode}_$$$$corner || true; \
	  grep -h '^CLOCK \(PASS\|FAIL\)' $(call flow_logs,$(1))/clock_$$$${mode}_$$$$corner.log \
	    >> $(LEDGER_BUILD)/$(1)/clock/verdicts.txt || exit 1; \
	done; done
	cp $$< $$@

$(call flow_clock_outputs,$(1)): $(call flow_stamp,$(1),clock.done) ;

clock-report-$(1): $(call flow_stamp,$(1),clock.done)
	cat $(LEDGER_BUILD)/$(1)/clock/verdicts.txt
	test $$$$(grep -c '^CLOCK PASS' $(LEDGER_BUILD)/$(1)/clock/verdicts.txt) -eq $(words $(foreach mode,$(FLOW_MODES),$(FLOW_CORNERS)))
endef

# The top's tree balances each partition's clock pin by that partition's
# slow clock report, and its GDS step merges the partitions' GDS with KLayout.
$(eval $(call flow_route_rules,book_lane,))
$(eval $(call flow_route_rules,dispatch_reorder,))
$(eval $(call flow_route_rules,ledger_top,$(flow_partition_views) $(flow_partition_gds) $(flow_partition_clock) $(flow_partition_eco)))

# ----------------------------------------------------------------------------
# Partition GDS for the top
# ----------------------------------------------------------------------------

# Each partition's GDS is written again with its via cells under names of
# its own, so that the top's merge cannot join them with another level's
# vias of the same name. Sign-off and the top read this copy.
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

define flow_gds_rules
.PHONY: gds-$(1)
gds-$(1): $(call flow_stamp,$(1),gds.done)

$(call flow_stamp,$(1),gds.sum): $(LEDGER_BUILD)/$(1)/final/$(1).gds $(LEDGER_ROOT)/flow/common/gds_names.py FORCE
	$$(call flow_checksum,$$(filter-out FORCE,$$^),$(LEDGER_BUILD)/$(1)/gds/$(1).gds)

$(call flow_stamp,$(1),gds.done): $(call flow_stamp,$(1),gds.sum)
	rm -rf $(LEDGER_BUILD)/$(1)/gds
	mkdir -p $(LEDGER_BUILD)/$(1)/gds
	$(FLOW_PYTHON) $(LEDGER_ROOT)/flow/common/gds_names.py $(LEDGER_BUILD)/$(1)/final/$(1).gds \
	  $(LEDGER_BUILD)/$(1)/gds/$(1).gds $(1)
	cp $$< $$@

$(LEDGER_BUILD)/$(1)/gds/$(1).gds: $(call flow_stamp,$(1),gds.done) ;
endef

$(foreach partition,$(FLOW_PARTITIONS),$(eval $(call flow_gds_rules,$(partition))))

clock-report: $(addprefix clock-report-,$(FLOW_LEVELS))
views: $(addprefix views-,$(FLOW_LEVELS))

# Own checks of the layout
checks: check-floorplan clock-report

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every level hands off its abstract, its Liberty at each corner (timed in
# the func mode), its final netlist, its parasitics and its SDC of each
# mode, in a folder of its own. The partitions add the GDS copy that the top
# merges, and the top its merged GDS. The pin orders for both neighbours and
# the top floorplan are read from the top's final database. A SHA256SUMS
# list covers every file.
#
# The platform has one set of extraction rules, without corners, so each
# level has one SPEF, the flow's extraction of its final layout, and it
# stands for every corner.
#
# HANDOFF_BUILD names another build folder whose finished layouts are then
# handed off as they are, without being built again.
HANDOFF_BUILD ?= $(LEDGER_BUILD)

handoff_input   = $(patsubst $(LEDGER_BUILD)/%,$(HANDOFF_BUILD)/%,$(1))
handoff_gds     = $(if $(filter $(1),$(FLOW_PARTITIONS)),$(LEDGER_BUILD)/$(1)/gds/$(1).gds,$(LEDGER_BUILD)/$(1)/final/$(1).gds)
handoff_copies  = $(call handoff_input,$(call flow_view_outputs,$(1)) $(call handoff_gds,$(1)) \
                    $(addprefix $(LEDGER_BUILD)/$(1)/final/$(1),.v $(foreach mode,$(FLOW_MODES),.$(mode).sdc)))
handoff_spef    = $(call handoff_input,$(call flow_layout,$(1))/6_final.spef)
handoff_db      = $(call handoff_input,$(call flow_layout,ledger_top)/6_final.odb)
handoff_scripts = $(LEDGER_ROOT)/scripts/pin_orders.tcl $(LEDGER_ROOT)/scripts/top_floorplan.tcl
handoff_logs    = $(LEDGER_BUILD)/ledger_top/logs
flow_handoff    = $(LEDGER_BUILD)/handoff

handoff: $(call flow_stamp,ledger_top,handoff.done)

$(call flow_stamp,ledger_top,handoff.sum): $(foreach level,$(FLOW_LEVELS),$(call handoff_copies,$(level)) $(call handoff_spef,$(level))) \
                                           $(handoff_db) $(handoff_scripts) FORCE
	$(call flow_checksum,$(filter-out FORCE,$^),$(flow_handoff)/SHA256SUMS)

# Each level's files first, then the pin orders and floorplan that the
# scripts read from the top's database, then the sums.
$(call flow_stamp,ledger_top,handoff.done): $(call flow_stamp,ledger_top,handoff.sum)
	rm -rf $(flow_handoff)
	$(foreach level,$(FLOW_LEVELS),mkdir -p $(flow_handoff)/$(level) && \
	  cp $(call handoff_copies,$(level)) $(flow_handoff)/$(level) && \
	  cp $(call handoff_spef,$(level)) $(flow_handoff)/$(level)/$(level).spef &&) true
	mkdir -p $(flow_handoff)/floorplan $(handoff_logs)
	for script in $(handoff_scripts); do \
	  log=$(handoff_logs)/handoff_$$(basename $$script .tcl).log; \
	  HANDOFF_DB=$(handoff_db) HANDOFF_DB_SHA256=$$(sha256sum $(handoff_db) | cut -d ' ' -f 1) \
	  HANDOFF_OUT=$(flow_handoff)/floorplan \
	    $(OPENROAD_EXE) -no_splash -exit -threads 4 $$script > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -h '^\(pin_orders\|top_floorplan\|#\)' $$log; \
	done
	cd $(flow_handoff) && find . -type f ! -name SHA256SUMS -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	cp $< $@

# ----------------------------------------------------------------------------
# ECO and every level
# ----------------------------------------------------------------------------

include $(LEDGER_ROOT)/flow/eco.mk

# Synthesis to the released hand-off views, partitions first. A
# metal-only change's hand-off follows its sign-off.
flow-build: $(call flow_stamp,ledger_top,handoff.done) $(foreach level,$(FLOW_LEVELS),$(call flow_stamp,$(level),clock.done))

# ----------------------------------------------------------------------------
# Early sign-off inputs
# ----------------------------------------------------------------------------

# The lane is judged on its placed DEF, the other levels on their netlists
# unless FLOW_EARLY_PLACED lists them.
FLOW_EARLY_PLACED ?= book_lane

$(foreach level,$(FLOW_LEVELS),$(eval EARLY_INPUT_$(level) ?= $(if $(filter $(level),$(FLOW_EARLY_PLACED)),$(call flow_work,$(level))/placed.def,$(LEDGER_BUILD)/$(level)/synth/$(level).v)))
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
	  magick $(LEDGER_BUILD)/$$level/$${level}_placed.png -resize 640x640 -colors 32 \
	    $(LEDGER_BUILD)/$$level/$${level}_placed_small.png || exit 1; \
	done
	magick $(LEDGER_BUILD)/ledger_top/ledger_top_band.png -colors 32 \
	  $(LEDGER_BUILD)/ledger_top/ledger_top_band_small.png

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
