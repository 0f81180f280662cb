# ============================================================================
# Makefile : Murphi protocol models
# ============================================================================

SHELL    := /bin/bash
BUILD    ?= ../build/model
THREADS  ?= 2
LIMIT    ?= 300
CX_LIMIT ?= 900
RUMUR    := rumur --threads $(THREADS) --deadlock-detection stuck --colour off
CC_OPT   := -O2 -mcx16 -pthread

# The mesh run of the message model, selected by its constants
MESH     := -e 's/^\(  MESH  *:\) *0;/\1 1;/' \
            -e 's/^\(  CREDIT_WORDS  *:\) *1;/\1 0;/' \
            -e 's/^\(  MESSAGES  *:\) *1;/\1 0;/'

# Bring-up runs, a-b DOWN at the start
TWO      := -e 's/^\(  BRINGUP  *:\) *0;/\1 1;/'
THREE    := -e 's/^\(  BRINGUP  *:\) *0;/\1 2;/'

.PHONY: model link mesh bringup pipeline counterexamples ci clean

model: link mesh bringup pipeline

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
# Each verifier is built from a copy of its model with the constants of the
# run, then checked with a time limit. A failed check leaves its trace in
# the .log file and stops make.

define check
	@mkdir -p $(BUILD)
	sed $(2) $(1) > $(BUILD)/$(3).m
	$(RUMUR) --output $(BUILD)/$(3).c $(BUILD)/$(3).m
	cc $(CC_OPT) -o $(BUILD)/$(3) $(BUILD)/$(3).c
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(3) > $(BUILD)/$(3).log 2>&1; status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$(3).log | tail -1; \
	echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s, log in $(BUILD)/$(3).log"; \
	exit $$status
endef

link:
	$(call check,link_protocol.m,-e '',link_line)

mesh:
	$(call check,link_protocol.m,$(MESH),link_mesh)

bringup:
	$(call check,link_protocol.m,$(TWO),link_bringup_two)
	$(call check,link_protocol.m,$(THREE),link_bringup_three)

pipeline:
	$(call check,tile_pipeline.m,-e '',tile_pipeline)

# ----------------------------------------------------------------------------
# Counterexamples
# ----------------------------------------------------------------------------
# Each rule change that the models propose is undone in turn, and once the
# marker wait of new heads is dropped. Every one of these runs must fail,
# and its trace is kept.

define expect_failure
	@mkdir -p $(BUILD)
	sed $(2) -e 's/^\(  $(4)  *:\) *1;/\1 0;/' $(1) > $(BUILD)/$(3).m
	$(RUMUR) --output $(BUILD)/$(3).c $(BUILD)/$(3).m
	cc $(CC_OPT) -o $(BUILD)/$(3) $(BUILD)/$(3).c
	@timeout $(CX_LIMIT) $(BUILD)/$(3) > $(BUILD)/$(3).log 2>&1; \
	if ! grep -q "error trace for the error" $(BUILD)/$(3).log; then \
	    echo "$(3): no counterexample found"; exit 1; \
	fi; \
	grep -A2 "error trace for the error" $(BUILD)/$(3).log | tail -1; \
	echo "$(3): counterexample in $(BUILD)/$(3).log"
endef

counterexamples:
	$(call expect_failure,link_protocol.m,-e '',cx_count_ignored,COUNT_IGNORED)
	$(call expect_failure,link_protocol.m,-e '',cx_crossing_ack,CROSSING_ACK)
	$(call expect_failure,link_protocol.m,-e '',cx_leave_acked,LEAVE_ACKED)
	$(call expect_failure,link_protocol.m,-e '',cx_train_is_live,TRAIN_IS_LIVE)
	$(call expect_failure,link_protocol.m,$(MESH),cx_marker_wait,MARKER_WAIT)
	$(call expect_failure,link_protocol.m,$(TWO),cx_fault_by_epoch,FAULT_BY_EPOCH)
	$(call expect_failure,link_protocol.m,$(TWO),cx_marker_no_uturn,MARKER_NO_UTURN)
	$(call expect_failure,link_protocol.m,$(TWO),cx_down_drops_old,DOWN_DROPS_OLD)
	$(call expect_failure,tile_pipeline.m,-e '',cx_marker_at_tx,MARKER_AT_TX)
	$(call expect_failure,tile_pipeline.m,-e '',cx_local_mark_delay,LOCAL_MARK_DELAY)

# ----------------------------------------------------------------------------
# CI subset
# ----------------------------------------------------------------------------
# The two-tile bring-up run and its three counterexamples, about a minute
ci:
	$(call check,link_protocol.m,$(TWO),link_bringup_two)
	$(call expect_failure,link_protocol.m,$(TWO),cx_fault_by_epoch,FAULT_BY_EPOCH)
	$(call expect_failure,link_protocol.m,$(TWO),cx_marker_no_uturn,MARKER_NO_UTURN)
	$(call expect_failure,link_protocol.m,$(TWO),cx_down_drops_old,DOWN_DROPS_OLD)

clean:
	rm -rf $(BUILD)
