# ============================================================================
# Makefile
# Build, check and hand-off targets for every level
# ============================================================================

LEDGER_ROOT  := $(CURDIR)
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
DESIGN_LEVELS := book_lane dispatch_reorder ledger_top
JOBS         ?= 8

# Speed grade: empty (or 976) for the released 976.5625 MHz grade, 1074 for
# the 1,074.21875 MHz grade. Price levels per side: empty (or 3) for the
# released design, 4 for the four-level derivative (specification, section
# 17), which is built at the released grade. A build other than the default
# has a folder of its own, build/1074 or build/levels4, and is signed off by
# the configurations signoff/LEVEL_1074.toml or signoff/LEVEL_levels4.toml,
# whose runs lie in build/signoff/LEVEL_1074 or LEVEL_levels4. The
# constraints take the grade from LEDGER_GRADE, and the layout flow the
# outlines from LEDGER_LEVELS.
GRADE ?=
LEVELS ?=
export LEDGER_GRADE := $(or $(GRADE),976)
export LEDGER_LEVELS := $(or $(LEVELS),3)
ifeq ($(filter 976 1074,$(LEDGER_GRADE)),)
$(error GRADE is empty, 976 or 1074, not $(GRADE))
endif
ifeq ($(filter 3 4,$(LEDGER_LEVELS)),)
$(error LEVELS is empty, 3 or 4, not $(LEVELS))
endif
ifeq ($(LEDGER_GRADE)$(LEDGER_LEVELS),10744)
$(error the four-level derivative is built at the 976.5625 MHz grade only)
endif
CONFIG_SUFFIX       := $(if $(filter 1074,$(LEDGER_GRADE)),_1074)$(if $(filter 4,$(LEDGER_LEVELS)),_levels4)
BUILD_FOLDER        := $(if $(filter 1074,$(LEDGER_GRADE)),1074)$(if $(filter 4,$(LEDGER_LEVELS)),levels4)
BUILD               := build$(if $(BUILD_FOLDER),/$(BUILD_FOLDER))
GRADE_PERIOD_NS     := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/ledger_top$(CONFIG_SUFFIX).json)
export LEDGER_BUILD := $(CURDIR)/$(BUILD)

# The top's own logic is synthesized at the 976.5625 MHz grade's period at
# both grades. At 930.9 ps synthesis builds 203 of the 276 return merges as
# an AO332 into an AO21, which the band's regrouping by lane pair cannot
# split, and global routing of the band then overflowed by 16,000 tracks.
# Timing repair in the layout flow works at the grade's period.
SYNTH_GRADE_ledger_top := 976

# A finished build folder to hand off or judge from, and the grade's folder
# in it
HANDOFF_ROOT  ?= $(LEDGER_ROOT)/build
HANDOFF_BUILD ?= $(HANDOFF_ROOT)$(if $(BUILD_FOLDER),/$(BUILD_FOLDER))

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all ci bench early check-floorplan signoff model views clean help

all: help

help:
	@echo "make ci                CI: lock, design and bench at every level, book_lane placed,"
	@echo "                       equivalence of its netlist, early sign-off, floorplan check,"
	@echo "                       and book_lane placed and signed off early at GRADE=1074 and,"
	@echo "                       with its bench group, at LEVELS=4; reference model cases at"
	@echo "                       both level counts"
	@echo "GRADE=1074             any target at the 1,074.21875 MHz grade, in build/1074"
	@echo "LEVELS=4               any target of the four-level derivative, in build/levels4"
	@echo "make bench             sign-off lock, design and bench groups at every level"
	@echo "make early             sign-off early checks at every level"
	@echo "make ref-model         reference model cases at the build's level count"
	@echo "make model             protocol models (outside CI)"
	@echo "make signoff           every level from a clean checkout to GDS, then sign-off"
	@echo "make metal-eco METAL_ECO_LEVEL=L METAL_ECO_CASE=DIR"
	@echo "                       metal-only change of level L on its spares, and the changed"
	@echo "                       RTL's netlist (also metal-eco-bench, metal-eco-gatesim,"
	@echo "                       metal-eco-views, metal-eco-clock, metal-eco-top, metal-eco-top-views,"
	@echo "                       checks-eco);"
	@echo "                       the default build's change is book_lane and eco/dropped"
	@echo "make handoff           hand-off views, with the default build's metal-only change"

# Release 1.5's metal-only change of the lane (eco/dropped), which the
# default build alone carries. Any make call may name another level and case.
ifeq ($(CONFIG_SUFFIX),)
METAL_ECO_LEVEL ?= book_lane
METAL_ECO_CASE  ?= eco/dropped
endif

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include flow/metal_eco.mk
include scripts/checks_eco.mk

# ----------------------------------------------------------------------------
# Sign-off function groups
# ----------------------------------------------------------------------------

# Mutants and coverage run at a level once its testbench passes there.
BENCH_CHECKS                  ?= lock,design,bench
BENCH_CHECKS_book_lane        ?= $(BENCH_CHECKS),coverage,mutants
BENCH_CHECKS_dispatch_reorder ?= $(BENCH_CHECKS),coverage,mutants
BENCH_CHECKS_ledger_top       ?= $(BENCH_CHECKS),coverage,mutants

bench: $(addprefix bench-,$(DESIGN_LEVELS))

bench-%:
	signoff run signoff/$*$(CONFIG_SUFFIX).toml -j $(JOBS) --only $(BENCH_CHECKS_$*) --out $(BUILD)/signoff/$*.bench

# ----------------------------------------------------------------------------
# Early sign-off on the placed or synthesized design
# ----------------------------------------------------------------------------

early: $(addprefix early-,$(DESIGN_LEVELS))

early-dispatch_reorder: $(EARLY_INPUT_dispatch_reorder)
early-ledger_top: $(EARLY_INPUT_ledger_top)

early-%:
	signoff run signoff/$*$(CONFIG_SUFFIX).toml -j $(JOBS) --early $(EARLY_INPUT_$*) --out $(BUILD)/signoff/$*.early

# ----------------------------------------------------------------------------
# Reference model cases
# ----------------------------------------------------------------------------

# The model's book cases at the build's level count and its record cases.
# REF_MODEL_CASES can name another file of cases for every level count.
REF_MODEL_CASES   ?= tests/cases/ref_model_cases.memh
REF_MODEL_SOURCES := rtl/levels/ledger_levels$(LEDGER_LEVELS).sv rtl/ledger_pkg.sv model/ledger_ref_pkg.sv tests/ref/ref_model_tb.sv
REF_MODEL_FOLDER  := $(BUILD)/checks/ref_model

.PHONY: ref-model
ref-model:
	rm -rf $(REF_MODEL_FOLDER)
	mkdir -p $(REF_MODEL_FOLDER)
	test -f $(REF_MODEL_CASES)
	test -f tests/cases/ref_model_cases_levels$(LEDGER_LEVELS).memh
	echo +cases=$(REF_MODEL_CASES) > $(REF_MODEL_FOLDER)/cases.args
	$(call simulate,ref_model_tb,,$(REF_MODEL_SOURCES),$(REF_MODEL_FOLDER)/cases.args,$(REF_MODEL_FOLDER)/sim.log) \
	    || (tail -30 $(REF_MODEL_FOLDER)/sim.log; exit 1)
	grep -E '^(MISMATCH|  after|  expected|.*: [0-9]+ cases|book cases)' $(REF_MODEL_FOLDER)/sim.log
	! grep -q '^MISMATCH' $(REF_MODEL_FOLDER)/sim.log
	grep -q '^BENCH PASS' $(REF_MODEL_FOLDER)/sim.log

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# CI places only the lane, so the floorplan check and the scan shift
# simulation take the lane's placed design. The four-level lane gets its
# bench group, synthesis, placement and early sign-off too, and the
# reference model runs its cases at both level counts.
ci: variant-designs-check derived-pins-check configs-check ref-model bench place-ci equivalence-ci early xcheck
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_LEVELS=book_lane
	$(MAKE) --no-print-directory scan-sim-book_lane FINAL_NETLIST_book_lane=$(BUILD)/book_lane/checks/book_lane.placed.v
	$(MAKE) --no-print-directory GRADE=1074 early-book_lane
	$(MAKE) --no-print-directory LEVELS=4 ref-model
	$(MAKE) --no-print-directory LEVELS=4 bench-book_lane BENCH_CHECKS_book_lane=lock,design,bench
	$(MAKE) --no-print-directory LEVELS=4 early-book_lane

# The design descriptions of the 1,074.21875 MHz grade and of the
# four-level derivative are generated from the released design's, and must
# match them.
.PHONY: variant-designs variant-designs-check
variant-designs:
	python3 scripts/variant_designs.py

variant-designs-check:
	python3 scripts/variant_designs.py --check

# Pin files of the four-level derivative, from release 1.2's (flow/pins):
# old outline, new outline (flow/LEVEL/config.mk) and the spine's shift in
# the partition. The lanes keep their band pins, and the DR's side pins move
# with the spine centre line.
DERIVED_PINS_book_lane        := 166 186.6 166 193.08 0
DERIVED_PINS_dispatch_reorder := 39 385.2 39 398.16 6.48

.PHONY: derived-pins derived-pins-check
derived-pins:
	$(foreach level,book_lane dispatch_reorder,python3 scripts/derived_pins.py flow/pins/$(level).pins $(DERIVED_PINS_$(level)) levels4 > flow/pins/$(level)_levels4.pins;)

derived-pins-check:
	mkdir -p $(BUILD)/checks
	$(foreach level,book_lane dispatch_reorder,python3 scripts/derived_pins.py flow/pins/$(level).pins $(DERIVED_PINS_$(level)) levels4 > $(BUILD)/checks/$(level)_levels4.pins; \
	  cmp $(BUILD)/checks/$(level)_levels4.pins flow/pins/$(level)_levels4.pins \
	  || { echo "derived-pins-check: flow/pins/$(level)_levels4.pins differs from its generated text"; exit 1; };)

# Every sign-off configuration of every build is read, so that one that no
# CI run uses still parses against its limits.
.PHONY: configs-check
configs-check:
	for config in signoff/*.toml; do \
	  case $$config in *.limits.toml) continue ;; esac; \
	  signoff validate $$config > /dev/null || { echo "configs-check: $$config"; exit 1; }; \
	done

# Every level from a clean checkout to its hand-off views, then each level's
# sign-off and the own checks. SIGNOFF_ARGS can add --record, which renews
# runs/signoff.csv, or --release.
SIGNOFF_ARGS ?=

# The default build then makes its metal-only change on the layouts, with
# its testbenches, views and hand-off, signs off the changed lane and the
# top with it, and runs the change's own checks. The first sign-off of a
# change needs --record, since the record check has no row of it in
# runs/signoff.csv until then, so its configurations take SIGNOFF_ECO_ARGS.
SIGNOFF_ECO_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_ECO_CONFIGS = $(if $(CONFIG_SUFFIX),,book_lane_dropped ledger_top_dropped)

# The runs go side by side where their inputs allow, SIGNOFF_PARALLEL at a
# time with JOBS each. The top's levels check reads the partitions' runs,
# and the changed top's reads the changed lane's and the DR's.
SIGNOFF_PARALLEL ?= 3
signoff_failed    = $(BUILD)/signoff.failed
signoff_targets   = signoff-ledger_top$(CONFIG_SUFFIX) signoff-checks \
                    $(if $(CONFIG_SUFFIX),,signoff-ledger_top_dropped signoff-checks-eco)

.PHONY: signoff signoff-runs signoff-checks signoff-metal-eco signoff-checks-eco

signoff:
	rm -f $(signoff_failed)
	$(MAKE) --no-print-directory -k -j 2 flow-build || echo flow-build >> $(signoff_failed)
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-runs
	if test -s $(signoff_failed); then echo "failed: $$(tr '\n' ' ' < $(signoff_failed))"; exit 1; fi

signoff-runs: $(signoff_targets)

signoff-ledger_top$(CONFIG_SUFFIX): signoff-book_lane$(CONFIG_SUFFIX) signoff-dispatch_reorder$(CONFIG_SUFFIX)
signoff-book_lane_dropped: signoff-metal-eco
signoff-ledger_top_dropped: signoff-book_lane_dropped signoff-dispatch_reorder

signoff-%:
	signoff run signoff/$*.toml -j $(JOBS) $(if $(filter $*,$(SIGNOFF_ECO_CONFIGS)),$(SIGNOFF_ECO_ARGS) $(metal_eco_signoff_vars_$*),$(SIGNOFF_ARGS)) \
	  || echo $* >> $(signoff_failed)

# Flat timing reads the parasitics that each level's own run extracted,
# and the change's flat timing those of the changed lane's run.
signoff-checks: signoff-ledger_top$(CONFIG_SUFFIX) signoff-book_lane$(CONFIG_SUFFIX) signoff-dispatch_reorder$(CONFIG_SUFFIX)
	$(MAKE) --no-print-directory -k checks || echo checks >> $(signoff_failed)

signoff-metal-eco:
	$(MAKE) --no-print-directory -k metal-eco metal-eco-designs metal-eco-ref-model metal-eco-bench metal-eco-gatesim handoff || echo metal-eco >> $(signoff_failed)

signoff-checks-eco: signoff-metal-eco signoff-book_lane_dropped signoff-ledger_top signoff-dispatch_reorder
	$(MAKE) --no-print-directory -k checks-eco || echo checks-eco >> $(signoff_failed)

# Each build cleans its own folders and sign-off runs only.
clean:
ifeq ($(CONFIG_SUFFIX),)
	find $(BUILD) -mindepth 1 -maxdepth 1 ! -name 1074 ! -name levels4 ! -name signoff ! -name release -exec rm -rf {} +
	find $(BUILD)/signoff $(BUILD)/release -mindepth 1 -maxdepth 1 ! -name '*_1074*' ! -name '*_levels4*' -exec rm -rf {} + 2>/dev/null || true
else
	rm -rf $(BUILD) build/signoff/*$(CONFIG_SUFFIX)* build/release/*$(CONFIG_SUFFIX)*
endif
