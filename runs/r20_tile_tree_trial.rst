..
   ===========================================================================
   r20_tile_tree_trial.rst : tile clock tree and global route, trial
   ===========================================================================

==================================================
Run r20: Tile Clock Tree and Global Route, a Trial
==================================================

Before the switch of run r19 was routed, the tile's clock tree stage and
global route were tried on the base placement of run r14's step 22, in a
copy of the project at that step. The port's views were those of run r17.
The switch's timing views were written from its global route database of
run r19 (one corner a session, clocks propagated, placement parasitics), and
its abstract was the stand-in of run r14. ORFS ran ``do-cts`` on 4 threads
and then ``do-5_1_grt`` on 5.

1. Clock tree
=============

The first attempt stopped in the tree stage's legalizer: the flow clears
``DETAIL_PLACEMENT_ARGS`` before that stage, and the tile's tree hook read
its reach from it. The hook now reads ``TILE_PLACE_REACH``.

The second attempt ran through. The tile's hook balanced its 1,339
registers to 548.0 to 609.6 ps (mean 564.3 ps) after two rounds and chained
the partitions' clock pins to that arrival less their views' insertion
(166.3 ps for the ports, 314.1 ps for the switch), with 7 to 12 delay
buffers a port and 2 for the switch. Timing repair added 1,894 hold buffers.

============  ========  =========  ========  =========  =====================
Corner        Setup     TNS (ns)   Hold      Clock      Spread over 1,339
              WNS (ps)             WNS (ps)  mean (ps)  registers (ps)
============  ========  =========  ========  =========  =====================
SS            -96.3     -0.62      +13.3     542.4      60.2
FF            +121.2    0.00       +4.5      342.2      57.2
============  ========  =========  ========  =========  =====================

The stand-in views that the route study used before had no clock tree
(their insertion read 0 to 831 ps), and with them the hook delayed the
tile's registers to about 6 ns and hold repair ran out of buffers.

2. Global route
===============

The route after the tree overflowed 2,020 GCell edges: 1,346 on M4, 667 on
M6 and 7 elsewhere, with 559,160 um of wire. The report's overflowing
GCells lie mostly in the east region, x 180 to 200 um and y 100 to 160 um,
round the engine's fence and the E link's path to its port. At the placed
stage the same placement had none. In the clock tree database the region
(x over 180 um, y 95 to 165 um) holds 690 hold buffers and 96 clock buffers
beside its 361 placed cells; the hold buffers' chains end at registers of
``u_engine`` (145 of them) and ``g_link[1]`` (116), and 32 at the engine
SRAM's ``wd_in``. Over the whole tile the chains end at ``u_regs`` (144) and
each link manager (127 to 155). Why those paths miss hold by so much was
not traced. Slack at the
route's estimate was -1,111.5 ps (setup, SS) and -107.5 ps (hold, FF), and
the clock spread grew to 249.2 ps, the usual sign of clock nets detoured
round congestion.

3. Not run
==========

The detailed route was started and stopped in its first round, to free the
cores. The ECO placement was not tried. The tile has not been laid out by
its own make targets on the partitions of runs r18 and r19.
