# ============================================================================
# route.mk
# Book lane clock tree, routing and sign-off settings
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
export LEDGER_SDC_FILE        = $(LEDGER_ROOT)/constraints/book_lane.func.sdc
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# The far SRAM gates sit up to 94 um from the nearest leaf buffer, so each
# gate gets a tree buffer of its own, fed from an inner net of the tree.
export LEDGER_SRAM_BUFFERS    = 1

# The four-level lane is 6.48 um taller, and the released tree's middle
# stage (a BUFx4f into eleven leaf buffers, 51 ps) put the registers between
# the macro columns 18 ps after the mean, for 29.3 ps of skew. Its tree is
# built of BUFx8 and BUFx12f, with BUFx4f at the leaves alone (specification,
# section 17.5).
ifeq ($(LEDGER_LEVELS),4)
export LEDGER_CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export LEDGER_CTS_EXTRA   = -sink_clustering_buffer BUFx4f_ASAP7_75t_L
endif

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
