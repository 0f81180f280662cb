# ============================================================================
# config.mk : tile top level design and synthesis settings
# ============================================================================

export DESIGN_NAME     = router_tile
export DESIGN_NICKNAME = router_tile

# The tile's own scripts
TILE_DIR ?= $(PROJECT)/flow/router_tile

include $(PROJECT)/flow/common/platform.mk

# The partitions' RTL is read for their ports only: synthesis keeps them as
# black boxes, which the layout replaces by their abstracts. Elaboration
# still needs both SRAMs' views.
export VERILOG_FILES = $(PROJECT)/rtl/router_tile.v \
                       $(PROJECT)/rtl/ahb_regs.v \
                       $(PROJECT)/rtl/sideband_config.v \
                       $(PROJECT)/rtl/sideband_unit.v \
                       $(PROJECT)/rtl/async_fifo.v \
                       $(PROJECT)/rtl/message_dispatch.v \
                       $(PROJECT)/rtl/link_manager.v \
                       $(PROJECT)/rtl/recompute_engine.v \
                       $(PROJECT)/rtl/distance_update.v \
                       $(PROJECT)/rtl/reset_sync.v \
                       $(PROJECT)/rtl/sync_bit.v \
                       $(PROJECT)/rtl/table_ram.v \
                       $(PROJECT)/rtl/clock_gate.v \
                       $(PROJECT)/rtl/router_port.v \
                       $(PROJECT)/rtl/crc16.v \
                       $(PROJECT)/rtl/input_unit.v \
                       $(PROJECT)/rtl/route_select.v \
                       $(PROJECT)/rtl/buffer_ram.v \
                       $(PROJECT)/rtl/router_switch.v \
                       $(PROJECT)/rtl/crossbar.v \
                       $(PROJECT)/rtl/switch_allocator.v \
                       $(PROJECT)/rtl/credit_counter.v \
                       $(PROJECT)/rtl/rr_arbiter.v \
                       $(PROJECT)/rtl/route_queue.v \
                       $(PROJECT)/rtl/flit_queue.v \
                       $(PROJECT)/rtl/output_markers.v
export SDC_FILE         = $(PROJECT)/constraints/router_tile.sdc
# The tile passes NUM_VCS, so its partitions are derived modules by the time
# they are made black boxes
export SYNTH_BLACKBOXES = router_port router_switch *router_port?NUM_VCS=* *router_switch?NUM_VCS=*

# ----------------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------------
export PORT_VIEWS   = $(PROJECT)/build/router_port/out/router_port
export SWITCH_VIEWS = $(PROJECT)/build/router_switch/out/router_switch

# The tile reads them without their M6 obstruction, which floorplan.tcl
# replaces by a routing blockage
export ROUTING_VIEWS ?= $(PROJECT)/build/router_tile/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(ROUTING_VIEWS)/router_port.lef $(ROUTING_VIEWS)/router_switch.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

include $(TILE_DIR)/layout.mk
