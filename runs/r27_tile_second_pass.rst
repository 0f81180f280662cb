..
   ===========================================================================
   r27_tile_second_pass.rst : tile with held clock cells, new SRAM stacks, M7 top
   ===========================================================================

==========================================================
Run r27: Tile with Held Clock Cells, SRAM Stacks, M7 Top
==========================================================

``make final-router_tile`` laid the tile out again on the views of runs r18
(port) and r24 (switch), from its floorplan, with three changes that
run r25 called for. Floorplan to global route ran on 4 threads, detailed
route and the final stage on 6.

1. Flow changes of this run
===========================

- ``pdn.tcl``: the engine SRAM's grid connects its M5 pairs to the M8
  straps at a cut pitch of 80 nm and in at most six rows. The default stack
  had set its V6 cuts 34 nm apart in 30 rows on an M6 pad 1.95 um tall:
  run r25's 1,986 V6.S.1-2-3 and 27 M6.W.2 markers, all at x 202 to 208 um.
  The grid built alone on the tapcell database gave stacks of 6 cuts per via
  layer, 0.43 to 0.45 um tall.
- ``detail_route.tcl`` (tile, before the detailed router): the router's
  layers end at M7, and the nine global route guides that lay on M8 (the
  constant bits of the N and S sideband outputs) move down to M7. The
  global router keeps M8 as its top layer with no capacity, so that M7
  stays open over the partitions (``fastroute.tcl``); the detailed router
  takes its range from the same setting and had put 70 nets on M8 in
  run r25.
- ``global_route_done.tcl`` (tile): each legalization after a repair holds
  the clock buffers, clock gates and scan flip-flops that kept their master
  (the variant of run r25, section 6).

The tile's stage hashes held the thread count (the check command reached
them with NUM_CORES expanded), so the first attempt at the detailed route
on 6 threads ran the tree again. That was stopped, the check command was
mended, and the stamps of the tree and global route stages were written
again for the unchanged databases.

2. Clock tree
=============

As in run r25 to the decimal: 1,339 fabric registers balanced to 501.4 to
570.4 ps at SS, SS setup -2.6 ps, hold +21.3 ps (SS) and +15.0 ps (FF),
spread 64.9 ps at SS, 13,520 cells.

3. Global route and repair
==========================

The route ended with no overflow (21 min 53 s, 50 rounds of rip-up). The
SRAM's new stacks changed its resources a little, so it differs from run
r25's.

=========================  ==========  ==========  ==========
Step, at the route's       Setup (ps)  Hold (ps)   Instances
parasitics, SS
=========================  ==========  ==========  ==========
after global route         -450.3      -94.2       16,519
after repair_design        -322.3      -106.7      16,675
after setup repair         -96.3       -106.7      16,714
=========================  ==========  ==========  ==========

repair_design mended 116 slew violations (156 buffers, 65 cells resized);
setup repair ran its 800 iterations (418 s). 2,469 and 2,472 clock cells and
scan flip-flops were held in the two legalizations.

========  ========  =========  =========  ===========  ===============
Corner    Setup     TNS (ns)   Hold       Clock mean   Spread over
          WNS (ps)             WNS (ps)   (ps)         1,339 regs (ps)
========  ========  =========  =========  ===========  ===============
SS        -96.3     -1.04      -106.7     589.1        203.2
FF        +56.2     0.00       -99.8      396.6        144.5
========  ========  =========  =========  ===========  ===============

Against run r25 (-108.7 ps, -299.9 ps, 357.5 ps): hold and the spread are
much better, setup a little. The spread still grows from 64.9 ps after the
tree to 203.2 ps, now with no clock cell moved: the clock nets' global
routes are longer than the tree builder's estimate for some leaves (the
latest register at 735.5 ps against a mean of 589.1 ps).

13,715 cells, 1,904 um2, SLVT 12.1%, utilization 73.0%.

4. Detailed route and GDS
=========================

Nine rounds (0 to 8) took 1 h 34 min on 6 threads (peak 16.1 GB), with
markers after each round of 7,821, 3,070, 2,492, 1,259, 926, 793, 653, 637
and 541 (run r25: 9,902 down to 638). ``merge_gds.py`` merged the GDS with
the partitions' (148 and 179 shared cells drawn alike). The stage checks
passed.

========  ========  =========  =========  ===========  ===============
Corner    Setup     TNS (ns)   Hold       Clock mean   Spread over
          WNS (ps)             WNS (ps)   (ps)         1,339 regs (ps)
========  ========  =========  =========  ===========  ===============
SS        -89.0     -2.54      -67.9      573.7        175.1
FF        +68.6     0.00       -75.5      382.1        126.3
========  ========  =========  =========  ===========  ===============

Run r25's final report read -112.6 ps, -259.7 ps (SS) and -257.7 ps (FF)
of hold, and 317.5 ps of spread.

5. Sign-off
===========

``signoff run signoff/router_tile.toml -j 7`` ran every check, drc included
(32 min, beside the detailed router of run r28). SIGNOFF OPEN: 21 checks
pass, among them macros, bench, gatesim, equiv,
crossings, sdc, constrained, exceptions, mutants and power (245.99 mW);
every miss stands under a pending row.

==============  ===============================================================
Check           Result (run r25 in brackets)
==============  ===============================================================
routing         539 rule violations in 31 rules and 124 shorts (638); 201 at
                the west column's turn (x 15 to 19 um, y 164 to 171 um), 194
                around the engine (x 170 to 182 um, y 76 to 88 um), 83 at the
                S and N edge pins; no wire above M7 (70 nets on M8)
lvs             49 shorted groups at those markers (70)
drc             854 markers in 13 rules (2,812 in 15): 765 M4.W.3 on the
                memories inside the partitions (732), and 89 in 12 rules at
                the routing markers; no V6.S.1-2-3 or M6.W.2 (1,986 and 27)
slack           setup -89.0 ps at SS (-112.6), 67 of 7,709 endpoints;
                ``ahb_hrdata[4]`` -94.3 ps; hold -67.9 ps at SS (-259.7) and
                -75.5 ps at FF (-257.7), 262 endpoints at FF; ``scan_out``
                hold -48.8 ps at FF (-58.6)
clocks          port skew 71.6 ps at SS on 71 of 297 port registers (49.3);
                clock slew 219.1 ps at TT on 82 pins (242.8)
electrical      slew over 0.32 ns on 76 pins at SS (158), load on 1 pin (6),
                3,013 ports with no buffer between them and logic or a
                partition
ir              VDD 3.82%, VSS 3.55% (the same)
levels          the switch's run is OPEN (run r24)
record          no row in runs/signoff.csv (the tile does not pass)
==============  ===============================================================

Every M4.W.3 marker lies on an M4 supply pin of one of the 30 memories
inside the partitions (``make check-nested-pins``, 765 of 765): the
partitions' grid vias on those pins, which the tile's run does not draw.
The item stands under its own ``tool:`` row.

6. Checks across the levels
===========================

On the sign-off folders of runs r18 (port), r24 (switch) and this tile:

==============  ==============================================================
Check           Result
==============  ==============================================================
scan shift      PASS at every level (tile: 56 chains, longest 331)
flat timing     FAIL: setup -116.2 ps at SS in func, hold -67.9 ps at SS and
                -75.5 ps at FF in func, -52.0 ps at FF in shift (run r25:
                -181.6, -259.7, -257.7 and -91.4 ps)
skew            FAIL: 247.8 ps at SS, 211.8 ps at FF, 226.0 ps at TT over all
                fabric registers of the three levels (run r25: 411.8 ps at SS)
utilization     PASS: port 62.4%, switch 54.8%
channels        PASS: 16 channels, widest 10.000 um
SLVT share      PASS: port 19.2%, switch 13.0%, tile 12.1%
IR sum          FAIL: 4.21% VDD, 4.18% VSS (3.82% and 3.55% at the tile)
nested pins     PASS: 765 M4.W.3 markers, each on a memory's supply pin
==============  ==============================================================
