# ============================================================================
# fastroute.tcl : tile global routing layers
# ============================================================================

# The router closes the top routing layer over any block whose obstructions
# reach the layer below it, which would shut M7 over the partitions. M8 is
# therefore named as the top layer and given no capacity, so that M7 stays
# open over the partitions and M8 carries no signal. The layers are set
# before their adjustments, which they would otherwise clear.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M8-M8 1.0

# M7 is derated by 0.10 only. Over a partition it carries nothing but
# straight runs between the grid's straps, and 0.25 left the router 6 of
# the 8 or 9 tracks of a GCell there, which sent the N and S links through
# the channels at their corners. With 0.10 it has 7 or 8.
set_global_routing_layer_adjustment M7-M7 0.10
