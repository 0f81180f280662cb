# ============================================================================
# global_route.tcl : switch routing layer adjustments
# ============================================================================
# The table macros block M2 to M4 over 42 of the core's 76 um, and the
# crossbar's traffic must cross them. At the platform's 0.25 on every layer
# global routing overflowed 1,400 to 1,800 times (run r03), and with 0.10
# on M4 and M5 and 0.05 on M6 still 50 to 80 times, all over the tables,
# where only M6 runs across. M4 to M6 carry no pin access and are derated
# less.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.00
