# ============================================================================
# flow.mk : implementation targets for every level
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT   := $(patsubst %/,%,$(dir $(FLOW_DIR)))
NUM_CORES ?= 8

LEVELS := router_port router_switch router_tile

# ----------------------------------------------------------------------------
# ORFS invocation
# ----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, so synthesis maps every register to DFFHQN,
# which the floorplan swaps for SDFH. After that swap the SDFH sizes are free.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
       WORK_HOME=$(PROJECT)/build/$(1) \
       PROJECT=$(PROJECT) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(2)'

results = build/$(1)/results/asap7/$(1)/base

# Database that check-floorplan holds to the targets: placed or gplaced
CHECK_STAGE ?= placed
stamps  = build/$(1)/stamps
stage   = cd $(PROJECT) && $(FLOW_DIR)/common/run_stage.sh

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
rtl_of       = $(patsubst $$(PROJECT)/%,%,$(shell test -f $(FLOW_DIR)/$(1)/config.mk && sed -n 's/.*\($$(PROJECT)\/rtl\/[A-Za-z0-9_]*\.v\).*/\1/p' $(FLOW_DIR)/$(1)/config.mk))
synth_in     = $(call rtl_of,$(1)) flow/$(1)/config.mk flow/common/platform.mk
layout_in    = constraints/$(1).sdc flow/$(1)/layout.mk flow/common/layout.mk \
               $(wildcard $(PROJECT)/flow/common/*.tcl $(PROJECT)/flow/$(1)/*.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
define level_rules
.PHONY: synth-$(1) floorplan-$(1) gplace-$(1) place-$(1) abstract-$(1) check-floorplan-$(1) image-$(1)

synth-$(1):
	$(stage) $(stamps)/synth.hash - $(call synth_in,$(1)) -- \
	  "$(call orfs,$(1),$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys && \
	   mkdir -p build/$(1)/out && cp $(results)/1_2_yosys.v build/$(1)/out/synth.v"

floorplan-$(1): synth-$(1)
	$(stage) $(stamps)/floorplan.hash $(stamps)/synth.hash $(patsubst $(PROJECT)/%,%,$(call layout_in,$(1))) -- \
	  "cp constraints/$(1).sdc $(results)/1_2_yosys.sdc && \
	   $(call orfs,$(1),$(LAYOUT_DONT_USE)) do-1_synth do-floorplan && \
	   $(call check,$(1),2_floorplan.odb,floorplan)"

gplace-$(1): floorplan-$(1)
	$(stage) $(stamps)/gplace.hash $(stamps)/floorplan.hash $(patsubst $(PROJECT)/%,%,$(call layout_in,$(1))) -- \
	  "$(call orfs,$(1),$(LAYOUT_DONT_USE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	   $(call check,$(1),3_3_place_gp.odb,global) && \
	   mkdir -p build/$(1)/out && cp $(results)/3_3_place_gp.odb build/$(1)/out/gplaced.odb"

place-$(1): floorplan-$(1)
	$(stage) $(stamps)/place.hash $(stamps)/floorplan.hash $(patsubst $(PROJECT)/%,%,$(call layout_in,$(1))) -- \
	  "$(call orfs,$(1),$(LAYOUT_DONT_USE)) do-place && \
	   $(call check,$(1),3_place.odb,place) && \
	   mkdir -p build/$(1)/out && cp $(results)/3_place.odb build/$(1)/out/placed.odb"

abstract-$(1): place-$(1)
	$(stage) $(stamps)/abstract.hash $(stamps)/place.hash constraints/$(1).sdc flow/common/abstract.tcl -- \
	  "for corner in slow fast typical; do \
	     LEVEL=$(1) STAGE=3_place CORNER=\$$$$corner RESULTS=$(results) OUT=build/$(1)/out \
	     PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	     openroad -no_init -exit -threads $(NUM_CORES) -log build/$(1)/logs/abstract_\$$$$corner.log \
	     $(FLOW_DIR)/common/abstract.tcl || exit 1; \
	   done"

check-floorplan-$(1):
	cd $(PROJECT) && LEVEL=$(1) ODB=build/$(1)/out/$(CHECK_STAGE).odb SETTINGS=flow/$(1)/layout.mk \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

image-$(1):
	cd $(PROJECT) && ODB=build/$(1)/out/placed.odb DUMP=build/$(1)/out/placed.txt \
	  openroad -no_init -exit $(FLOW_DIR)/common/layout_dump.tcl && \
	  klayout -zz -rd dump=build/$(1)/out/placed.txt -rd png=doc/images/$(1).png -rd width=800 \
	  -r $(FLOW_DIR)/common/layout_image.py
endef

# ----------------------------------------------------------------------------
# Checks after each stage
# ----------------------------------------------------------------------------
# Unconstrained endpoints, SDC names that match nothing, illegal macros and
# unconnected supplies stop the flow.
check = mkdir -p build/$(1)/logs && \
        FLOW_HOME=$(FLOW_HOME) STAGE=$(3) ODB=$(results)/$(2) SDC=constraints/$(1).sdc \
        openroad -no_init -exit -threads $(NUM_CORES) -log build/$(1)/logs/check_$(3).log \
        $(FLOW_DIR)/common/check_stage.tcl

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
