# ============================================================================
# config.mk
# Top settings for the layout flow
# ============================================================================

LEDGER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEDGER_BUILD ?= $(LEDGER_ROOT)/build

export DESIGN_NAME = ledger_top
export PLATFORM    = asap7

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(LEDGER_BUILD)/ledger_top/synth/ledger_top.v
export SDC_FILE            = $(LEDGER_ROOT)/constraints/ledger_top.func.sdc
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Abstracts written from each partition's placed database
LEDGER_LANE     = $(LEDGER_BUILD)/book_lane/flow/results/asap7/book_lane/base
LEDGER_DISPATCH = $(LEDGER_BUILD)/dispatch_reorder/flow/results/asap7/dispatch_reorder/base

export ADDITIONAL_LEFS = $(LEDGER_LANE)/book_lane.lef \
                         $(LEDGER_DISPATCH)/dispatch_reorder.lef
export ADDITIONAL_LIBS = $(LEDGER_LANE)/book_lane_typ.lib \
                         $(LEDGER_DISPATCH)/dispatch_reorder_typ.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partitions and the 12 um channels take 395.2 um across and 385.2 um
# up. The margins
# hold one buffer a port. West, 324 decoder buffers share the 48 um of the
# DR's decoder pins (178 rows, two BUFx2 of 0.324 um a row), but the tap
# step drops row pieces under 3 um, so the margin is 6.34 um: 1.08 um of
# core inset, 4.26 um of row and the 1 um halo. South, 388 retire buffers
# share 38 um (four rows), and the margin of 6.4 um follows from the M6
# strap spacing in partition_placement.tcl. North holds the 24 scan buffers
# of the DR and the north lanes. The width sets the square die of 405.48 um,
# and the north margin takes the 13.75 um left over in height. The
# four-level derivative's lanes and DR are 12.96 um taller together, so the
# height sets its die, with a north margin of 4.22 um as the released east
# margin, and the east margin takes the 7.50 um left over in width
# (specification, section 17).
ifeq ($(LEDGER_LEVELS),4)
export DIE_AREA                   = 0 0 408.76 408.76
export CORE_AREA                  = 1.08 1.08 407.68 407.68
else
export DIE_AREA                   = 0 0 405.48 405.48
export CORE_AREA                  = 1.08 1.08 404.40 404.40
endif
export PRE_FLOORPLAN_TCL          = $(LEDGER_ROOT)/flow/common/spine_netlist.tcl
export FOOTPRINT_TCL              = $(LEDGER_ROOT)/flow/common/floorplan.tcl
export POST_FLOORPLAN_TCL         = $(LEDGER_ROOT)/flow/scan/scan_swap.tcl
export MACRO_PLACEMENT_TCL        = $(LEDGER_ROOT)/flow/ledger_top/partition_placement.tcl
export POST_MACRO_PLACE_TCL       = $(LEDGER_ROOT)/flow/ledger_top/port_placement.tcl
export LEDGER_MACRO_PLACEMENT_TCL = $(LEDGER_ROOT)/flow/common/macro_placement.tcl
export LEDGER_PIN_PLACEMENT_TCL   = $(LEDGER_ROOT)/flow/common/pin_placement.tcl
export MACRO_PLACE_HALO           = 1.0 1.0
export MACRO_ROWS_HALO_X          = 1.0
export MACRO_ROWS_HALO_Y          = 1.0
export PRE_TAPCELL_TCL            = $(LEDGER_ROOT)/flow/common/band_rows.tcl
export TAPCELL_TCL                = $(LEDGER_ROOT)/flow/common/tapcell.tcl
export PDN_TCL                    = $(LEDGER_ROOT)/flow/ledger_top/pdn.tcl
export LEDGER_PDN_TCL             = $(LEDGER_ROOT)/flow/common/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every port but the clock gets a BUFx2 in the margin beside its partition
# pin.
export DONT_BUFFER_PORTS        = 0
export BUFFER_PORTS_ARGS        = -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY            = 0.45
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export POST_GLOBAL_PLACE_TCL    = $(LEDGER_ROOT)/flow/scan/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL     = $(LEDGER_ROOT)/flow/common/spine_place.tcl
export PRE_RESIZE_TCL           = $(LEDGER_ROOT)/flow/ledger_top/port_buffers.tcl
export LEDGER_SPINE_RELEASE_TCL = $(LEDGER_ROOT)/flow/common/spine_release.tcl
export POST_RESIZE_TCL          = $(LEDGER_ROOT)/flow/common/place_repair.tcl
export LEDGER_SPARE_FOCUS       = u_agent.* u_forward* u_return*
export POST_DETAIL_PLACE_TCL    = $(LEDGER_ROOT)/flow/common/spare_lock.tcl

# The top's own logic is small and spread over five station groups, so its
# spares are counted to keep every register within about 40 um of a cluster
# rather than at 1% of its area.
export LEDGER_SPARE_SHARE       = 0.03

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_FINAL_REPORT_TCL  = $(LEDGER_ROOT)/flow/common/layer_rc.tcl

include $(LEDGER_ROOT)/flow/ledger_top/route.mk
