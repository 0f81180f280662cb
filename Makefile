# ============================================================================
# Makefile : Kemmerer-RTR build, verification and sign-off
# ============================================================================

SHELL   := /bin/bash
LEVELS  := router_port router_switch router_tile
SIGNOFF ?= signoff

.PHONY: all ci bench xcheck formal early model signoff clean

all: ci

# ----------------------------------------------------------------------------
# Physical flow per level
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/router_tile/tile.mk

# ----------------------------------------------------------------------------
# Checks across the levels
# ----------------------------------------------------------------------------
include scripts/checks.mk

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/router_tile.toml --only lock,design,bench --out build/signoff/bench-router_tile

xcheck:
	scripts/xcheck.sh

formal:
	scripts/formal.sh

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Full rebuild and sign-off
# ----------------------------------------------------------------------------
signoff:
	scripts/signoff.sh

clean:
	rm -rf build/*
