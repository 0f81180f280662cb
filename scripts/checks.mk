# ============================================================================
# checks.mk : checks across the tile's levels beside sign-off
# ============================================================================
# Netlists and parasitics are those that each level's whole sign-off run
# wrote, and databases those that its configuration names.

SIGNOFF_OUT ?= build/signoff
CHECKS_OUT  ?= build/checks
CHECK_JOBS  ?= 2
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
DB_STAGE    ?= final

CHECK_PARTITIONS := router_port router_switch
CHECK_LEVELS     := $(CHECK_PARTITIONS) router_tile
CHECK_MODELS     := --model model/macros/fakeram7_256x32.v --model model/macros/fakeregfile_64x64.v
FLAT_LEVELS      := $(foreach level,router_tile $(CHECK_PARTITIONS),--level $(level)=$(SIGNOFF_OUT)/$(level))
UTIL_TARGETS     := router_port=56 router_switch=48
SLVT_LIMIT       := 32
CHANNEL_LIMIT    := 10
IR_LIMIT         := 3

.PHONY: checks check-scan check-flat check-skew check-utilization check-channels \
        check-slvt check-ir check-nested-pins check-routing-drc check-bad-cases \
        $(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-routing-drc-,$(CHECK_LEVELS))

checks: check-scan check-flat check-skew check-utilization check-channels check-slvt check-ir \
        check-nested-pins check-routing-drc

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

$(addprefix check-scan-,$(CHECK_PARTITIONS)): check-scan-%:
	$(PYTHON) scripts/scan_shift.py --top $* --netlist $(SIGNOFF_OUT)/$*/layout/final.v \
	  $(CHECK_MODELS) --work $(CHECKS_OUT)/scan/$*

check-scan-router_tile:
	$(PYTHON) scripts/scan_shift.py --top router_tile \
	  $(foreach level,router_tile $(CHECK_PARTITIONS),--netlist $(SIGNOFF_OUT)/$(level)/layout/final.v) \
	  $(CHECK_MODELS) --work $(CHECKS_OUT)/scan/router_tile

# ----------------------------------------------------------------------------
# Flat timing and skew
# ----------------------------------------------------------------------------
check-flat:
	$(PYTHON) scripts/flat_timing.py --config signoff/router_tile.toml $(FLAT_LEVELS) \
	  --jobs $(CHECK_JOBS) --work $(CHECKS_OUT)/flat

check-skew:
	$(PYTHON) scripts/skew.py --config signoff/router_tile.toml $(FLAT_LEVELS) --clock fabric_clk \
	  --limit 100 --jobs $(CHECK_JOBS) --work $(CHECKS_OUT)/skew

# ----------------------------------------------------------------------------
# Floorplan figures of the final databases
# ----------------------------------------------------------------------------
# One openroad session a database. A session passes only with exit status 0
# and a PASS line at the end of its log, so that a crash or a time-out
# fails with a line of its own.
TOOL_TIMEOUT ?= 1800

define openroad_check
  timeout $(TOOL_TIMEOUT) openroad -no_init -exit -threads 1 scripts/$(1).tcl > $(2) 2>&1; \
  code=$$?; \
  if [ $$code -eq 0 ] && tail -n 1 $(2) | grep -q ': PASS'; then \
    tail -n 1 $(2); \
  else \
    tail -n 1 $(2) | grep ': FAIL' || echo "$(1): FAIL (openroad exited with $$code, log $(2))"; \
    status=1; \
  fi
endef

check-utilization:
	@mkdir -p $(CHECKS_OUT); status=0; \
	for pair in $(UTIL_TARGETS); do \
	  level=$${pair%=*}; \
	  export LEVEL=$$level TARGET=$${pair#*=} ODB=build/$$level/out/$(DB_STAGE).odb; \
	  $(call openroad_check,utilization,$(CHECKS_OUT)/utilization_$$level.log); \
	done; \
	exit $$status

check-channels:
	@mkdir -p $(CHECKS_OUT); status=0; \
	export LIMIT=$(CHANNEL_LIMIT) PARTITIONS="$(CHECK_PARTITIONS)" ODB=build/router_tile/out/$(DB_STAGE).odb; \
	$(call openroad_check,channels,$(CHECKS_OUT)/channels.log); \
	exit $$status

check-slvt:
	@mkdir -p $(CHECKS_OUT); status=0; \
	for level in $(CHECK_LEVELS); do \
	  export LEVEL=$$level LIMIT=$(SLVT_LIMIT) ODB=build/$$level/out/$(DB_STAGE).odb; \
	  $(call openroad_check,slvt_share,$(CHECKS_OUT)/slvt_$$level.log); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# IR drop of the top and the worst partition
# ----------------------------------------------------------------------------
check-ir:
	$(PYTHON) scripts/ir_sum.py --top router_tile=$(SIGNOFF_OUT)/router_tile \
	  $(foreach level,$(CHECK_PARTITIONS),--partition $(level)=$(SIGNOFF_OUT)/$(level)) --limit $(IR_LIMIT)

# ----------------------------------------------------------------------------
# Tile DRC markers on the memories inside the partitions
# ----------------------------------------------------------------------------
# Stands in for M4.W.3 at the tile, whose sign-off run draws no pins for the
# memories inside the partitions (nested_pins.py)
NESTED_DEF  = build/$(1)/results/asap7/$(1)/base/6_final.def
MEMORY_LEFS = $(foreach macro,fakeregfile_64x64 fakeram7_256x32,--memory-lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

check-nested-pins:
	$(PYTHON) scripts/nested_pins.py --violations $(SIGNOFF_OUT)/router_tile/drc/violations.txt \
	  --rule M4.W.3 --layer M4 --top $(call NESTED_DEF,router_tile) \
	  $(foreach level,$(CHECK_PARTITIONS),--partition $(level)=$(call NESTED_DEF,$(level)),build/$(level)/out/$(level).lef) \
	  $(MEMORY_LEFS)

# ----------------------------------------------------------------------------
# Routing-layer rules over the whole die
# ----------------------------------------------------------------------------
# The same deck that sign-off runs as an own deck, on each level's GDS
DRC_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

check-routing-drc: $(addprefix check-routing-drc-,$(CHECK_LEVELS))

$(addprefix check-routing-drc-,$(CHECK_LEVELS)): check-routing-drc-%:
	$(DRC_PYTHON) scripts/routing_drc.py --gds build/$*/out/final.gds --top $* \
	  --work $(CHECKS_OUT)/routing_drc/$*

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------
check-bad-cases:
	tests/run_bad_cases.sh
