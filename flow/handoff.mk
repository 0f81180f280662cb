# ============================================================================
# handoff.mk : hand-off views of every level and revision
# ============================================================================
# Included by the Makefile after the ECO revision, whose final stages the
# ECO views follow.

HANDOFF_OUT     = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift
HANDOFF_SCRIPTS = flow/common/abstract.tcl flow/common/handoff_views.tcl flow/common/handoff.tcl \
                  flow/common/handoff_readme.rst scripts/handoff_check.py /opt/signoff/sdc.tcl
PYTHON         ?= python3

.PHONY: handoff handoff-eco handoff-pin-order $(addprefix handoff-,$(LEVELS)) $(addprefix handoff-eco-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))

handoff-eco: $(addprefix handoff-eco-,$(LEVELS))

# ----------------------------------------------------------------------------
# Views of one level and revision
# ----------------------------------------------------------------------------
# Arguments: level, revision (base or eco), upstream target, its stamp and
# the views of the partitions inside the level. The database, its GDS and
# SPEF, the partitions' models and the scripts are hashed by content.
handoff_target   = handoff$(if $(filter eco,$(2)),-eco)-$(1)
handoff_database = build/$(1)/$(if $(filter eco,$(2)),eco,out)
handoff_label    = $(if $(filter eco,$(1)),ECO,base)
handoff_folder   = $(HANDOFF_OUT)/$(2)/$(1)
handoff_in       = $(addprefix $(call handoff_database,$(1),$(2))/,final.odb final.gds final.spef) \
                   constraints/$(1).sdc $(HANDOFF_SCRIPTS) \
                   $(foreach view,$(3),$(foreach corner,$(HANDOFF_CORNERS),$(view)_$(corner).lib))

# The platform has one set of extraction rules, which the final stage used,
# so every corner's SPEF is that stage's.
define handoff_rules
$(call handoff_target,$(1),$(2)): $(3)
	$(stage) build/$(1)/stamps/handoff_$(2).hash $(4) $(call handoff_in,$(1),$(2),$(5)) -- \
	  "rm -rf $(call handoff_folder,$(1),$(2)) && mkdir -p $(call handoff_folder,$(1),$(2)) build/$(1)/logs && \
	   cp $(call handoff_database,$(1),$(2))/final.gds $(call handoff_folder,$(1),$(2))/$(1).gds && \
	   for corner in $(HANDOFF_CORNERS); do \
	     cp $(call handoff_database,$(1),$(2))/final.spef $(call handoff_folder,$(1),$(2))/$(1)_\$$$$corner.spef && \
	     LEVEL=$(1) STAGE=final CORNER=\$$$$corner RESULTS=$(call handoff_database,$(1),$(2)) \
	     OUT=$(call handoff_folder,$(1),$(2)) BLOCK_VIEWS='$(5)' PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	     openroad -no_init -exit -threads \$$$$NUM_CORES -log build/$(1)/logs/handoff_$(2)_\$$$$corner.log \
	     $(FLOW_DIR)/common/handoff_views.tcl || exit 1; \
	   done && \
	   for mode in $(HANDOFF_MODES); do \
	     LEVEL=$(1) SIGNOFF_MODE=\$$$$mode DATABASE=$(call handoff_database,$(1),$(2)) \
	     OUT=$(call handoff_folder,$(1),$(2)) BLOCK_VIEWS='$(5)' PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	     openroad -no_init -exit -threads \$$$$NUM_CORES -log build/$(1)/logs/handoff_$(2)_\$$$$mode.log \
	     $(FLOW_DIR)/common/handoff.tcl || exit 1; \
	   done && \
	   sed -e '1,5d' -e 's/@LEVEL@/$(1)/g' -e 's/@REVISION@/$(call handoff_label,$(2))/g' \
	     -e 's/@TARGET@/$(call handoff_target,$(1),$(2))/g' flow/common/handoff_readme.rst \
	     > $(call handoff_folder,$(1),$(2))/README.rst && \
	   $(PYTHON) scripts/handoff_check.py --level $(1) --dir $(call handoff_folder,$(1),$(2)) \
	     $(foreach view,$(5),--block-lib $(view)_typical.lib)"
endef

# ----------------------------------------------------------------------------
# Base revision
# ----------------------------------------------------------------------------
$(foreach level,$(PARTITIONS),$(eval $(call handoff_rules,$(level),base,views-$(level),build/$(level)/stamps/views.hash,)))

$(eval $(call handoff_rules,router_tile,base,final-router_tile,$(TILE_STAMPS)/final.hash,$(PORT_VIEWS) $(SWITCH_VIEWS)))

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The partitions' ECO folders hold the base's databases and views, so their
# ECO hand-off matches the base's.
$(foreach level,$(PARTITIONS),$(eval $(call handoff_rules,$(level),eco,eco-final-$(level),build/$(level)/stamps/eco_final.hash,)))

$(eval $(call handoff_rules,router_tile,eco,eco-final-router_tile,$(TILE_STAMPS)/eco_final.hash,$(foreach level,$(PARTITIONS),build/$(level)/eco/$(level))))

# ----------------------------------------------------------------------------
# Tile pin orders
# ----------------------------------------------------------------------------
# Both revisions in one committed document. pin_order.tcl writes its tables
# under the heading of its run record, which is replaced here and not in
# the script: the script is an input of the tile's floorplan, and a change
# to it would lay the tile out again.
PIN_ORDER_TABLES = build/router_tile/pin_order.rst

handoff-pin-order: final-router_tile eco-final-router_tile
	cd $(PROJECT) && \
	ODB=build/router_tile/out/final.odb REVISION=base OUT=$(PIN_ORDER_TABLES) \
	  $(TILE_OR) flow/router_tile/pin_order.tcl && \
	ODB=build/router_tile/eco/final.odb REVISION=eco OUT=$(PIN_ORDER_TABLES) \
	  $(TILE_OR) flow/router_tile/pin_order.tcl && \
	{ sed '1,5d' flow/router_tile/pin_order_head.rst && echo && \
	  sed -n '/^Base revision$$/,$$p' $(PIN_ORDER_TABLES) | \
	  sed -e 's/^Base revision$$/1.1 Base revision/' -e 's/^ECO revision$$/1.2 ECO revision/' \
	      -e 's/^--*$$/&----/'; } > doc/pin_order.rst
