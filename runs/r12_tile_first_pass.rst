..
   ===========================================================================
   r12_tile_first_pass.rst : first pass of the tile past placement
   ===========================================================================

=========================================
Run r12: First Pass of the Tile Layout
=========================================

The tile was synthesised, floorplanned, placed and given its clock tree with
the plan of run r10, step 2 (``make place-router_tile`` with 4 threads, then
the ORFS tree and global route steps). The partitions were views written
from their own clock-tree and global-route databases, one corner a session,
so that they carried their clock insertion. The figures are at SS in
``func`` unless the table says otherwise.

================  ========  =========  ========  =========  ==================
Stage             WNS (ps)  TNS (ns)   Hold WNS  Hold TNS   Note
                                       (ps)      (ns)
================  ========  =========  ========  =========  ==================
placement         -161.1    -0.86                           checks pass
clock tree, SS    -127.8    -10.02     -169.0    -17.39     setup repair only
clock tree, FF    -29.3     -0.03      -135.1    -30.67
================  ========  =========  ========  =========  ==================

The early sign-off run on the placed tile (``signoff run
signoff/router_tile.toml --early build/router_tile/out/placed.odb``, with the
views above given by ``-D``) passes lock, taps, exceptions, constrained and
sdc. It first failed sdc on the scan ports, which had no time outside in
``func``; the SDC now gives them a nominal 100 ps, and the configuration
bounds them.

1. Clock tree
=============

The partitions' views give their registers 107 to 206 ps of insertion
(port) and 226 to 358 ps (switch) at SS. The tile's tree clocks its own
1,315 registers from 322 to 522 ps, 399 ps on average::

    FIGURES 4_cts: slow  clock mean 399.4  min 321.6  max 522.1  spread 200.5 ps over 1315 registers

Paths from the partitions into the tile's registers therefore miss hold by
up to 169 ps, and the repair after the tree stopped with RSZ-0060 after
3,599 hold buffers. The tile's hook now repairs setup only. The tree needs
the tile's registers on a branch of their own whose latency matches the
partitions' insertion, within the 30 ps that sign-off allows around the
mean, and a spread well below the 200 ps seen here.

2. Clock gate copy
==================

Setup repair cloned the engine's transmit clock gate and left the copy's
``CLK`` pin undriven, which ``signoff run --only crossings,structure`` on the
tree's database shows as 24 unclocked registers (``u_engine.tx_arg_q``) and
one undriven pin (``clone_1_u_engine.u_tx_gate.u_icg.CLK``). Gate cloning is
now off for the tile (``SKIP_GATE_CLONING``).

3. Global route
===============

With ``-allow_congestion`` the stock global route step repeated its 15
rounds each time it dropped the non-default rule of one more clock net, and
was stopped after 30 minutes. The tree's database was then routed once with
every non-default rule removed, by ``flow/router_tile/route_study.tcl``
outside the make targets. It gave 11,954 overflowing GCell edges.

4. Not run
==========

Detailed routing, fill, the GDS merge and the whole sign-off run were not
reached. The partitions' final GDS did not exist yet.
