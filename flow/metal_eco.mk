# ============================================================================
# metal_eco.mk
# Metal-only changes of a released level on its spares
# ============================================================================

# A change is a folder with changes.tcl, the gate-level change on the
# released netlist, and, where the RTL changes, design.patch, applied with
# -p1 to a copy of rtl/, tb/, model/ and tests/. Requested changes live in
# eco/.
#
#   make metal-eco METAL_ECO_LEVEL=book_lane METAL_ECO_CASE=eco/NAME
#
# METAL_ECO_RELEASE names a build folder laid out as build/ is, from which
# the released database, parasitics and DEF are read. By default it is
# build/ itself, so that make first builds the level.

ifndef flow_checksum
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

METAL_ECO_RELEASE ?= $(LEDGER_BUILD)

# The stage's timing bars, setup at the slow corner and hold at the fast
# one, are a changed level's targets (specification, section 18.5).
METAL_ECO_SETUP_PS ?= 10
METAL_ECO_HOLD_PS  ?= 10

.PHONY: metal-eco metal-eco-synth metal-eco-ref-model metal-eco-designs metal-eco-bench metal-eco-gatesim metal-eco-views metal-eco-clock \
        metal-eco-top metal-eco-top-views metal-eco-handoff

ifneq ($(METAL_ECO_CASE),)
ifeq ($(METAL_ECO_LEVEL),)
$(error METAL_ECO_CASE needs METAL_ECO_LEVEL)
endif

metal_eco_level   := $(METAL_ECO_LEVEL)
metal_eco_case    := $(abspath $(METAL_ECO_CASE))
metal_eco_name    := $(notdir $(metal_eco_case))
metal_eco_dir     := $(BUILD)/$(metal_eco_level)/metal_eco/$(metal_eco_name)
metal_eco_work    := $(LEDGER_ROOT)/$(metal_eco_dir)
metal_eco_patch   := $(wildcard $(metal_eco_case)/design.patch)
metal_eco_changes := $(metal_eco_case)/changes.tcl

# ----------------------------------------------------------------------------
# Released inputs
# ----------------------------------------------------------------------------

metal_eco_input   = $(patsubst $(LEDGER_BUILD)/%,$(METAL_ECO_RELEASE)/%,$(1))
metal_eco_start   = $(call metal_eco_input,$(call flow_layout,$(metal_eco_level)))
metal_eco_def     = $(call metal_eco_input,$(LEDGER_BUILD)/$(metal_eco_level)/final/$(metal_eco_level).def)
metal_eco_inputs  = $(addprefix $(metal_eco_start)/,6_final.odb 6_final.spef 6_final.sdc) $(metal_eco_def)

# ----------------------------------------------------------------------------
# Changed RTL and its netlist
# ----------------------------------------------------------------------------

# The patch is applied to a copy of the RTL, model, testbench and test
# cases, which synthesis then reads with the level's own script and
# constraints.
metal_eco_copied  = rtl tb model tests
metal_eco_sources = $(addprefix $(metal_eco_dir)/source/,$(SOURCES_$(metal_eco_level)))

$(metal_eco_dir)/source/applied: $(metal_eco_patch) $(shell find $(metal_eco_copied) -type f)
	rm -rf $(metal_eco_dir)/source
	mkdir -p $(metal_eco_dir)/source
	cp -r $(metal_eco_copied) $(metal_eco_dir)/source
	$(if $(metal_eco_patch),patch -s -p1 -d $(metal_eco_dir)/source < $(metal_eco_patch))
	touch $@

$(metal_eco_sources): $(metal_eco_dir)/source/applied ;

$(eval $(call synth_netlist_rules,$(metal_eco_level),$(metal_eco_dir)/synth,$(metal_eco_sources)))

metal-eco-synth: $(metal_eco_dir)/synth/$(metal_eco_level).v

# ----------------------------------------------------------------------------
# Reference model of the patched RTL
# ----------------------------------------------------------------------------

# The patched reference model runs its patched cases in the copy, since its
# bench reads the level count's case file by its path in the tree.
metal-eco-ref-model: $(metal_eco_dir)/ref_model/pass

$(metal_eco_dir)/ref_model/pass: $(metal_eco_dir)/source/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(metal_eco_dir)/source && $(call simulate,ref_model_tb,,$(REF_MODEL_SOURCES),,$(metal_eco_work)/ref_model/sim.log) \
	    || (tail -30 $(@D)/sim.log; exit 1)
	grep -E '^(MISMATCH|  after|  expected|.*: [0-9]+ cases|book cases)' $(@D)/sim.log
	! grep -q '^MISMATCH' $(@D)/sim.log
	grep -q '^BENCH PASS' $(@D)/sim.log
	touch $@

# ----------------------------------------------------------------------------
# Design descriptions of the patched RTL
# ----------------------------------------------------------------------------

# The lane's and the top's design descriptions, with their RTL, reference
# model and testbench files taken from the patched copy, so that sign-off
# judges the patched RTL.
metal_eco_designs = $(foreach level,book_lane ledger_top,$(metal_eco_dir)/designs/$(level).json)

$(metal_eco_dir)/designs/%.json: designs/%$(CONFIG_SUFFIX).json scripts/patched_design.py $(metal_eco_dir)/source/applied
	mkdir -p $(@D)
	python3 scripts/patched_design.py $< $(metal_eco_dir)/source $(metal_eco_copied) > $@.new
	mv $@.new $@

metal-eco-designs: $(metal_eco_designs)

# ----------------------------------------------------------------------------
# Testbench on the patched and the released RTL
# ----------------------------------------------------------------------------

# The patched testbench runs every test of the level's design description
# on the patched RTL, where it must pass every test, and on the released
# RTL, where it must fail at least one, so that its tests see the change.
metal_eco_design  = designs/$(metal_eco_level)$(CONFIG_SUFFIX).json
metal_eco_top     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(metal_eco_design))
metal_eco_tests   = $(shell python3 -c 'import json, sys; print(" ".join(arg.replace(" ", ":") for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(metal_eco_design))
metal_eco_bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(metal_eco_design))
metal_eco_patched_bench = $(addprefix $(metal_eco_dir)/source/,$(metal_eco_bench_files))

# $(call metal_eco_runs,FOLDER,DESIGN FILES,BENCH FILES) runs every test,
# one log each, and writes the verdicts to FOLDER/verdicts.txt. A run
# passes when it ends cleanly on the line BENCH PASS, before any count of
# the simulator's repeated warnings, and never printed BENCH FAIL, and
# fails when the testbench printed BENCH FAIL. Any other
# end, such as a compile error or a time-out, is an error, since the
# testbench then judged nothing.
define metal_eco_runs
rm -rf $(1) && mkdir -p $(1)
for test in $(metal_eco_tests); do \
  name=$${test//[+=:]/_}; \
  echo "$${test//:/ }" | tr ' ' '\n' > $(1)/$$name.args; \
  if $(call simulate,$(metal_eco_top),,$(CELL_MODELS) $(2) $(3),$(1)/$$name.args,$(1)/$$name.log) \
     && test "$$(grep -v -E '^[a-z]+: warning: ' $(1)/$$name.log | tail -1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1)/$$name.log; \
  then echo "PASS $${test//:/ }"; \
  elif grep -q 'BENCH FAIL' $(1)/$$name.log; then echo "FAIL $${test//:/ }"; \
  else echo "ERROR $${test//:/ }"; fi >> $(1)/verdicts.txt; \
done
cat $(1)/verdicts.txt
endef

# $(call metal_eco_judge,PATCHED FOLDER,RELEASED FOLDER,WHAT) passes when
# every run on the patched design passed, and the released design failed at
# least one run and ended none in an error.
define metal_eco_judge
test -s $(1)/verdicts.txt && test -s $(2)/verdicts.txt || { echo "metal-eco: no test ran"; exit 1; }
! grep -q -v '^PASS' $(1)/verdicts.txt || { echo "metal-eco: the patched testbench does not pass every test on the patched $(3)"; exit 1; }
! grep -q '^ERROR' $(2)/verdicts.txt || { echo "metal-eco: the patched testbench reached no verdict in some test on the released $(3)"; exit 1; }
grep -q '^FAIL' $(2)/verdicts.txt || { echo "metal-eco: the patched testbench passes on the released $(3), so it does not see the change"; exit 1; }
endef

metal-eco-bench: $(metal_eco_dir)/bench/pass

$(metal_eco_dir)/bench/pass: $(metal_eco_dir)/source/applied $(CELL_MODELS) $(SOURCES_$(metal_eco_level))
	$(call metal_eco_runs,$(metal_eco_dir)/bench/patched,$(metal_eco_sources),$(metal_eco_patched_bench))
	$(call metal_eco_runs,$(metal_eco_dir)/bench/released,$(SOURCES_$(metal_eco_level)),$(metal_eco_patched_bench))
	$(call metal_eco_judge,$(metal_eco_dir)/bench/patched,$(metal_eco_dir)/bench/released,RTL)
	touch $@

# The same on the final netlist of the change and on the released level's
# final netlist, with the cells' models and no delays. Each netlist takes
# the packages of its own RTL.
metal_eco_released_netlist = $(call metal_eco_input,$(LEDGER_BUILD)/$(metal_eco_level)/final/$(metal_eco_level).v)
metal_eco_packages = $(filter %_pkg.sv $(2)rtl/levels/%,$(1))
metal_eco_netlist  = $(MACRO_MODELS) $(call metal_eco_packages,$(metal_eco_sources),$(metal_eco_dir)/source/) $(metal_eco_dir)/final/$(metal_eco_level).v
metal_eco_released = $(MACRO_MODELS) $(call metal_eco_packages,$(SOURCES_$(metal_eco_level))) $(metal_eco_released_netlist)
metal_eco_gate_tb  = $(addprefix $(metal_eco_dir)/source/,$(filter-out tb/macros/%,$(metal_eco_bench_files)))

metal-eco-gatesim: $(metal_eco_dir)/gatesim/pass

$(metal_eco_dir)/gatesim/pass: $(metal_eco_dir)/metal_eco.done $(metal_eco_dir)/source/applied $(CELL_MODELS) $(metal_eco_released_netlist)
	$(call metal_eco_runs,$(metal_eco_dir)/gatesim/patched,$(metal_eco_netlist),$(metal_eco_gate_tb))
	$(call metal_eco_runs,$(metal_eco_dir)/gatesim/released,$(metal_eco_released),$(metal_eco_gate_tb))
	$(call metal_eco_judge,$(metal_eco_dir)/gatesim/patched,$(metal_eco_dir)/gatesim/released,netlist)
	touch $@

# ----------------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------------

# The change runs in the flow variant metal_eco of a work folder of its own,
# and the flow's final report, GDS, final netlist and mode SDC steps follow
# on its database, so that the outputs have the names and form of the
# level's own. start/ keeps the released DEF for the frozen check.
metal_eco_make    = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(LEDGER_ROOT)/flow/$(metal_eco_level)/config.mk \
                    WORK_HOME=$(metal_eco_work)/flow \
                    NUM_CORES=$(FLOW_CORES) \
                    OPENROAD_EXE=$(OPENROAD_EXE) \
                    FLOW_VARIANT=metal_eco
metal_eco_results = $(metal_eco_work)/flow/results/asap7/$(metal_eco_level)/metal_eco
metal_eco_reports = $(metal_eco_work)/flow/reports/asap7/$(metal_eco_level)/metal_eco

metal_eco_outputs = $(addprefix $(metal_eco_dir)/final/$(metal_eco_level),.def .gds .v .spef $(foreach mode,$(FLOW_MODES),.$(mode).sdc)) \
                    $(metal_eco_dir)/gds/$(metal_eco_level).gds $(metal_eco_dir)/start/$(metal_eco_level).def

metal-eco: $(metal_eco_dir)/metal_eco.done $(if $(metal_eco_patch),$(metal_eco_dir)/synth/$(metal_eco_level).v)

# A content stamp, as the flow's stages keep, so that another release or
# change list redoes the change even where its files are older.
$(metal_eco_dir)/metal_eco.sum: $(metal_eco_inputs) $(metal_eco_changes) \
                                $(LEDGER_ROOT)/flow/common/metal_eco.tcl $(LEDGER_ROOT)/flow/common/final.tcl \
                                $(LEDGER_ROOT)/flow/common/mode_sdc.tcl $(LEDGER_ROOT)/flow/common/gds_names.py \
                                $(foreach mode,$(FLOW_MODES),constraints/$(metal_eco_level).$(mode).sdc) FORCE
	$(call flow_checksum,$(filter-out FORCE,$^),$(metal_eco_outputs))

$(metal_eco_dir)/metal_eco.done: $(metal_eco_dir)/metal_eco.sum
	rm -rf $(addprefix $(metal_eco_dir)/,flow final gds start)
	mkdir -p $(metal_eco_dir)/start $(metal_eco_dir)/gds
	cp $(metal_eco_def) $(metal_eco_dir)/start/$(metal_eco_level).def
	$(metal_eco_make) run RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/metal_eco.tcl RUN_LOG_NAME_STEM=5_metal_eco \
	  LEDGER_METAL_ECO_START=$(metal_eco_start) LEDGER_METAL_ECO_CHANGES=$(metal_eco_changes) \
	  LEDGER_METAL_ECO_SETUP_PS=$(METAL_ECO_SETUP_PS) LEDGER_METAL_ECO_HOLD_PS=$(METAL_ECO_HOLD_PS)
	$(metal_eco_make) do-6_report do-gds
	cp $(metal_eco_results)/6_1_fill.sdc $(metal_eco_results)/6_final.sdc
	$(metal_eco_make) run RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/final.tcl RUN_LOG_NAME_STEM=final
	$(foreach mode,$(FLOW_MODES),$(metal_eco_make) run RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/mode_sdc.tcl \
	  LEDGER_SDC_MODE=$(mode) RUN_LOG_NAME_STEM=sdc_$(mode) &&) true
	cp $(metal_eco_results)/6_final.spef $(metal_eco_dir)/final/$(metal_eco_level).spef
	$(FLOW_PYTHON) $(LEDGER_ROOT)/flow/common/gds_names.py $(metal_eco_dir)/final/$(metal_eco_level).gds \
	  $(metal_eco_dir)/gds/$(metal_eco_level).gds $(metal_eco_level)
	cp $(metal_eco_reports)/metal_eco_spares.txt $(metal_eco_dir)/spares.txt
	cat $(metal_eco_dir)/spares.txt
	cp $< $@

# ----------------------------------------------------------------------------
# Views and clock reports of the changed level
# ----------------------------------------------------------------------------

# The abstract and each corner's Liberty are written as the released
# level's, each corner in a session of its own, from the change's database
# and parasitics. The scan chains are traced on the final netlist, because a
# used spare flip-flop joins a chain and lengthens it.
metal_eco_logs = $(metal_eco_work)/flow/logs/asap7/$(metal_eco_level)/metal_eco

metal-eco-views: $(metal_eco_dir)/views.done

$(metal_eco_dir)/views.done: $(metal_eco_dir)/metal_eco.done $(LEDGER_ROOT)/flow/common/views.tcl scripts/scan_chains.tcl \
                             constraints/$(metal_eco_level).func.sdc
	rm -rf $(metal_eco_dir)/views
	$(foreach corner,$(FLOW_CORNERS),$(metal_eco_make) run RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/views.tcl \
	  LEDGER_VIEW_CORNER=$(corner) RUN_LOG_NAME_STEM=views_$(corner) &&) true
	$(TCLSH) scripts/scan_chains.tcl $(metal_eco_level) $(SCAN_CHAINS_$(metal_eco_level)) $(metal_eco_dir)/views/scan \
	  $(metal_eco_dir)/final/$(metal_eco_level).v
	cat $(metal_eco_dir)/views/scan/scan_chains.txt
	touch $@

# Every mode and corner in a session of its own, as the released level's
# reports. Each log is kept beside the verdicts for the target check, and
# metal-eco-clock fails on any miss.
metal-eco-clock: $(metal_eco_dir)/clock/verdicts.txt
	cat $<
	test $$(grep -c '^CLOCK PASS' $<) -eq $(words $(foreach mode,$(FLOW_MODES),$(FLOW_CORNERS)))

$(metal_eco_dir)/clock/verdicts.txt: $(metal_eco_dir)/metal_eco.done scripts/clock_report.tcl \
                                     $(foreach mode,$(FLOW_MODES),constraints/$(metal_eco_level).$(mode).sdc)
	rm -rf $(@D)
	mkdir -p $(@D)
	for mode in $(FLOW_MODES); do for corner in $(FLOW_CORNERS); do \
	  $(metal_eco_make) run RUN_SCRIPT=$(LEDGER_ROOT)/scripts/clock_report.tcl LEDGER_CLOCK_MODE=$$mode \
	    LEDGER_CLOCK_CORNER=$$corner RUN_LOG_NAME_STEM=clock_$${mode}_$$corner || true; \
	  cp $(metal_eco_logs)/clock_$${mode}_$$corner.log $(@D) || exit 1; \
	  grep -h '^CLOCK \(PASS\|FAIL\)' $(@D)/clock_$${mode}_$$corner.log >> $@.new || exit 1; \
	done; done
	mv $@.new $@

# ----------------------------------------------------------------------------
# Top with the changed partition
# ----------------------------------------------------------------------------

# The top's own layout is the release's. Its DEF is copied beside a GDS in
# which the changed partition's layout takes the place of the released one
# in every instance.
ifneq ($(filter $(metal_eco_level),$(FLOW_PARTITIONS)),)
metal_eco_top_dir      = $(BUILD)/ledger_top/metal_eco/$(metal_eco_name)
metal_eco_released_top = $(call metal_eco_input,$(LEDGER_BUILD)/ledger_top/final/ledger_top)

metal-eco-top: $(metal_eco_top_dir)/final/ledger_top.gds

$(metal_eco_top_dir)/final/ledger_top.gds: $(metal_eco_dir)/metal_eco.done $(metal_eco_released_top).def $(metal_eco_released_top).gds \
                                           $(LEDGER_ROOT)/flow/common/gds_replace.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(metal_eco_released_top).def $(@D)/ledger_top.def
	$(FLOW_PYTHON) $(LEDGER_ROOT)/flow/common/gds_replace.py $(metal_eco_released_top).gds $(metal_eco_level) \
	  $(metal_eco_dir)/gds/$(metal_eco_level).gds $(@D)/ledger_top.new.gds
	mv $(@D)/ledger_top.new.gds $@

# The top's abstract and Liberty are written again from a copy of its
# released database and parasitics, with the changed partition's Liberty
# in place of the released one, so that the block's arcs through that
# partition are the change's. Each corner has a session of its own.
metal_eco_top_work     = $(LEDGER_ROOT)/$(metal_eco_top_dir)/flow
metal_eco_top_results  = $(metal_eco_top_work)/results/asap7/ledger_top/metal_eco
metal_eco_released_db  = $(call metal_eco_input,$(call flow_layout,ledger_top))
metal_eco_top_partviews = $(foreach partition,$(FLOW_PARTITIONS),$(if $(filter $(partition),$(metal_eco_level)), \
                            $(LEDGER_ROOT)/$(metal_eco_dir)/views/$(partition), \
                            $(call metal_eco_input,$(LEDGER_BUILD)/$(partition)/views/$(partition))))
metal_eco_top_make     = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                         DESIGN_CONFIG=$(LEDGER_ROOT)/flow/ledger_top/config.mk \
                         WORK_HOME=$(metal_eco_top_work) \
                         NUM_CORES=$(FLOW_CORES) \
                         OPENROAD_EXE=$(OPENROAD_EXE) \
                         FLOW_VARIANT=metal_eco \
                         LEDGER_VIEWS="$(strip $(metal_eco_top_partviews))"

metal-eco-top-views: $(metal_eco_top_dir)/views.done

$(metal_eco_top_dir)/views.done: $(metal_eco_dir)/views.done $(addprefix $(metal_eco_released_db)/,6_final.odb 6_final.spef) \
                                 $(LEDGER_ROOT)/flow/common/views.tcl constraints/ledger_top.func.sdc
	rm -rf $(metal_eco_top_dir)/views $(metal_eco_top_work)
	mkdir -p $(metal_eco_top_results)
	cp $(addprefix $(metal_eco_released_db)/,6_final.odb 6_final.spef) $(metal_eco_top_results)
	$(foreach corner,$(FLOW_CORNERS),$(metal_eco_top_make) run RUN_SCRIPT=$(LEDGER_ROOT)/flow/common/views.tcl \
	  LEDGER_VIEW_CORNER=$(corner) RUN_LOG_NAME_STEM=views_$(corner) &&) true
	rm -rf $(metal_eco_top_results)
	touch $@

# ----------------------------------------------------------------------------
# Hand-off of the change
# ----------------------------------------------------------------------------

# The changed partition's views, final netlist, parasitics, SDC of both
# modes, GDS and scan chains, and the top's GDS, abstract and Liberty with
# it, go into a folder of
# their own beside the released views, with their own SHA256SUMS. The
# released hand-off is written first where it is this build's, since it
# empties its folder.
metal_eco_handoff = $(LEDGER_BUILD)/handoff/$(metal_eco_name)
metal_eco_top_handed = $(metal_eco_top_dir)/final/ledger_top.gds $(metal_eco_top_dir)/views/ledger_top.lef \
                       $(foreach corner,$(FLOW_CORNERS),$(metal_eco_top_dir)/views/ledger_top_$(corner).lib)
metal_eco_handed  = $(metal_eco_dir)/views/$(metal_eco_level).lef \
                    $(foreach corner,$(FLOW_CORNERS),$(metal_eco_dir)/views/$(metal_eco_level)_$(corner).lib) \
                    $(addprefix $(metal_eco_dir)/final/$(metal_eco_level),.v .spef $(foreach mode,$(FLOW_MODES),.$(mode).sdc)) \
                    $(metal_eco_dir)/gds/$(metal_eco_level).gds \
                    $(addprefix $(metal_eco_dir)/views/scan/,scan_chains.txt scan_chains.order)

metal-eco-handoff: $(metal_eco_dir)/handoff.done

$(metal_eco_dir)/handoff.done: $(metal_eco_dir)/views.done $(metal_eco_top_dir)/final/ledger_top.gds $(metal_eco_top_dir)/views.done \
                               $(if $(filter $(LEDGER_BUILD),$(METAL_ECO_RELEASE)),$(call flow_stamp,ledger_top,handoff.done))
	rm -rf $(metal_eco_handoff)
	mkdir -p $(metal_eco_handoff)/$(metal_eco_level) $(metal_eco_handoff)/ledger_top
	cp $(metal_eco_handed) $(metal_eco_handoff)/$(metal_eco_level)
	cp $(metal_eco_top_handed) $(metal_eco_handoff)/ledger_top
	cd $(metal_eco_handoff) && find . -type f ! -name SHA256SUMS -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	cat $(metal_eco_handoff)/SHA256SUMS
	touch $@

# In the default build, make handoff writes the release's metal-only
# change beside the released views.
ifeq ($(CONFIG_SUFFIX),)
handoff: metal-eco-handoff
endif
endif

# Sign-off takes the case, and at the top the released build folder, as
# variables.
metal_eco_signoff_vars_book_lane_dropped  = -D case=$(metal_eco_name)
metal_eco_signoff_vars_ledger_top_dropped = -D case=$(metal_eco_name) -D release=$(patsubst $(LEDGER_ROOT)/%,%,$(METAL_ECO_RELEASE))
else
metal-eco metal-eco-synth metal-eco-ref-model metal-eco-designs metal-eco-bench metal-eco-gatesim metal-eco-views metal-eco-clock \
metal-eco-top metal-eco-top-views metal-eco-handoff:
	@echo "$@: METAL_ECO_LEVEL and METAL_ECO_CASE name the level and the change"; exit 1
endif
