..
   ===========================================================================
   r14_tile_route_plan.rst : tile global route plan in both pin plans
   ===========================================================================

=============================================
Run r14: Global Route Plan of the Tile
=============================================

The tile's global route was studied again in the base and the ECO pin plan,
starting from step 8 of run r10. Each step was judged as in run r10: the tile
was placed with ORFS in a scratch copy of the flow and globally routed by
``flow/router_tile/route_study.tcl`` with 15 rounds against congestion, which
gives the router's overflow, the channel use of each bus, the overflow by area
and a picture of the congested GCells. WNS is the placed tile's at SS in
``func``, after the setup repair of placement. Every step used the tile
netlist of run r10. The partitions were stand-in abstracts taken from their
own ORFS floorplans with the pin plan of the step, with every layer up to M6
blocked, and the timing views of run r10. Steps 13 to 17 kept the pins of
step 7 and placed the top's own logic by block.

1. The router's view of M7 over the partitions
==============================================

In step 8 of run r10, 5,304 of the 10,147 overflowing GCell edges of the base
plan were horizontal edges without capacity over the partitions. They did not
come from the access to the partitions' pins. Only 3% of them lay in the GCell
row that holds the pins, 37% lay 0.6 to 3 um inside a partition, 51% 3 to
10 um and 9% deeper, and the vertical overflow of the pin rows was below 200
edges. The nets in those GCells were the N link over ``u_port_n`` (74% of
them), the S link over ``u_port_s`` (64%), the local bus over ``u_port_w``
(99%) and, along the switch's edges, 66 long nets of the top's own logic. They
are each link's turn at its corner, which the router spread over the
partitions beside a full channel. The GCell grid (0.57 um from the die's
origin) does not cause them. ``global_route -grid_origin {0 310}``, which
puts the south row's port edges on GCell boundaries, is accepted and reported
(GRT-0023), but its grid and result were identical to the unshifted run, so
the grid could not be moved.

The corners are full because the router gives M7 over a partition less than
half of its tracks. Its resource table for the placed tile of step 5 reads::

    [INFO GRT-0053] Routing resources analysis:
              Routing      Original      Derated      Resource
    Layer     Direction    Resources     Resources    Reduction (%)
    M7         Vertical       808385        574307          28.96%

A GCell over a partition, where M7 is the only open layer, had a vertical
capacity of 3, or 4 without the 0.25 adjustment, against 8.9 M7 tracks in a
0.57 um GCell. The tile's supply grid was not the cause: without it the
capacity stayed at 4. With the M6 obstruction taken out of the partitions'
abstracts and M6 closed over each partition by a routing blockage of the same
outline instead, M7 has 1,326,365 original resources and a GCell over a
partition has 9, while M6 stays closed (442,478 original resources against
427,798, the difference being the SRAM's outline). The router thus removes
about half of M7 over any block whose obstructions reach M6, although the
partitions route up to M6 only. Run r10 counted 10.6 M7 tracks a um over a
port after the adjustment and the straps, but the router saw 5.3.

The tile therefore reads the partitions' abstracts without their M6
obstruction, written by ``flow/router_tile/routing_view.tcl``, and
``flow/router_tile/fastroute.tcl`` closes M6 over each partition with a
routing blockage. No demand is hidden: M1 to M6 stay closed over the
partitions, and M7 keeps its 0.25 adjustment and loses its straps' tracks as
before. On the plan of run r10 alone this took the overflow from 10,147 to
1,149 edges (base) and from 9,952 to 1,665 (ECO), and the vertical overflow
over ``u_port_s`` from 1,736 edges to 11.

The flow reads ``fastroute.tcl`` in the floorplan stage, before the
partitions are placed. Up to step 12 the blockages were made there, at the
unplaced partitions, which all lie at the origin. Only one blockage was
made, (0, 0) to (85.05, 66.69) um over the west half of the south strip and
most of ``u_port_w``, since the others matched its corner and were skipped.
The study made the blockages again on the placed tile, so its figures hold,
but the tile's own global and detailed route would have had M6 open over
every partition except part of ``u_port_w``. From step 13 the blockages are
made in ``flow/router_tile/floorplan.tcl`` right after the partitions are
placed, and ``fastroute.tcl`` is as before.

2. Changes
==========

Each step was run on both plans unless stated. A step includes the one it
names.

==  ===================================================================  ================================
#   Change                                                               Files
==  ===================================================================  ================================
0   Step 8 of run r10, the plan in the repository.
1   Step 0, with the GCell grid's origin moved up by 0.31 um (base       ``route_study.tcl`` (option)
    plan only, same placement).
2   Step 0, with M6 over the partitions a routing blockage (section 1).  ``flow/router_tile/``
                                                                         ``fastroute.tcl``, ``config.mk``,
                                                                         ``tile.mk``, ``routing_view.tcl``
3   Step 0, with a north strip of 10 um instead of 5. The tile grows     ``flow/common/plan.tcl``
    to 250.83 um.
4   Step 0, with both local groups of the switch over the south          ``flow/common/plan.tcl``,
    region on every second M3 track: ``local_in`` at tile x 85.2 to      ``flow/router_switch/pins.tcl``,
    105.1, over the base plan's pins, and ``local_out`` at 105.1 to      ``flow/router_tile/pins.tcl``,
    125.0, over the ECO plan's. The tile's local pins lie below the      ``global_place_done.tcl``
    region on M3 and M5, x 85.6 to 104.8 (base) or 105.3 to 124.5
    (ECO), their buffers at their pins. The S link's westmost 220
    pins (with the sideband) take M7 below the region and the rest a
    band over the port from 125.5 um at 9.5 pins a um.
5   Step 4, with the port's link group 1.83 times as wide: its first     ``flow/common/plan.tcl``,
    104 pins on every M3 track and the other 480 on every second,        ``flow/router_port/pins.tcl``,
    0.62 to 38.96 um in the master. The switch group starts at           ``flow/router_switch/pins.tcl``,
    39.0 um and the switch 3.13 um further east (west region             ``flow/router_tile/pins.tcl``,
    19.132 um). The N link is split as the S link: its eastmost 220      ``tile.tcl``
    pins above the north region, the rest over the port.
6   Step 5, with step 2.                                                 as step 2
7   Step 6, with each link's band over its port centred on the bits it   ``flow/router_tile/pins.tcl``
    takes, at 9.0 pins a um.
8   Step 7, with the top's logic kept out of both central regions by     ``flow/router_tile/floorplan.tcl``
    soft blockages (base plan only).
9   Step 7, with 170 (9a) or 120 (9b) of the N link's pins above the     ``flow/router_tile/pins.tcl``
    north region instead of 220 (base plan only).
10  Step 7, with step 3.                                                 ``flow/common/plan.tcl``
11  Step 10, with step 9a (base plan only).                              ``flow/router_tile/pins.tcl``
12  Step 10, with step 9b.                                               ``flow/router_tile/pins.tcl``
13  Step 7, with the register file (``u_regs``) fenced in the west       ``flow/router_tile/``
    region beside the AHB-Lite pins (x 0 to 23.1, y 141.2 to 173.9 um)   ``floorplan.tcl``,
    and the engine beside its SRAM below the E link (x 186.9 to 199.7,   ``global_place_done.tcl``,
    y 77.0 to 123.9 um). The rows under the N and S link groups in       ``layout.mk``,
    their channels are cut. The M6 blockages are made in the floorplan.  ``place_done.tcl``,
                                                                         ``fastroute.tcl``
14  Step 13, with the rows under the W and E link groups cut too (base   ``flow/router_tile/floorplan.tcl``
    plan only).
15  Step 14, with the four link managers in the register file's fence,   ``flow/router_tile/floorplan.tcl``
    which then reaches down to y 130.1 um.
16  Step 15, with the N link's sideband unit, FIFOs and dispatch fenced  ``flow/router_tile/floorplan.tcl``
    in the north region beside its sideband pins (x 105.1 to 125.1,
    y 189.0 to 240.6 um).
17  Step 16, with the sideband side of the E, S and W links fenced       ``flow/router_tile/floorplan.tcl``
    beside their sideband pins in the same way (base plan only).
==  ===================================================================  ================================

A link group exactly twice as wide (every second track, 0.62 to 42.6 um)
does not fit beside the switch group. The N and S ports' switch groups are
mirror images of each other across the tile, so the far ends of their
switch-facing pins lie 40.014 + 2 (s + 22.86) um apart, s being the group's
start in the master, and both must lie under the switch, which is 163.8 um
wide. This bounds s at 39.0 um, while a doubled link group ends at 42.6 um.
Step 5 therefore keeps the first 104 link pins on every track. It moves the
switch east so that the switch-facing pins of the S port (tile x 166.7 to
186.9) and of the N port (23.2 to 43.5) both lie under it. The W and E link
groups then reach 19 um past their regions and turn there through the south
and north channels.

The tile's netlist is flat, so from step 13 a block of the top is taken as
its registers, found by name, and the logic that feeds them alone, traced
back from their inputs to other registers, ports and macros. The register
file's block also takes the logic that drives the AHB-Lite outputs, and the
engine's the logic that drives its SRAM. Logic that feeds two blocks stays
free. Each block is a fence, a region with a group of cells, which both the
global placer and the legalizer keep it in. The global placer ignores a
region's cells that are not also in a group of it. A fence's edges lie on the site
and row grid, because the legalizer reports a cell across an edge as outside
its region. The global placer counts the area of every placement blockage of
the tile against each fence, wherever the blockage lies: a fence of
1,016 um2 was given 8,631 um2 of fixed area and the placer diverged
(GPL-0305). The keep-outs over the channels, strips and region mouths are
therefore empty regions during global placement, which keep the top's other
logic out in the same way, and ``global_place_done.tcl`` turns them into
soft blockages afterwards. Rows under a link group are cut rather than
blocked, so that no tap cell is left in a blocked row. A repair buffer over
the middle of the switch can then lie about 40 um from the nearest row, so
the legalizer's reach is 60 um across and 45 um up and down, also after the
setup repair.

3. Results
==========

The table gives the router's total overflow (GCell edges after 15 rounds),
the base plan's overflow in GCells over the partitions and elsewhere, the
placed WNS and the base plan's wire length.

=====  ==========  ==========  ==================  ========  ========  ===========
Step   Base        ECO         Base: partitions /  WNS base  WNS ECO   Wire (um)
                               elsewhere           (ps)      (ps)
=====  ==========  ==========  ==================  ========  ========  ===========
0      10,147      9,952       7,560 / 2,570       -49.1     -59.7     542,852
1      10,147                  7,560 / 2,570       -49.1               542,852
2      1,149       1,665       739 / 399           -61.9     -52.0     526,479
3      10,122      9,805       7,581 / 2,526       -53.8     -78.3     548,267
4      6,846       6,779       5,188 / 1,657       -53.1     -57.4     502,729
5      6,315       6,244       4,918 / 1,381       -158.4    -151.9    519,841
6      640         600         432 / 161           -157.0    -171.1    473,892
7      572         538         400 / 141           -173.9    -5.9      467,743
8      6,969                   1,247 / 5,603       -130.2              582,403
9a     567                     390 / 167           -167.9              467,464
9b     788                     530 / 205           -171.9              467,735
10     694         721         453 / 179           -65.9     -19.5     466,273
11     659                     457 / 174           -81.4               464,490
12     811         660         554 / 204           -154.9    -62.6     472,013
13     633         485         414 / 140           -75.7     -81.3     469,005
14     489                     314 / 116           -53.0               476,189
15     269         336         149 / 56            -58.1     -40.3     470,260
16     207         212         121 / 25            -23.8     -43.3     465,872
17                                                 -46.0
=====  ==========  ==========  ==================  ========  ========  ===========

The busiest buses are given below as the peak count of a bus's nets across
one cut of a channel or strip and its share of the horizontal tracks there
after the 0.25 adjustment: 481 in a 10 um channel or strip, 245 in the 5 um
north strip and 492 in the 10 um north strip of steps 3, 10, 11 and 12. The local
column gives the busier of ``local_in`` and ``local_out``.

=====  ====  ===========  ===========  ===========  ===========  ===========  ===========
Step   Plan  ``s_link``   ``n_link``   ``n_link``   local        ``w_link``   ``e_link``
             south        north        north        south        south        north
             channel      channel      strip        strip        channel      channel
=====  ====  ===========  ===========  ===========  ===========  ===========  ===========
0      base  424 (88%)    377 (78%)    180 (73%)    317 (66%)    71 (15%)     42 (9%)
0      ECO   413 (86%)    363 (75%)    164 (67%)    485 (101%)   71 (15%)     44 (9%)
2      base  401 (83%)    337 (70%)    93 (38%)     285 (59%)    64 (13%)     46 (10%)
2      ECO   396 (82%)    333 (69%)    95 (39%)     333 (69%)    66 (14%)     44 (9%)
3      base  420 (87%)    373 (78%)    191 (39%)    318 (66%)    60 (12%)     44 (9%)
3      ECO   421 (88%)    373 (78%)    186 (38%)    489 (102%)   55 (11%)     41 (9%)
4      base  397 (83%)    373 (78%)    174 (71%)    174 (36%)    80 (17%)     39 (8%)
4      ECO   395 (82%)    372 (77%)    177 (72%)    169 (35%)    75 (16%)     45 (9%)
5      base  386 (80%)    293 (61%)    221 (90%)    166 (35%)    225 (47%)    240 (50%)
5      ECO   370 (77%)    297 (62%)    223 (91%)    163 (34%)    219 (46%)    245 (51%)
6      base  275 (57%)    267 (56%)    137 (56%)    175 (36%)    218 (45%)    240 (50%)
6      ECO   280 (58%)    266 (55%)    137 (56%)    167 (35%)    217 (45%)    239 (50%)
7      base  269 (56%)    266 (55%)    132 (54%)    171 (36%)    217 (45%)    245 (51%)
7      ECO   267 (56%)    268 (56%)    133 (54%)    154 (32%)    221 (46%)    238 (49%)
8      base  265 (55%)    297 (62%)    157 (64%)    165 (34%)    224 (47%)    227 (47%)
9a     base  269 (56%)    250 (52%)    169 (69%)    169 (35%)    217 (45%)    243 (51%)
9b     base  270 (56%)    222 (46%)    198 (81%)    173 (36%)    217 (45%)    238 (49%)
10     base  271 (56%)    259 (54%)    136 (28%)    169 (35%)    219 (46%)    240 (50%)
10     ECO   269 (56%)    261 (54%)    136 (28%)    156 (32%)    219 (46%)    236 (49%)
11     base  269 (56%)    257 (53%)    179 (36%)    164 (34%)    220 (46%)    235 (49%)
12     base  271 (56%)    245 (51%)    229 (47%)    166 (35%)    220 (46%)    244 (51%)
12     ECO   269 (56%)    250 (52%)    227 (46%)    155 (32%)    220 (46%)    242 (50%)
13     base  262 (54%)    267 (56%)    121 (49%)    145 (30%)    213 (44%)    227 (47%)
13     ECO   260 (54%)    262 (54%)    111 (45%)    145 (30%)    214 (44%)    248 (52%)
14     base  267 (56%)    268 (56%)    126 (51%)    142 (30%)    219 (46%)    226 (47%)
15     base  249 (52%)    269 (56%)    122 (50%)    143 (30%)    220 (46%)    212 (44%)
15     ECO   257 (53%)    266 (55%)    131 (53%)    148 (31%)    216 (45%)    222 (46%)
16     base  252 (52%)    267 (56%)    111 (45%)    145 (30%)    216 (45%)    235 (49%)
16     ECO   247 (51%)    262 (54%)    105 (43%)    144 (30%)    218 (45%)    240 (50%)
=====  ====  ===========  ===========  ===========  ===========  ===========  ===========

Step 1 changed no GCell. Step 2, the M6 blockage alone, removed 89% of the
overflow of run r10's plan (83% in the ECO plan) without moving a pin, but
the S and N links still took 83% and 70% of their channels at the corners and
the ECO plan's ``local_in`` 69% of the south strip.

Step 3 took the N link's share of the north strip from 73% to 39% and left
the north channel's corner at 78%, so the overflow fell by only 25 (base)
and 147 edges (ECO). The strip was not the limit.

Step 4 took 3,300 edges off the base plan and 3,170 off the ECO plan, which
now route alike. The local bus no longer runs along the south strip
(``local_in`` of the ECO plan from 101% to 35%) or over ``u_port_w`` and
``u_port_s``, and the vertical overflow over ``u_port_s`` fell from 1,736
edges to 262. The S link still took 83% of the south channel at its corner,
because the router sent most of its bits down the region and back under the
port along the strip (58%) rather than over the port on M7.

Step 5 took off another 531 (base) and 535 edges (ECO) and brought the N
link's corner from 78% to 61%. Of the S link's 584 bits, 458 still went down
the region and 104 over the port, and the N link's bits came back along the
north strip (90%). The W and E links took 47% and 50% of their channels.

Step 6 removed the cause. With M7 open over the partitions at its real
capacity the overflow fell to 640 (base) and 600 edges (ECO). The S and N
links took 57% and 56% of their corners, and no bus more than 58% of any
channel or strip in either plan. M7 over ``u_port_s`` carried 5.4 S link
bits a um, half of what it takes. What was left lay at the N link's corner:
the north channel at x 80 to 86 um and the GCells beside it over ``u_port_n``
and the switch.

Step 7 centred the bands over the ports, which took off another 68 (base)
and 62 edges (ECO) and left 572 and 538, all at the N corner. There the N
link crossed the channel 266 times and the top's own nets 165 times, which
with the partitions' nets made 457 of the channel's 481 tracks (95%). Of the
165 nets, 84 join cells that the placer put in the north channel west of the
corner (about 200 buffers and a few gates, under the soft blockage) to the
logic in the north region (3,840 cells), and 74 join the north region to the
west region.

Step 8 sent the top's logic to the west and east regions. The west region,
which the W link crosses, then overflowed by 5,465 edges and the total rose
to 6,969, so the step was dropped. Steps 9a and 9b moved N link pins from the
region to the band over the port. The router still took about 250 N link
bits through the corner and sent the extra ones back along the north strip
(69% and 81%), so 9a gained 5 edges and 9b lost 216.

Step 10 widened the north strip again, now on the plan of step 7. The N
link's share of the strip fell from 54% to 28%, but about 260 of its bits
still crossed the corner and the overflow rose by 122 (base) and 183 edges
(ECO), about as much as the placement alone moves it from run to run. Step 11
added step 9a's pins and gained 35 edges on step 10. Step 12 added step 9b's
pins. The wider strip took the N link's returns (47%), but about 250 of its
bits still crossed the corner and the overflow rose to 811 (base) and 660
edges (ECO).

Step 13 fenced the register file and the engine. Their fences are given
below with the area of their cells, and each has the room at the placement
density of 0.60.

==========  =================================  ==========  ==========  ===========
Fence       Place (um)                         Area (um2)  Cells       Cells (um2)
==========  =================================  ==========  ==========  ===========
``regs``    x 0 to 23.1, y 141.2 to 173.9      755         1,921       272
``engine``  x 186.9 to 199.7, y 77.0 to 123.9  601         2,191       325
==========  =================================  ==========  ==========  ===========

The N corner's overflow (over ``u_port_n`` and in the north channel) fell
from 421 edges to 222 in the base plan. The engine's nets now turned through
the north channel at the E link's corner, x 171 to 187 um, where 212 of the
top's nets crossed the channel (at x 183 um) beside the E link, and the cells
in the channel under the E link group stood in their way. The overflow there
was 205 edges over the switch's north-east corner, and the base plan's total
rose to 633 while the ECO plan's fell to 485.

Step 14 cut the rows under the W and E link groups as well. The channel at
the E corner was then empty and the base plan's overflow fell to 489 edges.

The worst path of steps 0 to 12 was the AHB-Lite read data from ``u_regs``
to the ``ahb_hrdata`` pins on the west edge, whose slack followed where the
placer put ``u_regs`` (from -5.9 to -173.9 ps). From step 13 the worst path
runs from a link manager's state register (``g_link[2].u_link_manager``)
through the register file's read multiplexer to ``ahb_hrdata[21]``, because
the register file reads the link state back without a register. Step 15
therefore fenced the four link managers with the register file, which grew
to 1,011 um2 for 531 um2 of cells (3,825 cells, 53%). The overflow fell to
269 (base) and 336 edges (ECO). The path's slack was -58.1 and -40.3 ps, its
delay now in the buffer chain that the repair built for the decoded state,
which also runs to the engine and the partition controls in the east and
reaches the read multiplexer last.

Step 16 fenced the N link's sideband unit, FIFOs and dispatch (958 cells,
151 um2) in the north region beside its sideband pins, in 1,030 um2. Until
then they were spread over all four regions and the north channel. The base
plan's overflow fell to 207 edges, 73 of them at the N corner (53 over
``u_port_n``, 20 in the north channel), 37 over ``u_port_s`` at the S corner
and 31 over the switch. The ECO plan's fell to 212 edges, 71 of them at the
N corner and 44 over ``u_port_s``. The worst path was the same, with -23.8 ps
(base) and -43.3 ps (ECO).

Step 17 fenced the sideband side of the E, S and W links beside their
sideband pins as well (896, 896 and 888 cells). It was placed, with -46.0 ps
in the base plan, but its global route had not finished when this report
was written.

The top's own nets that cross the north channel at x 84 um changed little
from step 7 to step 16 (165, then 163 to 180). What fell is the overflow
beside them, because the channel under the N link group now holds no cells
and the logic on either side of the corner is gathered by block.

.. image:: ../doc/images/router_tile_congestion.png
   :width: 45%

.. image:: ../doc/images/router_tile_congestion_eco.png
   :width: 45%

The pictures show the congested GCells of step 7, base plan left and ECO
plan right, as ``make study-router_tile`` and ``make study-router_tile-eco``
wrote them. The targets write them again with the plan of section 4.

4. Plan
=======

Step 16 is the best plan. It keeps the pins of step 7, the partitions'
outlines and the tile's rows except under the link groups, and no bus takes
more than 56% of a channel or strip in either plan. Its pin plan is given
below, with x in the tile unless a master is named.

====================  ===============================  ======  ====================================
Group                 Place (um)                       Layer   Note
====================  ===============================  ======  ====================================
Port link group       0.62 to 38.96 in the master      M3      First 104 pins on every track, the
                                                               other 480 on every second
Port switch group     39.00 to 61.86 in the master     M3      Every track
``local_in`` group    85.1 to 105.0, switch's bottom   M3      Every second track
``local_out`` group   105.2 to 125.0, switch's bottom  M3      Every second track
S link pins           85.6 to 173.0, south edge        M7      220 below the south region, 416
                                                               over ``u_port_s``
N link pins           37.0 to 124.0, north edge        M7      220 above the north region, 416
                                                               over ``u_port_n``
Local pins, base      85.6 to 104.8, south edge        M3, M5  Buffers at their pins
Local pins, ECO       105.3 to 124.5, south edge       M3, M5  Buffers at their pins
====================  ===============================  ======  ====================================

The switch stands at x 23.148 um, with a west region of 19.132 um and an
east region of 23.2 um. The counts of the link pins include the sideband and
the port's scan chains. The N link's pins are centred 24.5 um west of the
tile's middle (105.06 um) and the S link's 24.2 um east of it. M6 is closed
over each partition by a routing blockage of the tile instead of the
abstract's obstruction, as in section 1. Section 9 of the Kemmerer-RTR Tile Specification still describes
the port's switch group in the centre of its edge and the N and S links
running over their partitions only. The W and E link pins are unchanged.

The top's logic is placed by block in the fences below. Every other cell of
the top is kept out of the fences, the channels, the strips and the first
15 um of each central region during global placement, and the rows of each
channel under a port's link group are cut (x 0 to 38.98 and 125.06 to
164.04 um in the south channel, 46.07 to 85.05 and 171.13 to 210.11 um in
the north channel).

==========  ===================================  ========================================
Fence       Place (um)                           Cells
==========  ===================================  ========================================
``regs``    x 0 to 23.1, y 130.1 to 173.9        ``u_regs`` and the four link managers,
                                                 with the logic to the AHB-Lite outputs
``engine``  x 186.9 to 199.7, y 77.0 to 123.9    ``u_engine``, with the logic to its SRAM
``north``   x 105.1 to 125.1, y 189.0 to 240.6   The N link's sideband unit, FIFOs and
                                                 dispatch
==========  ===================================  ========================================

5. Supply grid over the partitions
==================================

The grid was checked in the placed database of step 13, where the M6
blockages are made before the grid. Each of the 1,185 V6 arrays
(``via6_7_288_288_4_1_340_80``) that the M7 straps drop onto the partitions
lies on an M6 supply pin of its own net: 200 on ``u_port_n`` and on
``u_port_w``, 175 on ``u_port_e`` and on ``u_port_s``, 435 on the switch.
These are as many as in step 7, whose grid was made without the blockages,
and the blockage that was made by mistake at the origin up to step 12 did not
remove the 168 arrays under it either, so pdngen does not avoid a routing
blockage when it joins a macro's pins. The arrays' M6 pads lie inside the
blockages. The detailed router will not report them, because both are fixed
shapes and its checker skips every pair of fixed shapes. The blockages are
not written to the GDS, so the sign-off DRC and LVS do not see them either.

6. What is left
===============

Neither plan routes without overflow, so review item R2 is still not met.
The overflow of step 16 is 36% (base) and 39% (ECO) of step 7's. It lies at the links'
corners: at the N corner the N link's 267 bits and about 163 of the top's
own nets still share the north channel's 481 tracks, and the S and E corners
take some edges each. The placed WNS of step 16 meets -45 ps in both plans, by 21.2 ps (base) and
1.7 ps (ECO). The
figures of steps 13 to 17 move by tens of edges from one placement to the
next, as those of steps 10 to 12 did.

The next things to try are the other fences of step 17 in both plans, the
fences' places (the engine nearer the S channel, whose corner has room), the
register file's read of the link state, which would rather come from a
register in the link manager or in the register file, and the output delay
of ``ahb_hrdata`` (410 ps of the 909 ps cycle), which leaves that path 472 ps.

7. Not checked
==============

The partitions were stand-in abstracts written from floorplans with each
step's pins, and their timing views were those of run r10, as was the tile's
netlist. The partitions' own floorplans and routes were not run with the new
pin plan: the port's link group, the switch's local groups and the switch's
place move, while the port's macro row and the switch's local input were
placed for the old groups. The tile was not given its clock tree or routed in
detail, so the M6 routing blockages, the M3 and M5 pins below the south
region and the fences were not seen by the detailed router. The clock tree
stage legalizes the tile with the legalizer's default reach of 27 um, which
may not reach a row from a clock buffer over the middle of the switch now
that the rows under the link groups are cut. The fences stay in the database
through the later stages, and the repair buffers of their nets belong to no
fence. Step 17 ran in the base plan only, and no step was run twice to
measure the spread between placements.

8. Steps 18 to 22
=================

Steps 18 to 22 read the port's abstract and views of run r17, which was
routed on the pins of step 16, and the current constraints. Steps 18 to 21
used the tile netlist synthesized from the frozen RTL. The switch is still the stand-in
abstract of step 7 without its M6 obstruction, with the timing views of run
r10, because its pins have not changed. Every step was run in both plans.

==  ===================================================================  ====================================
#   Change                                                               Files
==  ===================================================================  ====================================
18  Step 16, with the port of run r17 and the netlist of the frozen
    RTL.
19  Step 18's placements, routed with M7 derated by 0.10 instead of      ``flow/router_tile/fastroute.tcl``,
    0.25.                                                                ``route_study.tcl``
20  Step 19, laid out again.                                             as step 19
21  Step 20, with the synthesis buffers of both reset trees removed      ``flow/router_tile/``
    after global placement.                                              ``global_place_done.tcl``
22  Step 21, with the tile netlist of the current RTL, which joins the
    partitions' scan chains itself.
==  ===================================================================  ====================================

The results are given in the form of section 3.

=====  ==========  ==========  ==================  ========  ========  ===========
Step   Base        ECO         Base: partitions /  WNS base  WNS ECO   Wire (um)
                               elsewhere           (ps)      (ps)
=====  ==========  ==========  ==================  ========  ========  ===========
18     123         195         82 / 21             -290.5    -259.2    459,388
19     0           0           0 / 0               -290.5    -259.2    439,328
20     0           0           0 / 0               -30.0     -297.2    439,050
21     0           0           0 / 0               -15.5     -11.2     420,807
22     0           0           0 / 0               -14.7     -13.4     419,750
=====  ==========  ==========  ==================  ========  ========  ===========

The busiest buses are counted as in section 3.

=====  ====  ===========  ===========  ===========  ===========  ===========  ===========
Step   Plan  ``s_link``   ``n_link``   ``n_link``   local        ``w_link``   ``e_link``
             south        north        north        south        south        north
             channel      channel      strip        strip        channel      channel
=====  ====  ===========  ===========  ===========  ===========  ===========  ===========
18     base  263 (55%)    259 (54%)    92 (38%)     136 (28%)    216 (45%)    245 (51%)
18     ECO   264 (55%)    257 (53%)    91 (37%)     154 (32%)    215 (45%)    250 (52%)
19     base  183 (38%)    183 (38%)    63 (26%)     133 (28%)    214 (44%)    235 (49%)
19     ECO   179 (37%)    188 (39%)    71 (29%)     126 (26%)    215 (45%)    244 (51%)
20     base  185 (38%)    187 (39%)    64 (26%)     130 (27%)    214 (44%)    236 (49%)
20     ECO   179 (37%)    190 (40%)    69 (28%)     128 (27%)    215 (45%)    243 (51%)
21     base  186 (39%)    189 (39%)    57 (23%)     137 (28%)    221 (46%)    250 (52%)
21     ECO   187 (39%)    190 (40%)    56 (23%)     137 (28%)    221 (46%)    246 (51%)
22     base  185 (38%)    191 (40%)    58 (24%)     136 (28%)    221 (46%)    248 (52%)
22     ECO   185 (38%)    189 (39%)    56 (23%)     134 (28%)    222 (46%)    243 (51%)
=====  ====  ===========  ===========  ===========  ===========  ===========  ===========

In step 18 the overflow was 123 edges in the base plan and 195 in the ECO
plan, all of it at the corners of the N and S links. No M7
edge overflowed. The base plan's overflow lay on M6 (97 edges), M2 (13), M4
(10), M5 (2) and M3 (1). Over the partitions it took horizontal edges that
have no capacity, within 13 um of the N corner over ``u_port_n`` and 23 um
of the S corner over ``u_port_s``, used by link bits that found the channel
full at the corner. There the N link crossed the north channel at x 85 um
253 times beside 165 of the top's own nets, and the S link crossed the south
channel at x 126 um 256 times beside 119.

The links turned at the corners because the router found too few M7 tracks
over their ports. A GCell of 0.57 um holds 8 or 9 M7 tracks, and the 0.25
adjustment with the router's rounding left 6 of them. Of the 416 N link bits
whose pins lie over ``u_port_n``, 311 crossed the port on M7, and 299 S link
bits crossed ``u_port_s``. The others were sent along the strip into the
central region and back through the corner. Over a partition M7 holds
nothing but the tile's straps, since the partitions route up to M6 and M6 is
closed there. A pair of straps (0.288 um wide, 10.8 um pitch) keeps 14.4 of
the 169 tracks of its pitch free of signals at the 0.072 um spacing of a wide
wire, and the router takes out 10.4. Leaving out a pair over each corner
would give 1.3 tracks a um, and derating M7 by 0.10 gives about 2.6, so the
grid was kept.

Step 19 routed step 18's placements again with M7 derated by 0.10, which
gives the router 7 or 8 tracks of a GCell. Both plans routed without
overflow. The N link now crossed ``u_port_n`` on M7 with 396 bits and the S
link ``u_port_s`` with 394, their crossings of the channels at the corners
fell to 187 (north channel at x 85 um) and 183 (south channel at x 126 um),
and the wire length fell by 4%. Over the partitions no M7 edge of steps 19 to
22 carried more nets than the tracks that the straps leave free, counted
from the straps' places and spacing. M7 is derated by 0.10 over the top's
own areas as well. There steps 21 and 22 put more than the 6 nets that 0.25
allowed on 85 to 197 M7 edges, in the channels and beside the switch's east
edge, and 30 to 47 of them carried one net more than the free tracks. These
lie in the channels, in GCell columns that a pair of straps leaves 2 free
tracks, so the detailed router must move such a net into the next column.

Step 20 laid out both plans again. Both routed without overflow, and the
base plan's WNS was -30.0 ps, but the ECO plan's was -297.2 ps on the path
from the fabric reset synchronizer (``u_fabric_reset.stage2``) to the
switch's ``fabric_rst_n``. Steps 18 and 19 failed in the same way, by
-290.5 ps (base) and -259.2 ps (ECO) to ``ahb_hreadyout``, which the register
file gates with its reset. Synthesis splits each synchronized reset into
chains of buffers, 9 in all, and the placer puts each buffer among its own
loads. The gate of ``ahb_hreadyout`` stands 12 um from the synchronizer but
was reached through 8 buffers that crossed the tile four times. Step 16 had
12.0 ps of slack on that path by the chance of its placement.

Step 21 removes those buffers after global placement, and the resizer then
buffers each reset from its synchronizer by placement. The path to
``ahb_hreadyout`` has two stages and 280.9 ps (base) and 270.6 ps (ECO) of
slack, and the switch's ``fabric_rst_n`` has 17.2 and 13.1 ps. Both plans
route without overflow, no bus takes more than 52% of a channel or strip,
and the placed WNS is -15.5 ps in the base plan (``u_regs.dest_count[7]`` to
``ahb_hrdata[7]``) and -11.2 ps in the ECO plan (``u_engine.epoch_q[7]`` to
``ahb_hrdata[15]``).

Step 22 repeats step 21 on the netlist of the current RTL. Both plans route
without overflow, and the placed WNS is -14.7 ps (base, ``u_regs.dest_count[4]``
to ``ahb_hrdata[4]``) and -13.4 ps (ECO, ``g_link[1].u_dispatch.message_data[12]``
to ``g_link[1].u_link_manager.window_open``). The switch's ``fabric_rst_n``
has 2.6 ps (base) and 16.7 ps (ECO). Steps 21 and 22 are the plan, and with
it the global route of review item R2 has no overflow in either pin plan at
the tile's placement.

The flow's own global route stage, run on step 22's placed tile without a
clock tree, also routes both plans without overflow (420,614 and 422,376 um
of wire). The derating of M7 is set in the floorplan stage and kept in the
database, and that stage found it there.

The router writes no congestion report when nothing overflows, and
``route_study.tcl`` stopped there without its table of areas and without the
outlines of its picture. It now writes an empty report in that case.

Not checked
-----------

The switch is a stand-in with the timing views of run r10, so the slack at
its ``fabric_rst_n`` (2.6 ps in the base plan of step 22) rests on a setup
time of 432 ps in those views. The clock tree stage was tried on steps 18 and 21 in
the base plan and stopped in both in its hold repair (RSZ-0060, after 3,853
and 3,134 buffers, with about -900 ps of hold slack left), after the tile's
hook had delayed the top's register groups to about 6.0 ns, so no global
route after the clock tree was reached. The detailed router has not seen the
M7 edges that carry as many nets as free tracks, about 470 in each plan over
the partitions in the columns of the straps, nor the 30 to 47 edges in the
channels that carry one net more. The rest of section 7 still holds.
