# ============================================================================
# route.mk
# Top clock tree, routing and sign-off settings on the partition views
# ============================================================================

LEDGER_VIEWS = $(foreach partition,book_lane dispatch_reorder,$(LEDGER_BUILD)/$(partition)/views/$(partition))

# ----------------------------------------------------------------------------
# Partition views and corners
# ----------------------------------------------------------------------------

# Each corner times the partitions by their own view of that corner.
export ADDITIONAL_LEFS = $(addsuffix .lef,$(LEDGER_VIEWS))
export ADDITIONAL_GDS  = $(foreach partition,book_lane dispatch_reorder,$(LEDGER_BUILD)/$(partition)/gds/$(partition).gds)
export CORNERS         = WC BC
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(LEDGER_VIEWS))
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(LEDGER_VIEWS))
export TC_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(addsuffix _typical.lib,$(LEDGER_VIEWS))

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(LEDGER_ROOT)/flow/ledger_top/clock_tree.tcl
export LEDGER_CTS_TCL         = $(LEDGER_ROOT)/flow/common/cts.tcl
export POST_CTS_TCL           = $(LEDGER_ROOT)/flow/ledger_top/post_clock_tree.tcl
export LEDGER_POST_CTS_TCL    = $(LEDGER_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEDGER_SDC_FILE        = $(LEDGER_ROOT)/constraints/ledger_top.func.sdc

# Band paths lost up to 45 ps from the tree's estimate to the routed and
# repaired layout (agent to return register), so setup is repaired with
# 40 ps in hand.
export SETUP_SLACK_MARGIN     = 40
export HOLD_SLACK_MARGIN      = 10

# Repair after global route buffers for routing margin that no limit asks
# for, and its buffers overflow the spine band, so it is left out.
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(LEDGER_ROOT)/flow/ledger_top/route_layers.tcl
export LEDGER_ROUTE_LAYERS_TCL      = $(LEDGER_ROOT)/flow/common/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

export GDS_ALLOW_EMPTY = fake.*
