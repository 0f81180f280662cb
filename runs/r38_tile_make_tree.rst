..
   ===========================================================================
   r38_tile_make_tree.rst : tile by make to its tree on run r36's views
   ===========================================================================

=================================================
Run r38: Tile by Make to Its Clock Tree
=================================================

The tile was laid out by make (``make cts-router_tile`` on 4 threads) on the
committed scripts and the partition views of run r36, from its floorplan to
its clock tree. Global route, routing and sign-off were not run.

1. Figures
==========

The trunk put the five partition clock pins within 0.2 ps of each other at
SS (203.7 to 203.9 ps), the switch's branch buffer 46.6 um from its pin. The
top's 1,359 registers, after repair, stand from 423.8 to 465.7 ps at SS
against the partitions' 440.9 ps. The table gives the tree stage's figures.

=============================  ============  ============
Figure                         SS            FF
=============================  ============  ============
Setup WNS                      -54.2 ps      +200.9 ps
Setup TNS                      -0.79 ns      0
Hold WNS                       +32.9 ps      +15.1 ps
Register spread                39.9 ps       27.3 ps
Cells                          16,468        -
=============================  ============  ============

The settings fence holds the switch's 114 ``ctl_*`` registers (41.6 um2).
Setup repair at the tree stage ended with the fabric reset into
``u_switch/fabric_rst_n`` as its worst endpoint (-0.6 ps by the repair's own
timing).

2. M4.W.3 tried again
=====================

``signoff run signoff/router_tile.toml --only drc`` on the tile's GDS of the
previous round (run r27's scripts, the partitions merged as they were then)
gave the same 765 M4.W.3 markers on the partitions' memories, and 2 cells
that differ from the partitions' new GDS, since those were built again in
run r36.
