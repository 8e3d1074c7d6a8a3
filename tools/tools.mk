# ============================================================================
# tools.mk
# Synthesis and equivalence targets for every level
# ============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH   ?= tclsh

include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

DESIGN_LEVELS := book_lane dispatch_reorder ledger_top
PARTITIONS := book_lane dispatch_reorder

# Slow corner, LVT first so that flops are LVT and times are in ps
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
vt_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64,$(ASAP7_LIB_DIR)/$(macro).lib)
export LIBERTY := $(call vt_libs,LVT) $(call vt_libs,RVT) $(call vt_libs,SLVT) $(MACRO_LIBS)

# RTL of a level, from its design description
design_sources = $(if $(wildcard designs/$(1)$(CONFIG_SUFFIX).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)$(CONFIG_SUFFIX).json))

SOURCES_book_lane        ?= $(call design_sources,book_lane)
SOURCES_dispatch_reorder ?= $(call design_sources,dispatch_reorder)
SOURCES_ledger_top       ?= $(call design_sources,ledger_top)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_netlist_rules,LEVEL,FOLDER,SOURCES) synthesizes SOURCES as
# LEVEL into FOLDER. A changed copy of the RTL is synthesized so too. The
# constraints are read at the grade SYNTH_GRADE_LEVEL where that is set, and
# else at the build's grade.
define synth_netlist_rules
$(2)/$(1).v: tools/synth.tcl constraints/$(1).func.sdc $(3)
	mkdir -p $(2)
	LEDGER_GRADE=$$(or $$(SYNTH_GRADE_$(1)),$$(LEDGER_GRADE)) $$(GATESYN) tools/synth.tcl $(1) $(2) $(3) \
	    > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	grep -h '^Note: \[FLOW-040\]' $(2)/synth.log | sed 's/^Note: //' >> $(2)/$(1).summary.txt
	cat $(2)/$(1).summary.txt
endef

define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(DESIGN_LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(DESIGN_LEVELS),$(eval $(call synth_netlist_rules,$(level),$(BUILD)/$(level)/synth,$$(SOURCES_$(level)))))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below. The rule takes
# the level, the netlist and the run folder.
EQCHECK_NETLIST_book_lane        ?= $(BUILD)/book_lane/synth/book_lane.v
EQCHECK_NETLIST_dispatch_reorder ?= $(BUILD)/dispatch_reorder/synth/dispatch_reorder.v

define eqcheck_rules
$(3)/pass: tools/eqcheck_job.tcl $(2) $$(SOURCES_$(1))
	rm -rf $(3)
	mkdir -p $(3)/in
	$$(GATESYN) ref --top $(1) --threads 4 --ignore-assertions \
	    $$(foreach lib,$$(LIBERTY),--lib $$(lib)) \
	    --remove-port scan_out --findings $(3)/in/ref.findings \
	    -o $(3)/in/ref.v $$(SOURCES_$(1)) > $(3)/ref.log 2>&1 \
	    || (tail -20 $(3)/ref.log; exit 1)
	$$(TCLSH) tools/eqcheck_job.tcl $(1) $(2) $(BUILD)/$(1)/synth/stages $(3) $$(LIBERTY)
	cd $$$$(realpath $(3)) && \
	    { $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -12 eqcheck.log; exit 1; }; }
	tail -1 $(3)/eqcheck.log
	touch $$@
endef

.PHONY: $(addprefix eqcheck-,$(PARTITIONS))
$(foreach level,$(PARTITIONS),$(eval eqcheck-$(level): $(BUILD)/$(level)/eqcheck/pass))
$(foreach level,$(PARTITIONS),$(eval $(call eqcheck_rules,$(level),$$(EQCHECK_NETLIST_$(level)),$(BUILD)/$(level)/eqcheck)))

# ----------------------------------------------------------------------------
# Netlists of placed and routed databases
# ----------------------------------------------------------------------------

# Only the layout tool reads its own databases, so the netlist of each placed
# database, and the parasitics estimated from its placement, are written by
# it in one session.
PLACED_DB = $(LEDGER_BUILD)/$(1)/flow/results/asap7/$(1)/base/3_place.odb

PLACED_LIBERTY_book_lane        = $(LIBERTY)
PLACED_LIBERTY_dispatch_reorder = $(LIBERTY)
PLACED_LIBERTY_ledger_top       = $(LIBERTY) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/flow/results/asap7/$(level)/base/$(level)_typ.lib)

define placed_netlist_rules
$(BUILD)/$(1)/checks/$(1).placed.v $(BUILD)/$(1)/checks/$(1).placed.spef &: $(call PLACED_DB,$(1)) scripts/write_netlist.tcl
	mkdir -p $(BUILD)/$(1)/checks
	NETLIST_DB=$(call PLACED_DB,$(1)) NETLIST_OUT=$(BUILD)/$(1)/checks/$(1).placed.v \
	NETLIST_SPEF=$(BUILD)/$(1)/checks/$(1).placed.spef NETLIST_LIBERTY="$$(PLACED_LIBERTY_$(1))" \
	    $$(OPENROAD_EXE) -no_splash -exit -threads 4 scripts/write_netlist.tcl \
	    > $(BUILD)/$(1)/checks/write_netlist.log 2>&1 || (tail -20 $(BUILD)/$(1)/checks/write_netlist.log; exit 1)
endef
$(foreach level,$(DESIGN_LEVELS),$(eval $(call placed_netlist_rules,$(level))))

# ----------------------------------------------------------------------------
# CI equivalence
# ----------------------------------------------------------------------------

# CI proves the lane's placed netlist, after scan swap, stitch and placement
# repair, with scan_en held at 0.
EQCHECK_CI_NETLIST ?= $(BUILD)/book_lane/checks/book_lane.placed.v

.PHONY: equivalence-ci
equivalence-ci: $(BUILD)/book_lane/checks/eqcheck/pass
$(eval $(call eqcheck_rules,book_lane,$(EQCHECK_CI_NETLIST),$(BUILD)/book_lane/checks/eqcheck))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

POPPY ?= poppy

# $(call simulate,TOP,DEFINES,FILES,PLUSARG_FILE,LOG) runs one four-state
# simulation, with the cell models' specify blocks off, and fails on an
# $error, a $fatal or a run over 15 minutes.
simulate = timeout 900 $(POPPY) sim --threads 4 -nospecify --top $(1) \
           $(foreach define,$(2),-D $(define)) $(if $(4),-f $(4)) $(3) > $(5) 2>&1
