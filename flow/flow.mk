# ============================================================================
# flow.mk : implementation targets for every level
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT   := $(patsubst %/,%,$(dir $(FLOW_DIR)))
NUM_CORES ?= 8

# Thread counts reach the tools through the environment, so that they stay
# out of the stage hashes
export NUM_CORES

LEVELS := router_port router_switch router_tile

# ----------------------------------------------------------------------------
# ORFS invocation
# ----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, so synthesis maps every register to DFFHQN,
# which the floorplan swaps for SDFH. After that swap the SDFH sizes are free.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_*

# A level whose flow/LEVEL/late.mk sets HOLD_DELAY_CELLS = 1 has the kit's
# delay cells (HB1xp67 to HB4xp67) free from the clock tree step on, so that
# hold repair takes one delay cell where it took up to four BUFx2. The other
# xp cells stay barred, as the platform has them.
XP_BARRED := $(addsuffix _ASAP7*,A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 \
               AOI221xp5 AOI222xp33 AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 \
               AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 \
               HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 \
               NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 \
               NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 \
               OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 \
               OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33 XNOR2xp5 \
               XOR2xp5)
LATE_DONT_USE_DELAY := *x1p*_ASAP7* $(XP_BARRED) SDFL* ICG* DFFHQx4_*
late_settings  = $(wildcard flow/$(1)/late.mk)
late_dont_use  = $(if $(shell grep -s '^HOLD_DELAY_CELLS *= *1' $(FLOW_DIR)/$(1)/late.mk),$(LATE_DONT_USE_DELAY),$(LAYOUT_DONT_USE))

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
       WORK_HOME=$(PROJECT)/build/$(1) \
       PROJECT=$(PROJECT) \
       DONT_USE_CELLS='$(2)'

results = build/$(1)/results/asap7/$(1)/base

# Database that check-floorplan holds to the targets: placed or gplaced
CHECK_STAGE ?= placed
stamps  = build/$(1)/stamps
stage   = cd $(PROJECT) && $(FLOW_DIR)/common/run_stage.sh

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# Scripts of the later stages are left out of the layout inputs, so that a
# change to them restarts the flow at their own stage.
late_tcl     = $(addprefix $(PROJECT)/flow/common/,abstract.tcl layout_dump.tcl clock_tree.tcl \
                 clock_balance.tcl clock_tree_done.tcl global_route_done.tcl detail_route.tcl eco.tcl final_report.tcl \
                 stage_report.tcl handoff.tcl handoff_views.tcl) \
               $(wildcard $(PROJECT)/flow/*/global_route.tcl) \
               $(wildcard $(PROJECT)/flow/*/global_route_done.tcl) \
               $(PROJECT)/flow/common/route_repair.tcl $(PROJECT)/flow/common/route_extract.tcl $(PROJECT)/flow/common/sizing.tcl \
               $(wildcard $(PROJECT)/flow/*/fill_done.tcl) \
               $(wildcard $(PARTITIONS:%=$(PROJECT)/flow/%/clock_tree_done.tcl)) \
               $(addprefix $(PROJECT)/flow/router_tile/,clock_tree.tcl clock_tree_done.tcl fences.tcl \
                 final_report.tcl partition_obstruction.tcl detail_route.tcl)
rtl_of       = $(patsubst $$(PROJECT)/%,%,$(shell test -f $(FLOW_DIR)/$(1)/config.mk && sed -n 's/.*\($$(PROJECT)\/rtl\/[A-Za-z0-9_]*\.v\).*/\1/p' $(FLOW_DIR)/$(1)/config.mk))
synth_in     = $(call rtl_of,$(1)) flow/$(1)/config.mk flow/common/platform.mk
layout_in    = constraints/$(1).sdc flow/$(1)/layout.mk flow/common/layout.mk \
               $(filter-out $(late_tcl),$(wildcard $(PROJECT)/flow/common/*.tcl $(PROJECT)/flow/$(1)/*.tcl))
cts_in       = constraints/$(1).sdc flow/common/clock.mk \
               flow/common/clock_tree.tcl flow/common/clock_balance.tcl flow/common/clock_tree_done.tcl \
               flow/common/stage_report.tcl $(call late_settings,$(1))$(if \
               $(call level_hook,$(1),clock_tree_done), $(call level_hook,$(1),clock_tree_done))
grt_in       = flow/common/route.mk flow/common/global_route_done.tcl flow/common/stage_report.tcl$(if \
               $(call level_hook,$(1),global_route), $(call level_hook,$(1),global_route))$(if \
               $(call level_hook,$(1),global_route_done), flow/common/sizing.tcl $(call level_hook,$(1),global_route_done))
route_in     = flow/common/route.mk flow/common/detail_route.tcl
final_in     = flow/common/final.mk flow/common/final_report.tcl flow/common/stage_report.tcl$(if \
               $(call level_hook,$(1),fill_done), flow/common/route_repair.tcl flow/common/route_extract.tcl flow/common/sizing.tcl \
               $(call level_hook,$(1),fill_done))
views_in     = constraints/$(1).sdc flow/common/abstract.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
define level_rules
.PHONY: synth-$(1) floorplan-$(1) gplace-$(1) place-$(1) abstract-$(1) check-floorplan-$(1) image-$(1)

synth-$(1):
	$(stage) $(stamps)/synth.hash - $(call synth_in,$(1)) $$(synth_extra_$(1)) -- \
	  "$(call orfs,$(1),$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys && \
	   $$(synth_done_$(1)) mkdir -p build/$(1)/out && cp $(results)/1_2_yosys.v build/$(1)/out/synth.v && \
	   sha256sum < build/$(1)/out/synth.v | cut -c1-64 > $(stamps)/netlist.hash"

# The floorplan follows the netlist's content and the settings, so that an
# RTL change that leaves the netlist as it was stops at synthesis.
floorplan-$(1): synth-$(1)
	$(stage) $(stamps)/floorplan.hash $(stamps)/netlist.hash flow/$(1)/config.mk flow/common/platform.mk \
	  $(patsubst $(PROJECT)/%,%,$(call layout_in,$(1))) \
	  $$(floorplan_extra_$(1)) -- \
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

check-floorplan-$(1):
	cd $(PROJECT) && LEVEL=$(1) ODB=build/$(1)/out/$(CHECK_STAGE).odb SETTINGS=flow/$(1)/layout.mk \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

image-$(1):
	cd $(PROJECT) && ODB=build/$(1)/out/$(call image_stage,$(1)).odb DUMP=build/$(1)/out/image.txt \
	  openroad -no_init -exit $(FLOW_DIR)/common/layout_dump.tcl && \
	  klayout -zz -rd dump=build/$(1)/out/image.txt -rd png=doc/images/$(1).png -rd width=800 \
	  -r $(FLOW_DIR)/common/layout_image.py
endef

# Views of a placed level that is not a partition
define placed_views_rules
abstract-$(1): place-$(1)
	$(stage) $(stamps)/abstract.hash $(stamps)/place.hash constraints/$(1).sdc flow/common/abstract.tcl -- \
	  "for corner in slow fast typical; do \
	     LEVEL=$(1) STAGE=3_place CORNER=\$$$$corner RESULTS=$(results) OUT=build/$(1)/out \
	     PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	     openroad -no_init -exit -threads \$$$$NUM_CORES -log build/$(1)/logs/abstract_\$$$$corner.log \
	     $(FLOW_DIR)/common/abstract.tcl || exit 1; \
	   done"
endef

# ----------------------------------------------------------------------------
# Partition stages after placement
# ----------------------------------------------------------------------------
# Each stage keeps the ORFS databases of its steps and its logs. The views
# are written from the final database, one corner a session, and the tile
# reads them from build/LEVEL/out. abstract-LEVEL stands for them there.
PARTITIONS  := router_port router_switch
image_stage  = final
late_orfs    = $(call orfs,$(1),$(call late_dont_use,$(1))) SKIP_REPORT_METRICS=1

# Hooks of a single step go on that step's command line, so that a change
# to them restarts the flow at that step and not at the settings' first
# reader. A level's own hook is flow/LEVEL/STEP.tcl, if it has one.
level_hook   = $(patsubst $(PROJECT)/%,%,$(wildcard $(PROJECT)/flow/$(1)/$(2).tcl))
hook_setting = $(if $(call level_hook,$(1),$(2)), $(3)=$(PROJECT)/$(call level_hook,$(1),$(2)))

define partition_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1)

cts-$(1): place-$(1)
	$(stage) $(stamps)/cts.hash $(stamps)/place.hash $(call cts_in,$(1)) -- \
	  "$(call late_orfs,$(1))$(call hook_setting,$(1),clock_tree_done,POST_CTS_TCL) do-cts && \
	   $(call check,$(1),4_cts.odb,cts)"

grt-$(1): cts-$(1)
	$(stage) $(stamps)/grt.hash $(stamps)/cts.hash $(call grt_in,$(1)) -- \
	  "$(call late_orfs,$(1))$(call hook_setting,$(1),global_route,PRE_GLOBAL_ROUTE_TCL)$(call hook_setting,$(1),global_route_done,POST_GLOBAL_ROUTE_TCL) do-5_1_grt && \
	   $(call check,$(1),5_1_grt.odb,grt)"

# The check reads the database before filler cells, which only the final
# report joins to the rails
route-$(1): grt-$(1)
	$(stage) $(stamps)/route.hash $(stamps)/grt.hash $(call route_in,$(1)) -- \
	  "$(call late_orfs,$(1)) PRE_DETAIL_ROUTE_TCL=$(PROJECT)/flow/common/detail_route.tcl \
	   do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	   $(call check,$(1),5_2_route.odb,route)"

final-$(1): route-$(1)
	$(stage) $(stamps)/final.hash $(stamps)/route.hash $(call final_in,$(1)) -- \
	  "$(call late_orfs,$(1))$(call hook_setting,$(1),fill_done,POST_DENSITY_FILL_TCL) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	   $(call check,$(1),6_final.odb,final) && \
	   mkdir -p build/$(1)/out && \
	   cp $(results)/6_final.odb build/$(1)/out/final.odb && \
	   cp $(results)/6_final.gds build/$(1)/out/final.gds && \
	   cp $(results)/6_final.spef build/$(1)/out/final.spef"

views-$(1): final-$(1)
	$(stage) $(stamps)/views.hash $(stamps)/final.hash $(call views_in,$(1)) -- \
	  "for corner in slow fast typical; do \
	     LEVEL=$(1) STAGE=6_final CORNER=\$$$$corner RESULTS=$(results) OUT=build/$(1)/out \
	     PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	     openroad -no_init -exit -threads \$$$$NUM_CORES -log build/$(1)/logs/views_\$$$$corner.log \
	     $(FLOW_DIR)/common/abstract.tcl || exit 1; \
	   done"

abstract-$(1): views-$(1)
	cp $(stamps)/views.hash $(stamps)/abstract.hash
endef

# ----------------------------------------------------------------------------
# Checks after each stage
# ----------------------------------------------------------------------------
# Unconstrained endpoints, SDC names that match nothing, illegal macros and
# unconnected supplies stop the flow.
check = mkdir -p build/$(1)/logs && \
        FLOW_HOME=$(FLOW_HOME) STAGE=$(3) ODB=$(results)/$(2) SDC=constraints/$(1).sdc \
        openroad -no_init -exit -threads \$$$$NUM_CORES -log build/$(1)/logs/check_$(3).log \
        $(FLOW_DIR)/common/check_stage.tcl

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(filter-out $(PARTITIONS),$(LEVELS)),$(eval $(call placed_views_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))
