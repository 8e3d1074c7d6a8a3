# ============================================================================
# route.mk
# Dispatch and reorder clock tree, routing and sign-off settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Every step from the tree on repairs setup at SS and hold at SS and FF.
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(LEDGER_ROOT)/flow/common/cts.tcl
export POST_CTS_TCL           = $(LEDGER_ROOT)/flow/dispatch_reorder/post_clock_tree.tcl
export LEDGER_POST_CTS_TCL    = $(LEDGER_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEDGER_SDC_FILE        = $(LEDGER_ROOT)/constraints/dispatch_reorder.func.sdc
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 30

# The SRAM gates stay on the leaf buffers' inputs, on nets of 58 um at most.
# With tree buffers of their own (LEDGER_SRAM_BUFFERS) the DR's setup at SS
# fell from 59.2 to 54.3 ps, on the rebalancer's register paths.

# The decoder inputs are repaired alone to 23 ps, which is the 15 ps of
# release 1.0 above their minimum delay of 8 ps, so that they get the same
# buffers. A hold buffer on them costs about 2.5 ps of setup at SS for each
# picosecond of hold that it buys at FF, and at the top they have about
# 95 ps less setup slack than the DR's own timing shows. Sign-off read them
# up to 9 ps under the repair's estimate.
export LEDGER_DECODER_HOLD_MARGIN = 23

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(LEDGER_ROOT)/flow/common/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

export GDS_ALLOW_EMPTY = fake.*
