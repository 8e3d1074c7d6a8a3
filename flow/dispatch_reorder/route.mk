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
export POST_CTS_TCL           = $(LEDGER_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEDGER_SDC_FILE        = $(LEDGER_ROOT)/constraints/dispatch_reorder.func.sdc
export SETUP_SLACK_MARGIN     = 10
# The decoder ports reach the DR's inputs straight from the top's ports, on
# nets that take no hold buffers, where the derates on the top's longer clock
# path cost about 20 ps of hold. The DR keeps that margin inside.
export HOLD_SLACK_MARGIN      = 30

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
