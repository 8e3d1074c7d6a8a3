# ============================================================================
# tools.mk
# Synthesis and equivalence targets for every level
# ============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH   ?= tclsh

LEVELS     := book_lane dispatch_reorder ledger_top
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
design_sources = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

SOURCES_book_lane        ?= $(call design_sources,book_lane)
SOURCES_dispatch_reorder ?= $(call design_sources,dispatch_reorder)
SOURCES_ledger_top       ?= $(call design_sources,ledger_top)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synth_rules
.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc $$(SOURCES_$(1))
	mkdir -p build/$(1)/synth
	$$(GATESYN) tools/synth.tcl $(1) build/$(1)/synth $$(SOURCES_$(1)) \
	    > build/$(1)/synth/synth.log 2>&1 || (tail -20 build/$(1)/synth/synth.log; exit 1)
	grep -h '^Note: \[FLOW-040\]' build/$(1)/synth/synth.log | sed 's/^Note: //' >> build/$(1)/synth/$(1).summary.txt
	cat build/$(1)/synth/$(1).summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
EQCHECK_NETLIST_book_lane        ?= build/book_lane/synth/book_lane.v
EQCHECK_NETLIST_dispatch_reorder ?= build/dispatch_reorder/synth/dispatch_reorder.v

define eqcheck_rules
.PHONY: eqcheck-$(1)
eqcheck-$(1): build/$(1)/eqcheck/pass

build/$(1)/eqcheck/pass: tools/eqcheck_job.tcl $$(EQCHECK_NETLIST_$(1)) $$(SOURCES_$(1))
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in
	$$(GATESYN) ref --top $(1) --threads 4 --ignore-assertions \
	    $$(foreach lib,$$(LIBERTY),--lib $$(lib)) \
	    --remove-port scan_out --findings build/$(1)/eqcheck/in/ref.findings \
	    -o build/$(1)/eqcheck/in/ref.v $$(SOURCES_$(1)) > build/$(1)/eqcheck/ref.log 2>&1 \
	    || (tail -20 build/$(1)/eqcheck/ref.log; exit 1)
	$$(TCLSH) tools/eqcheck_job.tcl $(1) $$(EQCHECK_NETLIST_$(1)) build/$(1)/synth/stages \
	    build/$(1)/eqcheck $$(LIBERTY)
	cd $$$$(realpath build/$(1)/eqcheck) && \
	    { $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -12 eqcheck.log; exit 1; }; }
	tail -1 build/$(1)/eqcheck/eqcheck.log
	touch $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call eqcheck_rules,$(level))))

# CI proves the lane's last netlist, which EQCHECK_NETLIST_book_lane names.
.PHONY: eqcheck-ci
eqcheck-ci: eqcheck-book_lane
