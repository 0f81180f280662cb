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
        check-slvt check-ir check-nested-pins check-gatesim check-power check-partition-ir \
        check-mutants check-bad-cases \
        $(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-gatesim-,$(CHECK_PARTITIONS)) \
        $(addprefix check-power-,$(CHECK_PARTITIONS)) $(addprefix check-ir-,$(CHECK_PARTITIONS)) \
        $(addprefix check-mutants-,$(CHECK_PARTITIONS))

checks: check-scan check-flat check-skew check-utilization check-channels check-slvt check-ir \
        check-nested-pins check-gatesim check-power check-partition-ir check-mutants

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
# Tile bench over each partition's netlists
# ----------------------------------------------------------------------------
# Stands in for the sign-off run's gate-level simulation of the partitions,
# which cannot bind the tile's NUM_VCS override to a netlist. The final
# netlist is written from the database.
GATESIM_SYNTH_router_port   ?= build/router_port/out/synth.v
GATESIM_ODB_router_port     ?= build/router_port/out/$(DB_STAGE).odb
GATESIM_SYNTH_router_switch ?= build/router_switch/out/synth.v
GATESIM_ODB_router_switch   ?= build/router_switch/out/$(DB_STAGE).odb
GATESIM_FLAGS               ?=

check-gatesim: $(addprefix check-gatesim-,$(CHECK_PARTITIONS))

$(addprefix check-gatesim-,$(CHECK_PARTITIONS)): check-gatesim-%:
	@mkdir -p $(CHECKS_OUT); status=0; \
	scripts/partition_gatesim.sh --level $* --netlist $(GATESIM_SYNTH_$*) \
	  --work $(CHECKS_OUT)/gatesim/$*/synth $(GATESIM_FLAGS) | tee $(CHECKS_OUT)/gatesim_$*_synth.log; \
	scripts/partition_gatesim.sh --level $* --odb $(GATESIM_ODB_$*) \
	  --work $(CHECKS_OUT)/gatesim/$*/final $(GATESIM_FLAGS) | tee $(CHECKS_OUT)/gatesim_$*_final.log; \
	for netlist in synth final; do \
	  tail -n 1 $(CHECKS_OUT)/gatesim_$*_$$netlist.log | grep -q ': PASS (' || status=1; \
	done; \
	results=$$(for netlist in synth final; do \
	  tail -n 1 $(CHECKS_OUT)/gatesim_$*_$$netlist.log | sed "s/^[^:]*: \([A-Z]*\) (\(.*\))$$/$$netlist \1, \2/"; \
	done | paste -s -d ';' | sed 's/;/; /'); \
	if [ $$status -eq 0 ]; then echo "gatesim $*: PASS ($$results)"; \
	else echo "gatesim $*: FAIL ($$results)"; exit 1; fi

# ----------------------------------------------------------------------------
# Power and static drop of each partition
# ----------------------------------------------------------------------------
# Stand in for the sign-off run's power and ir of the partitions, whose
# gate-level builds cannot bind the tile's NUM_VCS override to a netlist.
# Activity comes from the tile bench's workload over the final netlist, and
# the drop check reads the pin activity that the power check wrote.
PARTITION_ODB_router_port    ?= build/router_port/out/$(DB_STAGE).odb
PARTITION_SPEF_router_port   ?= build/router_port/out/final.spef
PARTITION_ODB_router_switch  ?= build/router_switch/out/$(DB_STAGE).odb
PARTITION_SPEF_router_switch ?= build/router_switch/out/final.spef

check-power: $(addprefix check-power-,$(CHECK_PARTITIONS))

$(addprefix check-power-,$(CHECK_PARTITIONS)): check-power-%:
	@mkdir -p $(CHECKS_OUT); \
	$(PYTHON) scripts/partition_power.py --level $* --odb $(PARTITION_ODB_$*) --spef $(PARTITION_SPEF_$*) \
	  --work $(CHECKS_OUT)/power/$* | tee $(CHECKS_OUT)/power_$*.log; \
	tail -n 1 $(CHECKS_OUT)/power_$*.log | grep -q ': PASS ('

check-partition-ir: $(addprefix check-ir-,$(CHECK_PARTITIONS))

$(addprefix check-ir-,$(CHECK_PARTITIONS)): check-ir-%: check-power-%
	@$(PYTHON) scripts/partition_ir.py --level $* --odb $(PARTITION_ODB_$*) --spef $(PARTITION_SPEF_$*) \
	  --saif $(CHECKS_OUT)/power/$*/activity.saif --work $(CHECKS_OUT)/ir/$* | tee $(CHECKS_OUT)/ir_$*.log; \
	tail -n 1 $(CHECKS_OUT)/ir_$*.log | grep -q ': PASS ('

# ----------------------------------------------------------------------------
# Source mutants of each partition under the tile bench
# ----------------------------------------------------------------------------
# Stands in for the sign-off run's mutants of the partitions, against the
# same bars of 85% over all modules and 70% in control logic. One bench
# build selects the mutant at run time, so four times sign-off's draw of
# 30 and 20 still runs in a few minutes on two jobs.
MUTANT_FILES_router_port   := router_port input_unit route_select crc16
MUTANT_FILES_router_switch := router_switch switch_allocator output_markers crossbar credit_counter route_queue
MUTANT_COUNT               ?= 120
MUTANT_CONTROL             ?= 40
MUTANT_FLAGS               ?=

check-mutants: $(addprefix check-mutants-,$(CHECK_PARTITIONS))

$(addprefix check-mutants-,$(CHECK_PARTITIONS)): check-mutants-%:
	@mkdir -p $(CHECKS_OUT); \
	$(PYTHON) scripts/partition_mutants.py --level $* $(foreach file,$(MUTANT_FILES_$*),--file rtl/$(file).v) \
	  --count $(MUTANT_COUNT) --control $(MUTANT_CONTROL) --jobs $(CHECK_JOBS) \
	  --work $(CHECKS_OUT)/mutants/$* $(MUTANT_FLAGS) | tee $(CHECKS_OUT)/mutants_$*.log; \
	tail -n 1 $(CHECKS_OUT)/mutants_$*.log | grep -q ': PASS ('

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------
check-bad-cases:
	tests/run_bad_cases.sh
