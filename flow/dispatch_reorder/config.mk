# ============================================================================
# config.mk
# Dispatch and reorder settings for the layout flow
# ============================================================================

LEDGER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEDGER_BUILD ?= $(LEDGER_ROOT)/build

export DESIGN_NAME = dispatch_reorder
export PLATFORM    = asap7

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(LEDGER_BUILD)/dispatch_reorder/synth/dispatch_reorder.v
export SDC_FILE            = $(LEDGER_ROOT)/constraints/dispatch_reorder.func.sdc
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core for 54% with 2,809 um2 of macros, 4,710 um2 of placed cells and taps
# at 0.71% of the core (specification, section 13), over the height of two
# lanes and the spine channel. The four-level derivative spans its taller
# lanes and keeps the width, so that every x position of the top stays
# (specification, section 17).
ifeq ($(LEDGER_LEVELS),4)
export DIE_AREA            = 0 0 39 398.16
export CORE_AREA           = 1.08 1.08 37.92 397.08
else
export DIE_AREA            = 0 0 39 385.2
export CORE_AREA           = 1.08 1.08 37.92 384.12
endif
export FOOTPRINT_TCL       = $(LEDGER_ROOT)/flow/common/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(LEDGER_ROOT)/flow/scan/scan_swap.tcl
export IO_CONSTRAINTS      = $(LEDGER_ROOT)/flow/common/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(LEDGER_ROOT)/flow/common/macro_placement.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export TAPCELL_TCL         = $(LEDGER_ROOT)/flow/common/tapcell.tcl
export PDN_TCL             = $(LEDGER_ROOT)/flow/common/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M3
export PLACE_PINS_ARGS        = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LEDGER_ROOT)/flow/scan/scan_stitch.tcl
export POST_RESIZE_TCL        = $(LEDGER_ROOT)/flow/common/place_repair.tcl
export LEDGER_SPARE_FOCUS     = u_allocator.* u_rebalancer.* g_stream*u_reorder.*
export POST_DETAIL_PLACE_TCL  = $(LEDGER_ROOT)/flow/common/spare_lock.tcl

# The DR's placement stands within 0.1 point of the floorplan check's 55%,
# so its spares take 0.8% of its cell area rather than 1%.
export LEDGER_SPARE_SHARE     = 0.008

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

include $(LEDGER_ROOT)/flow/dispatch_reorder/route.mk
