..
   ===========================================================================
   r10_tile_route_study.rst : global route of the tile in both pin plans
   ===========================================================================

==============================================
Run r10: Global Route Study of the Tile
==============================================

The tile was placed and globally routed in the base and the ECO pin plan, with
the partitions as abstracts, to settle the partition outlines and the switch's
pins before they were frozen, and then the top's own pins and port buffers.
Each step below was judged at global route of the top (``make
study-router_tile`` and ``make study-router_tile-eco``, which run
``flow/router_tile/route_study.tcl``): the router's overflow, the channel use
of each bus, the overflow by area and a picture of the congested GCells.
The partitions were stand-ins taken from their own floorplans with the new
outlines (an abstract with every layer up to M6 blocked), so the figures are
estimates until the tile is routed over the partitions' final views. Steps 5
to 8 were run on the netlist and abstracts of step 2, so that they compare
with it directly.

1. Starting point
=================

With the first plan (ports of 101.898 x 55.62 um and a 6 um channel between
them) the router gave up with 26,403 overflowing GCell edges in the base plan
after 50 rounds and 30,312 in the ECO plan after 10. Most of it lay on M7 over
``u_port_s`` and ``u_port_w``, where the S link and the whole local bus (1,186
wires) came down in about 95 um, against 11.7 tracks a um. The switch's
``local_out`` group stood over the S link group of ``u_port_s``, so that the
ECO's local bus and the S link met in the south channel.

2. Changes
==========

The steps were taken in this order, each on both plans. Only step 1 moved
partition outlines and switch pins. The later steps changed the top alone.

==  ===================================================================  ================================
#   Change                                                               Files
==  ===================================================================  ================================
1   Ports narrowed to 85.05 x 66.69 um at the same core area, and a      ``flow/common/plan.tcl``,
    40 um central region between the two ports of each row. The          ``flow/router_tile/tile.tcl``,
    switch's ``local_out`` group moved from 96.0 to 132.8 um, east of    ``flow/router_tile/pins.tcl``
    the S link group. The N and S links use bands that reach over the
    port and into the region.
2   Port buffers of the N and S edges placed at their pins, and those    ``flow/router_tile/``
    of the local port under the drop of their group. Soft blockages      ``global_place_done.tcl``,
    kept the top's logic out of the channels and region mouths.          ``floorplan.tcl``
3   No rows in the channels and central regions: the top's logic         ``flow/router_tile/``
    stands in the west and east regions, and no rail via stacks          ``floorplan.tcl``
    narrow the channels.
4   M7 keeps 10% of its tracks instead of 25%, band widths set for       ``flow/router_tile/``
    80% of M7 over the ports.                                            ``fastroute.tcl``, ``pins.tcl``
5   N and S bands centred on their port's link group, 29 um to each      ``flow/router_tile/pins.tcl``
    side of its middle (S 107.6 to 165.6 um, N 44.6 to 102.6 um). In
    the ECO plan ``local_out`` and ``local_in`` share the rest of the
    south edge.
6   Step 5, with the local port's pin and buffer bands widened from      ``flow/router_tile/pins.tcl``,
    25 to 32 um, so that each group's 277 wires come down over their     ``global_place_done.tcl``
    port within M7's tracks.
7   The N and S bands of step 2, with the local bands of step 6.         ``flow/router_tile/pins.tcl``,
                                                                         ``global_place_done.tcl``
8   Step 7, with the N and S bands moved 5 um towards the central        ``flow/router_tile/pins.tcl``
    region: 35 um in the region and 30 um over the port (S 90.1 to
    155.0 um, N 55.1 to 120.0 um).
==  ===================================================================  ================================

3. Results
==========

The table gives the router's total overflow (GCell edges, after 50 rounds
for step 0, 10 for step 1 and 15 after that) and the busiest bus in a
channel, as the share of the channel's horizontal tracks after the 0.25
adjustment (481 in a 10 um channel, 245 in the 5 um north strip). WNS is
the placed tile's at SS in ``func``, after the setup repair of placement.

=====  ==========  ==========  ===================================  ========  ===============
Step   Base        ECO         Busiest bus (base)                   WNS (ps)  Wire length (um)
=====  ==========  ==========  ===================================  ========  ===============
0      26,403      30,312      ``n_link``, north channel, 70%       -2.3      498,855
1      16,925      19,474      ``n_link``, north strip, 113%        -1.0      517,192
2      10,654      11,379      ``n_link``, north strip, 87%         -49.2     545,452
3      10,834      11,708      ``s_link``, south channel, 89%       -156.4    567,669
4      13,408      not run     ``s_link``, south channel, 88%       -141.7    583,422
5      13,574      13,627      ``n_link``, north strip, 100%        -55.7     559,079
6      13,186      13,309      ``n_link``, north strip, 100%        -53.4     562,417
7      10,421      11,180      ``s_link``, south channel, 87%       -51.5     549,047
8      10,147      9,952       ``s_link``, south channel, 88%       -49.1     542,852
=====  ==========  ==========  ===================================  ========  ===============

The busiest buses of steps 2 and 5 to 8 in both plans are given below, as
the peak count of a bus's nets across one cut of a channel and its share of
the channel's tracks. The ECO plan's ``local_in`` in the south strip counts
both legs of its port buffers at the east end of their band.

====  ====  ==================  ==================  ==================  ==================
Step  Plan  ``s_link``          ``n_link``          ``n_link``          ``local_in``
            south channel       north channel       north strip         south strip
====  ====  ==================  ==================  ==================  ==================
2     base  409 (85%)           360 (75%)           213 (87%)           218 (45%)
2     ECO   410 (85%)           360 (75%)           211 (86%)           479 (100%)
5     base  393 (82%)           341 (71%)           244 (100%)          216 (45%)
5     ECO   393 (82%)           343 (71%)           247 (101%)          479 (100%)
6     base  400 (83%)           340 (71%)           244 (100%)          219 (46%)
6     ECO   396 (82%)           341 (71%)           244 (100%)          486 (101%)
7     base  417 (87%)           361 (75%)           214 (87%)           218 (45%)
7     ECO   410 (85%)           359 (75%)           209 (85%)           484 (101%)
8     base  424 (88%)           377 (78%)           180 (73%)           217 (45%)
8     ECO   413 (86%)           363 (75%)           164 (67%)           485 (101%)
====  ====  ==================  ==================  ==================  ==================

The placed ECO tile's WNS was -54.7 ps in step 5, -58.4 ps in step 6,
-51.1 ps in step 7 and -59.7 ps in step 8, against -47.7 ps in step 2.

Step 5 added about 3,000 edges in both plans. The overflow that grew is
vertical, over ``u_port_s`` east of the S link group (``x`` 140 to 210 um),
5,678 edges in the base plan against 2,580 in step 2. Centring put about 100
more S link pins over the port, whose only open layer is M7, and the
``local_out`` wires come down over the same stretch. The S link still
crossed the south channel 393 times at the group's west corner, because the
bits that found no M7 track over the port came down through the region and
returned along the south strip. The channel's share on each side of the
group is therefore not what limits the S link: M7 over the port is.

Step 6 gained about 400 edges on step 5 in both plans, most of it in the
ECO plan over ``u_port_w`` (660 to 376 edges of horizontal overflow), where
fewer ``local_in`` wires turned along the south strip beside the region.
Step 7 kept that gain on the bands of step 2. Step 8 took M7 over the ports
further: the vertical overflow over ``u_port_s`` fell to 1,736 edges (base)
and 2,036 (ECO), the north strip's N link from 87% to 73% and 67%, and the
ECO plan's total by 13% on step 2. The S link's turn at its group's west
corner grew to 88% of the south channel, and the south channel's own
overflow from 675 to 815 edges (base). Step 8 is the plan of
``flow/router_tile/pins.tcl`` and ``global_place_done.tcl`` now, and the
pin orders of run r11 are those of its placed tiles.

The setup repair after placement had cloned two to six gates a run (buffers
and AND gates, no clock gate), because the flow passes ``SKIP_GATE_CLONING``
to the floorplan, clock tree and route stages only. The tile's placement
hook, ``flow/router_tile/place_done.tcl``, now gives that repair
``-skip_gate_cloning``. The ECO plan of step 7 and both plans of step 8 ran with it and cloned
nothing.

The tile of run r12, placed with the plan of step 2 and given its clock
tree, routed with 11,954 overflowing edges (566,944 um of wire), the S link
at 81% of the south channel and the N link at 74% of the north channel.

The ECO run of step 4 stopped in detailed placement (DPL-0036): with no rows
in the channels, a repair buffer over the middle of the switch lay more than
the legalizer's 27 um from any row. The rows were put back under soft
blockages.

.. image:: ../doc/images/router_tile_congestion.png
   :width: 45%

.. image:: ../doc/images/router_tile_congestion_eco.png
   :width: 45%

The pictures show the congested GCells of step 8, base plan left and ECO
plan right.

4. What is left
===============

Neither plan routes without overflow, so review item R2 is not met. In step
8 the remaining overflow sits where it did in step 2: the corner of the
south channel at the S link group (``x`` 120 to 135 um), the corner of the
north channel at the N link group (``x`` 75 to 90 um), the south strip at
both sides of the south region, and M7 over ``u_port_s`` east of the S link
group. About half of it (5,304 edges of 10,147 in the base plan) lies in
GCells with no horizontal capacity at all, over the partitions next to the
central regions and the switch's edges, where the router puts the turns
that the channels cannot take.

The S link and the N link still take 86 to 88% and 75 to 78% of their
channels at the group's corner. Steps 5 to 8 show that the two limits trade
against each other: pins over the port are bounded by M7, about 10.6 tracks
a um after the adjustment and the straps, and pins in the region by the
channel at the group's corner. With 636 pins in each band and 584 bits
leaving a 21 um group, no band of top pins keeps both under 60%. What is
left needs more room at the corners (a wider south channel or north strip
in the tile's rows, or routing over the partitions above M7), not other pin
positions.

The ECO plan's ``local_in`` reads 101% of the south strip at the east end of
its buffer band, where the cut counts both legs of the port buffers; the
sideways leg alone is 277 wires, 58% of the strip.

5. Not checked
==============

The partitions were abstracts with every layer up to M6 blocked, written
from their floorplans, and the tile's own netlist was the one synthesised
before the partitions' last changes. Detailed routing of the study runs was
not tried.
