# ============================================================================
# eco.mk
# Electrical repair of the routed levels
# ============================================================================

ifndef flow_checksum
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# eco-<level> repairs slew and load on the route variant's final database in
# the flow variant eco, routes the changed nets, makes the flow's final
# report and GDS there, and then writes the sign-off DEF, GDS, netlist and
# mode SDCs into build/<level>/final under their usual names. The files that
# final-<level> wrote stay beside them as <level>.route.*. A new final
# directory from final-<level> loses those copies, which redoes the ECO.
eco_work     = $(foreach folder,results logs reports objects,$(call flow_work,$(1))/$(folder)/asap7/$(1)/eco)
eco_results  = $(call flow_work,$(1))/results/asap7/$(1)/eco
eco_final    = $(LEDGER_BUILD)/$(1)/final
eco_kept     = .def .gds .v $(foreach mode,$(FLOW_MODES),.$(mode).sdc)
eco_run      = $(call flow_make,$(1)) FLOW_VARIANT=eco

# A level may bring an ECO script of its own, which sources the common one.
eco_common   = $(LEDGER_ROOT)/flow/common/eco.tcl
eco_own      = $(wildcard $(LEDGER_ROOT)/flow/$(1)/eco.tcl)
eco_script   = $(or $(call eco_own,$(1)),$(eco_common))
eco_outputs  = $(addprefix $(call eco_results,$(1))/,6_final.odb 6_final.gds 6_final.spef) \
               $(addprefix $(call eco_final,$(1))/$(1),$(eco_kept) $(addprefix .route,$(eco_kept)))

.PHONY: flow-eco

flow-eco: $(addprefix eco-,$(FLOW_PARTITIONS))

define eco_rules
.PHONY: eco-$(1)
eco-$(1): $(call flow_stamp,$(1),eco.done)

$(call flow_stamp,$(1),eco.sum): $(call flow_route_outputs,$(1)) $(call flow_stamp,$(1),final.done) \
                                 $(eco_common) $(call eco_own,$(1)) $(LEDGER_ROOT)/flow/common/routed_repair.tcl \
                                 $(LEDGER_ROOT)/flow/common/final.tcl \
                                 $(LEDGER_ROOT)/flow/common/mode_sdc.tcl \
                                 $(foreach mode,$(FLOW_MODES),$(LEDGER_ROOT)/constraints/$(1).$(mode).sdc) FORCE
	$$(call flow_checksum,$$(filter-out FORCE,$$^),$(call eco_outputs,$(1)))

$(call flow_stamp,$(1),eco.done): $(call flow_stamp,$(1),eco.sum)
	rm -rf $(call eco_work,$(1))
	$(foreach suffix,$(eco_kept),test -e $(call eco_final,$(1))/$(1).route$(suffix) || \
	  mv $(call eco_final,$(1))/$(1)$(suffix) $(call eco_final,$(1))/$(1).route$(suffix) &&) true
	$(call eco_run,$(1)) run RUN_SCRIPT=$(call eco_script,$(1)) LEDGER_ECO_TCL=$(eco_common) RUN_LOG_NAME_STEM=5_eco
	$(call eco_run,$(1)) do-6_report do-gds
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$(call eco_run,$(1)) run RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/final.tcl RUN_LOG_NAME_STEM=final
	$(foreach mode,$(FLOW_MODES),$(call eco_run,$(1)) run RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/mode_sdc.tcl \
	  LEDGER_SDC_MODE=$(mode) RUN_LOG_NAME_STEM=sdc_$(mode) &&) true
	cp $$< $$@
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_rules,$(level))))
