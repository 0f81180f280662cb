..
   ===========================================================================
   r22_tile_tree_fences.rst : tile clock tree and repair with the fences
   ===========================================================================

===================================================
Run r22: Tile Clock Tree, Repair Buffers and Fences
===================================================

The trial of run r20 left the tile's route after the clock tree at 2,020
overflowing GCell edges, with 690 hold buffers round the engine's fence.
This run traced why and tried the fixes on the same inputs: the base
placement of run r14's step 22, the port's views of run r17 and the
switch's views from its global route of run r19. ORFS ran ``do-cts`` and
``do-5_1_grt`` on 4 threads in a scratch copy of the project.

1. Why so many hold buffers
===========================

With the 1,894 hold buffers of run r20 taken out again (``remove_buffers``
on the ``hold*`` cells of its tree database), 1,282 endpoints had less than
the flow's 15 ps hold margin at FF (placement parasitics, clock wires at
M5): 792 scan inputs, 392 data inputs, 42 SRAM pins, 41 scan enables and
15 partition pins. By unit: the engine 293, the register file 243, the four link
managers and FIFOs 141 to 177 each. Two causes were read from the paths:

- the clock reaches the tile's registers about 365 ps after its port at FF
  (about 560 ps at SS), since the tile's tree waits for the partitions' insertion,
  and the 5% derate of the sign-off constraints then costs a short path
  between two branches about 40 ps, of which the reconvergence credit gives
  back only the common part;
- the tree's delay buffers for the small register groups (``clkbuf_balance``)
  were placed at their registers but are no members of the fences, so the
  legalizer pushed them out of the engine's fence. In the first attempt
  below, a chain of four of them, sized at about 25 ps a stage, took 180 ps,
  and a scan path of the engine (``fetch_valid_q`` to
  ``message_full_q[0]``) then missed hold by 41.7 ps at SS after repair.
  Hold repair's own buffers were pushed out the same way: none of the 1,894
  of run r20 stood inside a fence, though the fences were 46 to 48% full.

The E link's sideband FIFO entries missed hold by up to 68.8 ps from the
``e_sb_in_data`` ports (minimum input delay 0 from the mean ``sb_clk``
arrival); these are outside the fences and were left to repair.

2. Attempts
===========

==============================  ========  ========  ========  =========  ==========
Attempt                         Hold      SS setup  SS hold   FF hold    Overflow
                                buffers   WNS (ps)  WNS (ps)  WNS (ps)   after tree
==============================  ========  ========  ========  =========  ==========
r20 (as committed then)         1,894     -96.3     +13.3     +4.5       2,020
HB delay cells freed, repair    706       -131.7    -41.7     -11.3      not run
buffers into fences
Balance buffers into fences     1,930     +0.2      +15.4     +15.0      1,801
before repair, repair buffers
into fences and a second
repair
Same, route with 50 rounds      1,930                                    0
==============================  ========  ========  ========  =========  ==========

The kit's HB delay cells cut the hold buffers to 706, but repair put an
HB4xp67 with 7 loads on the ``ahb_hwdata[2]`` input (194 ps at SS), and
setup fell to -131.7 ps; they were not kept. The committed step puts each
buffer whose loads all lie in one fence into that fence, from the register
back along its chain: the balance buffers before repair (143 joined), then
the repair buffers and the small gates' buffers (1,165 joined), and a
second repair for what the second legalization moved (6 hold buffers more,
10 joined). The engine's fence then held 2,658 cells at 57%, the register
file's 4,097 at 50%.

3. Global route
===============

With ORFS's 15 rounds of rip-up (the tile's setting then), the route after
the tree still overflowed 1,801 edges (M4 1,246, M6 518, M2 28), along the
switch's east edge at x 180 to 190 um. The route study's own script, which
the placed stage had always been judged with, runs 50 rounds: on the same
tree database it ended with no overflow on any layer and 497,807 um of
wire. The tile's ``GLOBAL_ROUTE_ARGS`` now ask for 50 rounds, so that the
flow's route is judged as the study was. R2 (no overflow after the tree)
is met on this database; the flow's own tile on the final partitions has
not been routed.

4. Also changed
===============

The tile's hook now stops with an error when a partition's slow view reads
0 ps for its shortest clock tree arc, the mark of a view written with ideal
clocks, which in the run r20 trial delayed the tile's registers to about
6 ns. Seen to fail on a copy of the switch's slow view with that value set
to 0, and to pass on the view itself (266.2 ps).

5. Not run
==========

The detailed route of this database was not run; the tile's trial on the
partitions of this session is run r23.
