# ============================================================================
# checks_eco.mk
# Own checks and release targets of a metal-only change
# ============================================================================

# The change's partition and the released levels around it are judged as a
# whole build is by make checks, in folders of the change's own, so that the
# released checks and their results stay as they are. The released files
# are read from METAL_ECO_RELEASE.
.PHONY: checks-eco

ifneq ($(metal_eco_top_dir),)
eco_released    = $(call metal_eco_input,$(LEDGER_BUILD)/$(1)/final/$(1).v)
eco_partition   = $(metal_eco_dir)/final/$(metal_eco_level).v
eco_other       = $(filter-out $(metal_eco_level),$(FLOW_PARTITIONS))
ECO_NETLISTS_ledger_top = $(call eco_released,ledger_top) $(eco_partition) $(foreach level,$(eco_other),$(call eco_released,$(level)))
ECO_NETLISTS_$(metal_eco_level) = $(eco_partition)

checks-eco: scan-sim-eco xcheck-eco flat-timing-eco check-slvt-eco metal-eco-clock eco-targets

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# The chains are traced on the changed netlist, so a used spare flip-flop
# counts in its chain's length at the partition and at the top.
.PHONY: scan-sim-eco $(addprefix scan-sim-eco-,$(metal_eco_level) ledger_top)
scan-sim-eco: $(addprefix scan-sim-eco-,$(metal_eco_level) ledger_top)

$(eval $(call scan_sim_rules,$(metal_eco_level),scan-sim-eco-$(metal_eco_level),$(metal_eco_dir)/checks/scan,ECO_NETLISTS_$(metal_eco_level)))
$(eval $(call scan_sim_rules,ledger_top,scan-sim-eco-ledger_top,$(metal_eco_top_dir)/checks/scan,ECO_NETLISTS_ledger_top))

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# The patched RTL of the top, with the patched testbench
.PHONY: xcheck-eco
$(eval $(call xcheck_rules,xcheck-eco,$(metal_eco_top_dir)/checks/xcheck,$(addprefix $(metal_eco_dir)/source/,$(SOURCES_ledger_top)),$(metal_eco_dir)/source/tb/xcheck_tb.sv))

$(filter-out $(metal_eco_sources),$(addprefix $(metal_eco_dir)/source/,$(SOURCES_ledger_top) tb/xcheck_tb.sv)): $(metal_eco_dir)/source/applied ;

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The changed partition comes with the parasitics that its own sign-off
# extracted, and the other levels with those of the release's sign-off.
# Setup is timed at FF as well as at SS.
ECO_SIGNOFF_CONFIG ?= book_lane_dropped
$(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(eval ECO_FLAT_SPEF_$(level)_$(corner) = \
  $(if $(filter $(level),$(metal_eco_level)),build/signoff/$(ECO_SIGNOFF_CONFIG),$(METAL_ECO_RELEASE)/signoff/$(level))/parasitics/$(corner).spef)))
eco_flat = $(metal_eco_top_dir)/checks/flat

.PHONY: flat-timing-eco
flat-timing-eco: $(eco_flat)/pass

$(eco_flat)/pass: scripts/flat_timing.tcl $(ECO_NETLISTS_ledger_top) constraints/ledger_top.func.sdc constraints/ledger_top.shift.sdc \
                  $(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(ECO_FLAT_SPEF_$(level)_$(corner))))
	rm -rf $(eco_flat)
	mkdir -p $(eco_flat)
	status=0; \
	$(call flat_run,SS,func,$(eco_flat),$(ECO_NETLISTS_ledger_top),ECO_FLAT_SPEF,SS FF) \
	$(call flat_run,SS,shift,$(eco_flat),$(ECO_NETLISTS_ledger_top),ECO_FLAT_SPEF,SS FF) \
	$(call flat_run,FF,func,$(eco_flat),$(ECO_NETLISTS_ledger_top),ECO_FLAT_SPEF,SS FF) \
	$(call flat_run,FF,shift,$(eco_flat),$(ECO_NETLISTS_ledger_top),ECO_FLAT_SPEF,SS FF) \
	cat $(eco_flat)/*.summary; \
	exit $$status
	touch $@

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

.PHONY: check-slvt-eco
check-slvt-eco: $(eco_partition)
	$(TCLSH) scripts/check_slvt.tcl $(metal_eco_level) $(eco_partition) $(SLVT_LIMIT_PERCENT)

# ----------------------------------------------------------------------------
# Release targets
# ----------------------------------------------------------------------------

# The change holds flat setup to +10 ps and flat hold to 0 at SS and FF in
# both modes, and no flat figure more than 3 ps below the released build's,
# as make checks of release 1.6 measured them (clean-13, with the top
# rebuilt at 46f89c5). The lane's SRAM
# clock pins lie 10 to 39 ps after its register mean at SS (specification,
# section 2.4). Setup and hold of each level, skew and the frozen cells are
# held by the change's sign-off configurations.
ECO_FLAT_SETUP_PS := 10
ECO_FLAT_HOLD_PS  := 0
ECO_FLAT_LOSS_PS  := 3
ECO_FLAT_RELEASE  := SS.func.setup=23.9 SS.func.hold=29.2 SS.shift.setup=7553.0 SS.shift.hold=29.1 \
                     FF.func.hold=8.4 FF.shift.hold=7.8
ECO_SRAM_WINDOW_PS_book_lane := 10 39

.PHONY: eco-targets
eco-targets: scripts/eco_targets.tcl $(eco_flat)/pass $(metal_eco_dir)/clock/verdicts.txt
	$(TCLSH) scripts/eco_targets.tcl -flat $(eco_flat) -release "$(ECO_FLAT_RELEASE)" \
	  -setup $(ECO_FLAT_SETUP_PS) -hold $(ECO_FLAT_HOLD_PS) -loss $(ECO_FLAT_LOSS_PS) \
	  $(if $(ECO_SRAM_WINDOW_PS_$(metal_eco_level)),-clock $(metal_eco_dir)/clock/clock_func_slow.log \
	  -sram "$(ECO_SRAM_WINDOW_PS_$(metal_eco_level))") | tee $(metal_eco_top_dir)/checks/targets.txt
else
checks-eco:
	@echo "$@: METAL_ECO_LEVEL and METAL_ECO_CASE name a partition and its change"; exit 1
endif
