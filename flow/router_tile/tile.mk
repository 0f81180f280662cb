# ============================================================================
# tile.mk : tile rules beyond the generic level rules
# ============================================================================
# Included by the Makefile after flow.mk, whose stage, orfs and check
# helpers it uses.

TILE_STAMPS   = build/router_tile/stamps
TILE_RESULTS  = build/router_tile/results/asap7/router_tile
PORT_VIEWS   ?= $(PROJECT)/build/router_port/out/router_port
SWITCH_VIEWS ?= $(PROJECT)/build/router_switch/out/router_switch
TILE_LIBS     = $(PORT_VIEWS)_slow.lib $(SWITCH_VIEWS)_slow.lib
TILE_OR       = openroad -no_init -exit -threads $(NUM_CORES)
TILE_ORFS     = $(call orfs,router_tile,$(LAYOUT_DONT_USE)) SKIP_REPORT_METRICS=1
# The generic check is written for expansion inside eval; called directly,
# its thread count would reach the stage hash as a number (and the command
# as an empty positional parameter), so that a change of NUM_CORES ran the
# tile's stages again. Here the count is left to the shell.
TILE_CHECK    = $(subst \$$$$NUM_CORES,\$$NUM_CORES,$(call check,router_tile,$(1),$(2)))

# Settings and hooks of the stages after placement. The tree's stage takes
# only its own hooks, so that a change to a routing hook runs the global
# route again and not the tree as well.
TILE_CTS_IN  = constraints/router_tile.sdc flow/router_tile/layout.mk flow/common/clock.mk \
               flow/common/clock_tree.tcl flow/common/clock_tree_done.tcl flow/common/route.mk \
               flow/common/final.mk flow/common/stage_report.tcl \
               flow/router_tile/clock_tree.tcl flow/router_tile/clock_tree_done.tcl \
               flow/router_tile/fences.tcl
TILE_LATE_IN = $(TILE_CTS_IN) flow/common/global_route_done.tcl flow/common/final_report.tcl \
               flow/router_tile/final_report.tcl flow/router_tile/global_route_done.tcl \
               flow/router_tile/partition_obstruction.tcl flow/router_tile/detail_route.tcl

.PHONY: views-router_tile cts-router_tile grt-router_tile route-router_tile eco-router_tile final-router_tile \
        study-router_tile study-router_tile-eco pins-router_tile timing-router_tile \
        sources-router_tile image-router_tile-place

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The tile is laid out over the partitions' abstracts, less their M6
# obstruction. New abstracts of either partition change the tile's views
# stamp, so that it is laid out again.
views-router_tile: abstract-router_port abstract-router_switch
	cd $(PROJECT) && mkdir -p $(TILE_STAMPS) build/router_tile/views && \
	tclsh flow/router_tile/routing_view.tcl $(PORT_VIEWS).lef build/router_tile/views/router_port.lef && \
	tclsh flow/router_tile/routing_view.tcl $(SWITCH_VIEWS).lef build/router_tile/views/router_switch.lef && \
	cat build/router_port/stamps/abstract.hash build/router_switch/stamps/abstract.hash \
	  > $(TILE_STAMPS)/views.new && \
	if ! cmp -s $(TILE_STAMPS)/views.new $(TILE_STAMPS)/views.hash; then \
	  rm -f $(TILE_STAMPS)/floorplan.hash; \
	  mv $(TILE_STAMPS)/views.new $(TILE_STAMPS)/views.hash; \
	fi

floorplan-router_tile: views-router_tile

# The views' stamp is an input of the floorplan, so that the stages after it
# run again too. Dropping the floorplan stamp alone gave the floorplan the
# same hash as before, and placement and the tree were taken as unchanged.
floorplan_extra_router_tile = $(TILE_STAMPS)/views.hash

# Partition cells named after their masters once synthesis has derived them
synth_extra_router_tile = flow/router_tile/partition_cells.sh
synth_done_router_tile  = flow/router_tile/partition_cells.sh $(call results,router_tile)/1_2_yosys.v &&

# The checks time paths into and out of the partitions
place-router_tile cts-router_tile grt-router_tile route-router_tile final-router_tile: \
  private export BLOCK_LIBS = $(TILE_LIBS)

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# The partitions' GDS are merged into the tile's at the last step. The
# route check reads the database before filler cells, which only the final
# report joins to the rails.
cts-router_tile: place-router_tile
	$(stage) $(TILE_STAMPS)/cts.hash $(TILE_STAMPS)/place.hash $(TILE_CTS_IN) -- \
	  "$(TILE_ORFS) do-cts && $(call TILE_CHECK,4_cts.odb,cts)"

grt-router_tile: cts-router_tile
	$(stage) $(TILE_STAMPS)/grt.hash $(TILE_STAMPS)/cts.hash $(TILE_LATE_IN) flow/router_tile/fastroute.tcl \
	  flow/router_tile/global_route.tcl -- \
	  "$(TILE_ORFS) do-5_1_grt && $(call TILE_CHECK,5_1_grt.odb,grt)"

route-router_tile: grt-router_tile
	$(stage) $(TILE_STAMPS)/route.hash $(TILE_STAMPS)/grt.hash $(TILE_LATE_IN) -- \
	  "$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	   $(call TILE_CHECK,5_2_route.odb,route)"

# The GDS is merged by the tile's own script, which keeps each partition
# drawn as in its own GDS (merge_gds.py), from the flow's KLayout technology
# file. The technology file's LEF paths count from the DEF's folder, so the
# script runs there.
TILE_KIT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_OBJECTS = build/router_tile/objects/asap7/router_tile/base
TILE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# One repair round on the routed tile (eco.tcl), which writes the final
# stage's first database (6_1_fill.odb) and its SDC in place of the flow's
# fill step. It is a trial stage: final-router_tile goes on from the
# routing stage and writes 6_1_fill.odb anew. The round's first routed
# result (run r30, round 1) gained routing and shorts but lost setup,
# slew and the top layer, so the final stage does not take it yet.
# Run r27 left hold at -75.5 ps at FF on 262 endpoints, clock slew up to
# 233 ps at SS at a balance buffer's two far registers and 83 to 165 ps at
# SS behind the link FIFOs' entry gates, 76 pins over 0.32 ns of slew and
# setup at -89.0 ps. Clock nets over 50 ps at SS are mended, which leaves
# margin for the 60 ps limit at TT: a leaf's far half goes to a copy of
# its driver. In the first routed round of run r30 each half got a buffer
# below the driver instead, and the one of a table-write leaf
# (eco_clkbuf_1, four registers 72 um apart) put 108 ps of cell and 37 ps
# of wire delay at SS into its registers' clock once routed, which set both
# the worst setup (-258.6 ps at SS) and hold (-84.9 ps at FF) of that
# round. The copies have been taken through the global route (no
# overflow), not yet through the detailed route (run r30, trial 9). Repair keeps 5 ps of setup and 3 ps of hold margin. At 10 ps of
# hold margin, 1,245 endpoints missed and repair stopped at its cap of
# 3,354 buffers (RSZ-0060) with -1.7 ps left (trial of run r30); the cap
# is raised to 30% of the instances. The detailed router
# routes the whole tile again in up to 21 rounds (the routing stage's 9
# left 541 markers in run r27, still falling at the last); it stops early
# when no marker is left.
#
# The output ports' hold misses (644 at FF in run r27) come from the
# partitions' clock-to-output at FF against the ports' budget, and are left
# to the partitions' own output budgets: with them, repair added 2,857
# buffers, the global route overflowed, and the detailed router's first
# round left 30,650 markers and its second still 22,258 at 70%, against
# 7,821 and 3,070 after those rounds in the routing stage (trial of run
# r30). In the round's first routed result, with every clock net routed
# again, one output port missed hold at FF (-8.5 ps).
#
# The global route sees the partitions through the routing views that the
# placement and the routing stage's global route used (ECO_ROUTING_VIEWS).
TILE_ECO = LEVEL=router_tile ECO_CLOCK_SLEW=50 ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
           ECO_SETUP_ITERATIONS=800 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=3 ECO_HOLD_BUFFER_PERCENT=30 ECO_HOLD_OUTPUTS=0 \
           ECO_ROUTE_ITERATIONS=20 ECO_ROUTE_ATTEMPTS=4 ECO_PLACE_REACH='60 45' \
           ECO_ROUTING_VIEWS='router_port $(PROJECT)/build/router_tile/views/router_port.lef $(PORT_VIEWS)_slow.lib \
                              router_switch $(PROJECT)/build/router_tile/views/router_switch.lef \
                              $(SWITCH_VIEWS)_slow.lib' \
           ECO_LOG=$(PROJECT)/build/router_tile/logs/asap7/router_tile/base/5_4_eco.log

eco-router_tile: route-router_tile
	$(stage) $(TILE_STAMPS)/eco.hash $(TILE_STAMPS)/route.hash $(TILE_LATE_IN) flow/common/eco.tcl -- \
	  "rm -f $(TILE_RESULTS)/base/6_1_fill.odb && \
	   $(TILE_ECO) $(TILE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	   test -f $(TILE_RESULTS)/base/6_1_fill.odb"

final-router_tile: route-router_tile
	$(stage) $(TILE_STAMPS)/final.hash $(TILE_STAMPS)/route.hash $(TILE_LATE_IN) \
	  flow/router_tile/fill_done.tcl flow/common/route_repair.tcl flow/common/route_extract.tcl \
	  flow/common/sizing.tcl \
	  flow/router_tile/merge_gds.py build/router_port/out/final.gds build/router_switch/out/final.gds -- \
	  "$(TILE_ORFS) POST_DENSITY_FILL_TCL=$(PROJECT)/flow/router_tile/fill_done.tcl do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-klayout_tech do-klayout && \
	   (cd $(TILE_RESULTS)/base && $(TILE_PYTHON) $(PROJECT)/flow/router_tile/merge_gds.py \
	     $(PROJECT)/$(TILE_OBJECTS)/klayout.lyt '' 6_final.def router_tile 6_final.gds 'fake.*' \
	     --kit $(TILE_KIT_GDS) \
	     --partition $(PROJECT)/build/router_port/out/final.gds $(PROJECT)/build/router_switch/out/final.gds \
	     > $(PROJECT)/build/router_tile/logs/merge_gds.log 2>&1) && \
	   $(call TILE_CHECK,6_final.odb,final) && \
	   mkdir -p build/router_tile/out && \
	   cp $(TILE_RESULTS)/base/6_final.odb build/router_tile/out/final.odb && \
	   cp $(TILE_RESULTS)/base/6_final.gds build/router_tile/out/final.gds && \
	   cp $(TILE_RESULTS)/base/6_final.spef build/router_tile/out/final.spef"

# ----------------------------------------------------------------------------
# Global route study
# ----------------------------------------------------------------------------
# The base revision is routed on the placed tile. The ECO revision is laid
# out again from the same netlist with its own pin plan, so that its port
# buffers follow the moved pins. Each writes its channel use, its overflow
# by area and a picture of its congestion.
study-router_tile: place-router_tile
	$(stage) $(TILE_STAMPS)/study.hash $(TILE_STAMPS)/place.hash \
	  flow/router_tile/route_study.tcl flow/router_tile/fastroute.tcl flow/router_tile/congestion_image.py -- \
	  "ODB=$(TILE_RESULTS)/base/3_place.odb OUT=build/router_tile/grt/base PROJECT=$(PROJECT) \
	   $(TILE_OR) -log build/router_tile/logs/grt_base.log flow/router_tile/route_study.tcl && \
	   klayout -zz -rd dump=build/router_tile/grt/base/congestion.txt \
	     -rd png=doc/images/router_tile_congestion.png -rd width=600 -r flow/router_tile/congestion_image.py"

study-router_tile-eco: synth-router_tile views-router_tile
	$(stage) $(TILE_STAMPS)/study_eco.hash $(TILE_STAMPS)/synth.hash \
	  $(patsubst $(PROJECT)/%,%,$(call layout_in,router_tile)) -- \
	  "mkdir -p $(TILE_RESULTS)/eco build/router_tile/logs && \
	   cp $(TILE_RESULTS)/base/1_2_yosys.v $(TILE_RESULTS)/base/clock_period.txt $(TILE_RESULTS)/eco/ && \
	   cp constraints/router_tile.sdc $(TILE_RESULTS)/eco/1_2_yosys.sdc && \
	   $(call orfs,router_tile,$(LAYOUT_DONT_USE)) FLOW_VARIANT=eco \
	     FOOTPRINT_TCL=$(FLOW_DIR)/router_tile/pins_eco.tcl do-1_synth do-floorplan do-place && \
	   ODB=$(TILE_RESULTS)/eco/3_place.odb OUT=build/router_tile/grt/eco PROJECT=$(PROJECT) \
	   $(TILE_OR) -log build/router_tile/logs/grt_eco.log flow/router_tile/route_study.tcl && \
	   klayout -zz -rd dump=build/router_tile/grt/eco/congestion.txt \
	     -rd png=doc/images/router_tile_congestion_eco.png -rd width=600 -r flow/router_tile/congestion_image.py"

# Pin orders of both revisions, for the hand-off
pins-router_tile: study-router_tile study-router_tile-eco
	cd $(PROJECT) && \
	ODB=$(TILE_RESULTS)/base/3_place.odb REVISION=base OUT=runs/r11_pin_orders.rst \
	  $(TILE_OR) flow/router_tile/pin_order.tcl && \
	ODB=$(TILE_RESULTS)/eco/3_place.odb REVISION=eco OUT=runs/r11_pin_orders.rst \
	  $(TILE_OR) flow/router_tile/pin_order.tcl

# ----------------------------------------------------------------------------
# Reports of the placed tile
# ----------------------------------------------------------------------------
timing-router_tile: place-router_tile
	cd $(PROJECT) && mkdir -p build/router_tile/reports && \
	ODB=build/router_tile/out/placed.odb BLOCK_LIBS="$(TILE_LIBS)" PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	  $(TILE_OR) -log build/router_tile/reports/timing_place.log flow/router_tile/timing.tcl

# Bump feed points for the [power] table of the sign-off configuration
sources-router_tile: place-router_tile
	cd $(PROJECT) && ODB=build/router_tile/out/placed.odb OUT=build/router_tile/out/power_sources.toml \
	  PROJECT=$(PROJECT) $(TILE_OR) flow/router_tile/bumps.tcl

image-router_tile-place: place-router_tile
	cd $(PROJECT) && ODB=build/router_tile/out/placed.odb DUMP=build/router_tile/out/placed.txt \
	  openroad -no_init -exit $(FLOW_DIR)/common/layout_dump.tcl && \
	  klayout -zz -rd dump=build/router_tile/out/placed.txt -rd png=doc/images/router_tile_place.png \
	  -rd width=800 -r $(FLOW_DIR)/common/layout_image.py
