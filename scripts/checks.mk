# ============================================================================
# checks.mk
# Scan, X, flat timing and target checks of every level
# ============================================================================

CHECK_LEVELS := book_lane dispatch_reorder ledger_top

# Final netlist of each level. A placed netlist, such as
# $(BUILD)/LEVEL/checks/LEVEL.placed.v, can stand in until routing exists.
$(foreach level,$(CHECK_LEVELS),$(eval FINAL_NETLIST_$(level) ?= $(BUILD)/$(level)/final/$(level).v))

MACRO_MODELS := tb/macros/fakeram7_64x256.v tb/macros/fakeram7_256x32.v tb/macros/fakeregfile_64x64.v

.PHONY: checks scan-sim xcheck $(addprefix scan-sim-,$(CHECK_LEVELS))

checks: scan-sim xcheck flat-timing check-slvt netlist-bench

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so the LVT and SLVT cells are run-time
# copies with the module names changed. The primitives are guarded against
# a second definition.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(BUILD)/checks/cells/asap7_cells.v

$(CELL_MODELS): $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)
	mkdir -p $(dir $@)
	test -n "$^"
	for vt in R L SL; do \
	  for file in $^; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; \
	  done; \
	done > $@

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Chains are traced from each scan input through the netlist, then flushed
# with random bits at the shift period. The top runs with both partitions'
# netlists, so its 24 chains include the 20 that pass through them.
SCAN_CHAINS_book_lane        := 4
SCAN_CHAINS_dispatch_reorder := 4
SCAN_CHAINS_ledger_top       := 24

SCAN_NETLISTS_book_lane        = $(FINAL_NETLIST_book_lane)
SCAN_NETLISTS_dispatch_reorder = $(FINAL_NETLIST_dispatch_reorder)
SCAN_NETLISTS_ledger_top       = $(FINAL_NETLIST_ledger_top) $(FINAL_NETLIST_book_lane) $(FINAL_NETLIST_dispatch_reorder)

scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

# $(call scan_sim_rules,LEVEL,TARGET,FOLDER,NETLISTS VARIABLE) traces and
# flushes LEVEL's chains in FOLDER.
define scan_sim_rules
$(2): $(3)/pass

$(3)/pass: scripts/scan_chains.tcl tb/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS) $$($(4))
	rm -rf $(3)
	mkdir -p $(3)
	$$(TCLSH) scripts/scan_chains.tcl $(1) $(SCAN_CHAINS_$(1)) $(3) $$($(4))
	cat $(3)/scan_chains.txt
	$$(call simulate,scan_shift_tb,SCAN_TOP=$(1) SCAN_WIDTH=$(SCAN_CHAINS_$(1)),$(CELL_MODELS) $(MACRO_MODELS) $$($(4)) tb/scan_shift_tb.sv,$(3)/scan_chains.args,$(3)/sim.log) \
	    || (tail -30 $(3)/sim.log; exit 1)
	grep '^chain' $(3)/sim.log
	grep -q '^SCAN PASS' $(3)/sim.log
	touch $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_sim_rules,$(level),scan-sim-$(level),$(BUILD)/$(level)/checks/scan,SCAN_NETLISTS_$(level))))

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# The top's RTL runs from X through two resets. XCHECK_SOURCES can name a
# changed copy of the RTL.
XCHECK_SOURCES ?= $(SOURCES_ledger_top)

# $(call xcheck_rules,TARGET,FOLDER,SOURCES,TESTBENCH) runs the simulation
# in FOLDER.
define xcheck_rules
$(1): $(2)/pass

$(2)/pass: $(4) $(CELL_MODELS) $(MACRO_MODELS) $(3)
	rm -rf $(2)
	mkdir -p $(2)
	$$(call simulate,xcheck_tb,,$(CELL_MODELS) $(MACRO_MODELS) $(3) $(4),,$(2)/sim.log) \
	    || (tail -30 $(2)/sim.log; exit 1)
	tail -2 $(2)/sim.log
	grep -q '^XCHECK PASS' $(2)/sim.log
	touch $$@
endef
$(eval $(call xcheck_rules,xcheck,$(BUILD)/checks/xcheck,$(XCHECK_SOURCES),tb/xcheck_tb.sv))

# ----------------------------------------------------------------------------
# Top testbench on the final netlists
# ----------------------------------------------------------------------------

# Sign-off's gate simulation of the top links the top's netlist with the
# partitions' RTL. Here every run of the top testbench, as the design file
# lists them, runs on the top's final netlist linked with both partitions'
# final netlists, in four states, at the build's clock period, one
# simulation each. A run passes when it ends on BENCH PASS with no BENCH
# FAIL; every run is made, and the check fails if any run fails.
NETLIST_BENCH_DIR      := $(BUILD)/ledger_top/checks/netlist_bench
NETLIST_BENCH_DESIGN   := designs/ledger_top$(CONFIG_SUFFIX).json
NETLIST_BENCH_NETLISTS  = $(FINAL_NETLIST_ledger_top) $(FINAL_NETLIST_book_lane) $(FINAL_NETLIST_dispatch_reorder)
NETLIST_BENCH_PACKAGES := rtl/levels/ledger_levels$(LEDGER_LEVELS).sv rtl/ledger_pkg.sv
NETLIST_BENCH_FILES    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(NETLIST_BENCH_DESIGN))

.PHONY: netlist-bench
netlist-bench: $(NETLIST_BENCH_DIR)/pass

$(NETLIST_BENCH_DIR)/pass: $(NETLIST_BENCH_DESIGN) $(CELL_MODELS) $(NETLIST_BENCH_NETLISTS) $(NETLIST_BENCH_PACKAGES) $(NETLIST_BENCH_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  [open("%s/run%02d.args" % (sys.argv[2], n), "w").write("--timescale 1ns/1ps\n" + "\n".join(a.split()) + "\n+period_ns=%s\n" % sys.argv[3]) \
	   for n, a in enumerate(runs, 1)]; print(len(runs), "runs")' $(NETLIST_BENCH_DESIGN) $(@D) $(GRADE_PERIOD_NS)
	status=0; \
	for args in $(@D)/run*.args; do \
	  log=$${args%.args}.log; \
	  if $(call simulate,ledger_tb,,$(CELL_MODELS) $(NETLIST_BENCH_NETLISTS) $(NETLIST_BENCH_PACKAGES) $(NETLIST_BENCH_FILES),$$args,$$log) \
	     && test "$$(tail -n 1 $$log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "netlist bench PASS $$(grep -v '^--\|^1ns' $$args | tr '\n' ' ')"; \
	  else \
	    echo "netlist bench FAIL $$(grep -v '^--\|^1ns' $$args | tr '\n' ' ')"; tail -n 5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status
	touch $@

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top is linked with every partition instance's netlist and parasitics,
# and timed against its own SDC in both modes: setup at SS, hold at SS and
# FF, one session each. The parasitics default to those that sign-off
# extracted for each level. Placed netlists have no clock tree, so they need
# FLAT_CLOCK_TREE=0.
FLAT_TIMING_TOOL ?= sta
FLAT_CLOCK_TREE  ?= 1
FLAT_NETLISTS     = $(FINAL_NETLIST_ledger_top) $(FINAL_NETLIST_book_lane) $(FINAL_NETLIST_dispatch_reorder)
FLAT_LIBERTY_SS   = $(LIBERTY)
FLAT_LIBERTY_FF   = $(subst _SS_,_FF_,$(LIBERTY))

$(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(eval FLAT_SPEF_$(level)_$(corner) ?= build/signoff/$(level)$(CONFIG_SUFFIX)/parasitics/$(corner).spef)))
FLAT_SPEFS = $(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(FLAT_SPEF_$(level)_$(corner))))

# $(call flat_run,CORNER,MODE,FOLDER,NETLISTS,SPEF PREFIX,SETUP CORNERS)
# times one corner and mode, and marks a failure in the shell variable
# status. The parasitics of each level are PREFIX_LEVEL_CORNER, and setup
# is timed at the corners listed, hold at every corner.
flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) \
           FLAT_LIBERTY="$(FLAT_LIBERTY_$(1))" FLAT_NETLISTS="$(4)" \
           FLAT_SDC=constraints/ledger_top.$(2).sdc FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_SETUP_CORNERS="$(6)" \
           $(foreach level,$(CHECK_LEVELS),FLAT_SPEF_$(level)=$($(5)_$(level)_$(1))) \
           timeout 1800 $(FLAT_TIMING_TOOL) -no_splash -exit -threads 4 scripts/flat_timing.tcl \
           > $(3)/$(1).$(2).log 2>&1 || { status=1; tail -5 $(3)/$(1).$(2).log; };

.PHONY: flat-timing
flat-timing: $(BUILD)/checks/flat/pass

$(BUILD)/checks/flat/pass: scripts/flat_timing.tcl $(FLAT_NETLISTS) $(FLAT_SPEFS) constraints/ledger_top.func.sdc constraints/ledger_top.shift.sdc
	rm -rf $(BUILD)/checks/flat
	mkdir -p $(BUILD)/checks/flat
	status=0; \
	$(call flat_run,SS,func,$(BUILD)/checks/flat,$(FLAT_NETLISTS),FLAT_SPEF,SS) \
	$(call flat_run,SS,shift,$(BUILD)/checks/flat,$(FLAT_NETLISTS),FLAT_SPEF,SS) \
	$(call flat_run,FF,func,$(BUILD)/checks/flat,$(FLAT_NETLISTS),FLAT_SPEF,SS) \
	$(call flat_run,FF,shift,$(BUILD)/checks/flat,$(FLAT_NETLISTS),FLAT_SPEF,SS) \
	cat $(BUILD)/checks/flat/*.summary; \
	exit $$status
	touch $@

# ----------------------------------------------------------------------------
# Partition views against flat timing
# ----------------------------------------------------------------------------

# The worst slack of each path group of the top, at SS and FF in the func
# mode, on the partitions' Liberty views and flat, in one table. The views
# are timed in OpenROAD and the flat model in flat timing's timer. Every
# input is read from ABSTRACT_FROM, by default the hand-off's build folder,
# so that a finished build can be judged from another folder. The table is
# written to $(BUILD)/checks/abstract, with the checksums of what it read.
ABSTRACT_FROM        ?= $(HANDOFF_BUILD)
ABSTRACT_SIGNOFF     ?= $(HANDOFF_ROOT)/signoff
ABSTRACT_VIEWS_TOOL  ?= openroad
ABSTRACT_FLAT_TOOL   ?= $(FLAT_TIMING_TOOL)
ABSTRACT_PARTITIONS   = book_lane dispatch_reorder
ABSTRACT_NETLISTS     = $(foreach level,ledger_top $(ABSTRACT_PARTITIONS),$(ABSTRACT_FROM)/$(level)/final/$(level).v)
ABSTRACT_VIEW_SS      = slow
ABSTRACT_VIEW_FF      = fast
ABSTRACT_LEF          = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                          asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
                        $(foreach partition,$(ABSTRACT_PARTITIONS),$(ABSTRACT_FROM)/$(partition)/views/$(partition).lef)
abstract_views        = $(foreach partition,$(ABSTRACT_PARTITIONS),$(ABSTRACT_FROM)/$(partition)/views/$(partition)_$(ABSTRACT_VIEW_$(1)).lib)
abstract_spefs        = $(foreach level,ledger_top $(ABSTRACT_PARTITIONS),$(ABSTRACT_SIGNOFF)/$(level)$(CONFIG_SUFFIX)/parasitics/$(1).spef)

# $(call abstract_run,CORNER,MODEL) times one corner on one model, and marks
# a failure in the shell variable status.
abstract_run = ABSTRACT_CORNER=$(1) ABSTRACT_MODEL=$(2) ABSTRACT_OUT=$(BUILD)/checks/abstract/$(1).$(2).csv \
               ABSTRACT_LIBERTY="$(FLAT_LIBERTY_$(1)) $(if $(filter views,$(2)),$(call abstract_views,$(1)))" \
               ABSTRACT_LEF="$(ABSTRACT_LEF)" ABSTRACT_SDC=constraints/ledger_top.func.sdc \
               ABSTRACT_NETLISTS="$(if $(filter views,$(2)),$(firstword $(ABSTRACT_NETLISTS)),$(ABSTRACT_NETLISTS))" \
               $(foreach level,ledger_top $(ABSTRACT_PARTITIONS),ABSTRACT_SPEF_$(level)=$(ABSTRACT_SIGNOFF)/$(level)$(CONFIG_SUFFIX)/parasitics/$(1).spef) \
               timeout 1800 $(if $(filter views,$(2)),$(ABSTRACT_VIEWS_TOOL),$(ABSTRACT_FLAT_TOOL)) -no_splash -exit -threads 4 \
               scripts/abstract_timing.tcl > $(BUILD)/checks/abstract/$(1).$(2).log 2>&1 \
               || { status=1; tail -5 $(BUILD)/checks/abstract/$(1).$(2).log; };

# The table is made again on every call, because its inputs can come from
# another folder whose files are older than the last table.
.PHONY: abstract-timing
abstract-timing: scripts/abstract_timing.tcl scripts/abstract_table.tcl constraints/ledger_top.func.sdc \
                 $(ABSTRACT_NETLISTS) $(ABSTRACT_LEF) $(foreach corner,SS FF,$(call abstract_views,$(corner)) $(call abstract_spefs,$(corner)))
	rm -rf $(BUILD)/checks/abstract
	mkdir -p $(BUILD)/checks/abstract
	sha256sum $^ > $(BUILD)/checks/abstract/inputs.sha256
	@status=0; \
	$(call abstract_run,SS,views) \
	$(call abstract_run,FF,views) \
	$(call abstract_run,SS,flat) \
	$(call abstract_run,FF,flat) \
	exit $$status
	$(TCLSH) scripts/abstract_table.tcl $(BUILD)/checks/abstract
	cat $(BUILD)/checks/abstract/abstract_timing.rst

# ----------------------------------------------------------------------------
# DRC with further seeds
# ----------------------------------------------------------------------------

# Sign-off's DRC runs the deck on a sample of windows, and --seed draws
# others. Each level's configuration is copied with its files taken from
# DRC_FROM, by default the hand-off's build folder, and only the drc check
# runs once for each seed in DRC_SEEDS_<level> on DRC_JOBS_<level> cores,
# each in its own folder under $(BUILD)/checks/drc. A partition's GDS inside
# the top is trusted through the report of the sign-off run in that folder
# that passed its DRC and LVS, so that report is named in the copy.
# Sign-off records no checksum of a file outside the checkout, so the files
# judged are summed beside the runs.
DRC_FROM  ?= $(HANDOFF_ROOT)
DRC_SEEDS ?= 2
DRC_JOBS  ?= 4
$(foreach level,$(CHECK_LEVELS),$(eval DRC_SEEDS_$(level) ?= $(DRC_SEEDS)))
$(foreach level,$(CHECK_LEVELS),$(eval DRC_JOBS_$(level) ?= $(DRC_JOBS)))

drc_config = $(BUILD)/checks/drc/config/$(1).toml

.PHONY: drc-seeds $(addprefix drc-seeds-,$(CHECK_LEVELS))
drc-seeds: $(addprefix drc-seeds-,$(CHECK_LEVELS))

# Every seed runs even after a failure, and the target then fails.
define drc_seed_rules
drc-seeds-$(1): signoff/$(1)$(CONFIG_SUFFIX).toml
	mkdir -p $(BUILD)/checks/drc/config
	sed -e '/^\[\[macro\]\]/,/^$$$$/s#^gds\( *\)= "build/\([a-z_]*\)/.*#&\nreport = "build/signoff/\2/report.json"#' \
	    -e 's#"build/#"$$(DRC_FROM)/#g' signoff/$(1)$(CONFIG_SUFFIX).toml > $(call drc_config,$(1))
	signoff validate $(call drc_config,$(1))
	grep -o '"[^"]*\.\(def\|gds\|json\)"' $(call drc_config,$(1)) | tr -d '"' | xargs sha256sum > $(BUILD)/checks/drc/$(1).inputs.sha256
	status=0; \
	for seed in $$(DRC_SEEDS_$(1)); do \
	  out=$(BUILD)/checks/drc/$(1).seed$$$$seed; \
	  signoff run $(call drc_config,$(1)) --only drc --seed $$$$seed -j $$(DRC_JOBS_$(1)) --out $$$$out > $$$$out.log 2>&1 || status=1; \
	  cat $$$$out.log; \
	  grep -q '^PASS  drc' $$$$out.log || status=1; \
	done; \
	exit $$$$status
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call drc_seed_rules,$(level))))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# At most a quarter of each level's standard cells may be SLVT. Routing
# layers and chain counts are held by the floorplan check, the sign-off
# routing check and the scan trace.
SLVT_LIMIT_PERCENT := 25

.PHONY: check-slvt $(addprefix check-slvt-,$(CHECK_LEVELS))
check-slvt: $(addprefix check-slvt-,$(CHECK_LEVELS))

$(foreach level,$(CHECK_LEVELS),$(eval check-slvt-$(level): ; $$(TCLSH) scripts/check_slvt.tcl $(level) $$(FINAL_NETLIST_$(level)) $(SLVT_LIMIT_PERCENT)))

# ----------------------------------------------------------------------------
# Workload rates
# ----------------------------------------------------------------------------

# The power run of each level is one run of its design bench, with a window
# from the [power] section of signoff/NAME.toml. A probe bound to the bench
# counts the events on both streams' inputs in each 8 cycles, and the
# figure is their rate within the window. It runs the RTL, outside sign-off.
RATE_INPUTS_book_lane        := req_valid
RATE_INPUTS_dispatch_reorder := dec_valid
RATE_INPUTS_ledger_top       := dec_valid

power_setting = $(shell sed -n '/^\[power\]/,/^\[/s/^$(2) *= *"\?\([^"]*\)"\?/\1/p' signoff/$(1)$(CONFIG_SUFFIX).toml)
bench_top     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$(1)$(CONFIG_SUFFIX).json)
bench_files   = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$(1)$(CONFIG_SUFFIX).json)

.PHONY: workload-rate $(addprefix workload-rate-,$(CHECK_LEVELS))
workload-rate: $(addprefix workload-rate-,$(CHECK_LEVELS))

define rate_rules
workload-rate-$(1): $(CELL_MODELS) scripts/rate_probe.sv
	rm -rf $(BUILD)/$(1)/checks/rate
	mkdir -p $(BUILD)/$(1)/checks/rate
	echo 'bind $$(call bench_top,$(1)) rate_probe #(.WINDOW(8)) u_rate (.clk(clk), .valid({$(RATE_INPUTS_$(1))[1], $(RATE_INPUTS_$(1))[0]}));' \
	    > $(BUILD)/$(1)/checks/rate/bind.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $$(call bench_top,$(1)) \
	    --Mdir $(BUILD)/$(1)/checks/rate/obj $(CELL_MODELS) $$(call bench_files,$(1)) scripts/rate_probe.sv \
	    $(BUILD)/$(1)/checks/rate/bind.sv > $(BUILD)/$(1)/checks/rate/build.log 2>&1 || (tail -20 $(BUILD)/$(1)/checks/rate/build.log; exit 1)
	$(BUILD)/$(1)/checks/rate/obj/V$$(call bench_top,$(1)) $$(addprefix +,$$(call power_setting,$(1),workload)) +period_ns=$(GRADE_PERIOD_NS) \
	    > $(BUILD)/$(1)/checks/rate/run.log 2>&1
	grep -q '^BENCH PASS' $(BUILD)/$(1)/checks/rate/run.log
	awk -v from=$$(call power_setting,$(1),from_ns) -v to=$$(call power_setting,$(1),to_ns) \
	    '$$$$1 == "RATE" && $$$$2 >= from - 1 && $$$$3 <= to + 1 { events += $$$$4; cycles += 8 } \
	     END { if (cycles == 0) { print "RATE FAIL $(1): no window between " from " and " to " ns"; exit 1 } \
	           printf "RATE $(1): %d events in %d cycles from %s to %s ns, %.3f per cycle\n", events, cycles, from, to, events / cycles }' \
	    $(BUILD)/$(1)/checks/rate/run.log | tee $(BUILD)/$(1)/checks/rate/rate.txt
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call rate_rules,$(level))))
