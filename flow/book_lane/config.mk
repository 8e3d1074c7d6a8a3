# ============================================================================
# config.mk
# Book lane settings for the layout flow
# ============================================================================

LEDGER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEDGER_BUILD ?= $(LEDGER_ROOT)/build

export DESIGN_NAME = book_lane
export PLATFORM    = asap7

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(LEDGER_BUILD)/book_lane/synth/book_lane.v
export SDC_FILE            = $(LEDGER_ROOT)/constraints/book_lane.func.sdc
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core for 54% with 12,449 um2 of macros, 3,758 um2 of placed cells and
# taps at 0.30% of the core (specification, section 13). Its width holds
# four macros and two pin channels of 15 um, and its height follows. The
# four-level derivative keeps the width and grows in height by three
# placement steps of the top (specification, section 17).
ifeq ($(LEDGER_LEVELS),4)
export DIE_AREA            = 0 0 166 193.08
export CORE_AREA           = 1.08 1.08 164.92 192.0
else
export DIE_AREA            = 0 0 166 186.6
export CORE_AREA           = 1.08 1.08 164.92 185.52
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

export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LEDGER_ROOT)/flow/scan/scan_stitch.tcl
export POST_RESIZE_TCL        = $(LEDGER_ROOT)/flow/common/place_repair.tcl
export LEDGER_SPARE_FOCUS     = u_issue.* u_update.*
export POST_DETAIL_PLACE_TCL  = $(LEDGER_ROOT)/flow/common/spare_lock.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

include $(LEDGER_ROOT)/flow/book_lane/route.mk
