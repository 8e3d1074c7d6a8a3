# ============================================================================
# flow.mk
# Layout tool that the flow's make targets run
# ============================================================================

export OPENROAD_EXE ?= /usr/local/bin/laypnr
