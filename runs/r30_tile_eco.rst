..
   ===========================================================================
   r30_tile_eco.rst : ECO round on the routed tile
   ===========================================================================

=====================================
Run r30: ECO Round on the Routed Tile
=====================================

``make eco-router_tile`` ran one repair round (``flow/common/eco.tcl``) on
the routed tile of run r27 (``5_route.odb``), in one OpenROAD session
started through the flow's ``run`` target, so that the tile's corners,
libraries, partition views and hooks are those of its other stages. The
aim: the hold misses (-75.5 ps at FF, 262 register endpoints; 644 output
ports), the clock slew (219.1 ps at TT) and the slew misses of run r27.
The same session tried ``signoff run --only drc`` on run r27's GDS again
(section 5).

1. The routed tile, timed again
===============================

The session's own extraction (the platform's RCX rules) of run r27's
routed database read setup -89.0 ps and hold -75.5 ps, sign-off's figures.
The clock pins over 45 ps of slew at SS lay on 18 nets; the worst, 233.3 ps
at ``g_link[0].u_link_manager.wait_count[9]``, is a BUFx4 balance buffer
(``clkbuf_balance_53``) driving 24.2 fF to two far registers; then the
SRAM's clock net (180.5 ps, one sink), the entry gates of the link FIFOs
of ``g_link[1]`` (83 to 165 ps, 11 to 13 registers each), two sideband
leaves and three table write leaves.

2. Trials
=========

Each trial ran the same edit steps; the later steps changed as the
earlier trials called for. Trials 1 to 5 ran on 6 threads.

======  ==============================================  ======================================
Trial   Setting                                         Outcome
======  ==============================================  ======================================
1       hold margin 10 ps, the resizer's buffer cap     1,245 endpoints; stopped at the cap
        (20% of the instances)                          (RSZ-0060) after 3,354 buffers,
                                                        -1.7 ps left
2       margin 3 ps, cap 30%; every unchanged cell      1,055 endpoints, 2,857 buffers, hold
        held; new buffers join their loads' fences      +3.0 ps; legalization: DPL-0017 on a
                                                        resized engine register
3       as 2, with only unchanged registers, clock      DPL-0017 on another resized engine
        gates and clock buffers held                    register
4       as 3, with the fences dropped before            legalized (14,279 cells, 0.8 um mean,
        legalization; detailed route keeps the wires    41.0 um most); 6,643 nets routed again
        of the nets not touched                         globally (GRT-0115: congestion left);
                                                        the detailed router stood at 281,413
                                                        markers at 30% of its first round,
                                                        and was stopped
5       as 4, with every signal net's wires destroyed   21,934 nets routed in detail; first
        before the detailed route                       round 30,650 markers (29 min 29 s,
                                                        16.8 GB), second still 22,258 at 70%
                                                        (routing stage of run r27: 7,821 and
                                                        3,070); stopped
6       as 5, with hold repaired at registers and       325 endpoints, 578 buffers; 3,600
        blocks only (output ports left out), 12         nets routed again globally (over 20
        threads                                         min, GRT-0115: congestion left); first
                                                        round 24,185 markers (17 min 15 s,
                                                        17.7 GB); stopped
7       as 6, with the partitions on copies of their    the same edit figures; the
        routing views while the global router starts    incremental route ran 34 min and
        (a renamed copy of their slow Liberty view      again ended with congestion
        too: the timer stops on a swap to a master      (GRT-0115); stopped in the first
        without one)                                    detailed round
8       as 7, with the changed nets' incremental        global route 10 min 19 s, no
        route replaced by a whole global route with     overflow on any layer; first
        the routing stage's arguments, on the           detailed round 8,011 markers
        routing views                                   (12 min 32 s, 17.1 GB), second
                                                        2,765 (12 min 51 s, 18.2 GB)
======  ==============================================  ======================================

What they showed:

- The clock edits of every trial: 16 nets over 50 ps at SS; 13 split
  over two BUFx12 each at their halves' centroids, two BUFx4 drivers sized
  to BUFx12, and the SRAM's net buffered half way; 27 buffers in all, and
  one net over 50 ps after the repairs. repair_design then added 23
  buffers, and setup repair took setup from -88.5 ps to -55.3 ps (85
  endpoints left).
- Of the 1,055 hold endpoints within 3 ps at either corner, about 700 are
  output ports (``w_out_flit`` 269, ``e_out_flit`` 255, ``s_out_flit`` 99,
  ``scan_out`` 18 and the links' CRC, credit, valid and VC bits), which the
  partitions drive: their clock-to-output at FF lands before the ports'
  budget, and their 2,857 buffers crowd the tile's edges and turns.
- The engine's fence (12.8 x 47.0 um, 56.7% filled by its members before
  the round) took no resized register once the new buffers stood in it or
  at its edge. The fences are therefore dropped for the ECO's legalization.
- The detailed router lays every net along its guides again, also where it
  keeps a net's wires: in trial 4 it met its own kept wires at every turn
  (281,413 markers), as the switch's trial of run r29 did (775,401 markers)
  in a session of its own. The ECO therefore routes every signal net again.
- In trials 4 to 6 the global router saw the partitions with their own M6
  obstruction, which the tile's placement and routing stage replace by
  routing views (a blockage of each outline on M6 stands in), and each
  incremental route ended with congestion. Starting it on the routing views
  (trial 7) did not change that: in a session of its own, the incremental
  route took 20 to 34 min for 3,600 to 6,643 changed nets and never ended
  clean. A whole global route with the routing stage's arguments on the
  routing views (trial 8) ended with no overflow in 10 min, and the
  detailed router's first two rounds then came to 8,011 and 2,765
  markers, against the routing stage's 7,821 and 3,070.

3. Trial 8: the committed round
===============================

The committed settings (``flow/router_tile/tile.mk``): clock nets over
50 ps at SS, setup margin 5 ps in at most 800 iterations, hold margin 3 ps
at registers and blocks only, hold buffers up to 30% of the instances,
fences dropped for legalization, every signal net's wires destroyed, a
whole global route with the tile's arguments (50 rounds of rip-up) with
the partitions on copies of their routing views, then a detailed route of
at most 12 rounds with their own obstruction, 12 threads.

=============================  ==========  ==============================
Step                           Setup (ps)  Hold (ps)
=============================  ==========  ==============================
routed tile of run r27         -89.0       -75.5
clock nets (27 buffers)        -89.0       -75.5
repair_design (23 buffers)     -88.5       -75.5
setup repair                   -55.3       -75.5
hold repair (578 buffers)      -55.3       +3.0 at registers and blocks,
                                           -52.1 with the output ports
=============================  ==========  ==============================

The edit steps time the new nets without wires (EST-0027), so these
figures are the repair's own. Legalization moved 2,255 new, resized or
shifted cells; 2,346 registers, clock gates and clock buffers stayed. The
global route (19,595 nets) ended with no overflow, and the detailed
router's rounds left 8,011 markers (12 min 32 s) and 2,765 (12 min 51 s),
against 7,821 and 3,070 after those rounds in the routing stage of run
r27. The run was in its third round when the session's time for landing
came, and the stop ends it: the round has not reached its final database,
GDS or sign-off, and
``final-router_tile`` still goes on from the routing stage. The tile's
figures in ``signoff/pending`` stay those of run r27.

4. The ``tool:`` row tried again
================================

``signoff run signoff/router_tile.toml --only drc`` on run r27's GDS with
signoff 1.6d (the version of runs r25 and r27) gave the same 765 M4.W.3
markers on the memories inside the partitions, beside the 89 markers in 12
other rules at the routing markers. The row stays a ``tool:`` row, and
``make check-nested-pins`` passed on the markers of run r28 (765 of 765).

5. Round 1: trial 8 routed to the end and signed off
====================================================

``make eco-router_tile`` ran trial 8's round again in the project (12
threads), with up to 21 detailed rounds (0 to 20); ``final-router_tile``
now goes on from its database. The edit figures were trial 8's to the
decimal (27 clock buffers, 578 hold buffers, setup -55.3 ps, hold
+3.0 ps at registers and blocks). The detailed router took 1 h 45 min
(peak 20.6 GB) and left, round by round, 8,011, 2,765, 2,287, 1,167, 829,
525, 415, 409, 349, 304, 190, 116, 114, 107, 106, 95, 86, 136, 103, 67
and 22 markers. The final stage took 6 min and its checks passed.

``signoff run signoff/router_tile.toml`` on it, against run r27:

=========================  =====================  =====================
Item                       Run r27                Round 1
=========================  =====================  =====================
routing markers            541                    22 (west column's
                                                  turn, local pins at
                                                  the S edge)
nets above M7              none                   74 on M8
LVS shorted groups         49                     7
setup at SS                -89.0 ps (67 ends)     -258.6 ps (199 ends)
setup at TT                +94.5 ps               -56.5 ps (3 ends)
hold at SS / FF            -67.9 / -75.5 ps       -44.0 / -84.9 ps
                           (262 ends at FF)       (96 ends at FF)
output hold at FF          644 ends, -48.8 ps     1 end, -8.5 ps
                                                  (scan_out[26])
port skew at SS            71.6 ps                65.3 ps
clock slew at TT           219.1 ps, 82 pins      181.8 ps, 8 pins
slew over 0.32 ns at SS    76 pins, 0.533 ns      93 pins, 1.055 ns
load over limit            1 pin                  4 pins (72.1 fF)
DRC M4.W.3 (tool: row)     765                    797
other DRC markers          89 in 12 rules         15 in 5 rules
IR drop VDD / VSS          3.82% / 3.55%          3.82% / 3.55%
=========================  =====================  =====================

The M4.W.3 markers of the ``tool:`` row came to 797 on this GDS (the
deck samples 110 of the die's 550 windows); ``scripts/nested_pins.py``,
run on them with the tile's DEF of run r27 (the partitions stand where
they stood), put each on an M4 supply pin of one of the 30 memories
inside the partitions.

Routing, LVS, hold at FF's count, the output ports and clock slew gained;
setup, the worst hold and slew lost. The worst setup path
(``ctl_tbl_addr[1]`` to ``u_port_w``) and the worst hold path
(``ctl_peer_ready[1]`` to ``ctl_tbl_wdata[129]``) both run through
``eco_clkbuf_1``, the new buffer of one half of the split table-write
leaf ``clknet_3_7_0_table_write_clk``: four registers 72 um apart in y,
and 108 ps of cell and 37 ps of wire delay at SS added to their clock
once routed. The edit had timed the new clock nets without wires
(EST-0027) and saw setup -55.3 ps. The 74 nets on M8 have no global
route guide above M7 (four of them read in the database): the detailed
router left their guides at the congested spots (the engine, the west
column's turn) and went up to M8, although the tile's hook had set the
range to M7 before it; the routing stage's 9 rounds left none.

Slew, load and part of setup lost to a few nets that the round's global
route took far round: the tile's total wire length grew only from
453,719 um (routing stage of run r27) to 459,184 um, but net ``_00382_``
(into ``wire3843/A``, the worst slew, 1.055 ns at SS), whose five pins lie
within x 176 to 190 um and y 83 to 116 um, had 66.7 um of global route
guides in run r27 and 352.8 um in round 1, reaching down to y 8.6 um;
its extracted load went from 10.6 fF and 1.69 kohm to 68.8 fF and
5.68 kohm. ``_06244_`` (99.8 to 320.3 um), ``_00549_`` (67.3 to
278.2 um) and the ``ctl_tbl_addr[1]`` net to the ports (276.5 to
452.6 um) took the same way south. None of these cells had moved. Their
pins lie at the engine and the table registers: of the 578 new hold
buffers, 278 stand in the square x 180 to 200 um, y 80 to 120 um
(counted by location in both databases, on 20 um bins). That the detours
come from the congestion that they made there was not read from the
round's congestion map.

The output ports gained without being repaired. The ports' budget counts
from the tile registers' mean clock arrival (section 6), and that mean at
FF fell from 382.1 ps in run r27's final report to 342.1 ps in round 1's,
with every clock net routed again from the round's whole global route;
which part of the fall each clock route brought was not read.

6. Output-port hold at FF
=========================

A timing session on run r27's sign-off database (its netlist, SPEF and
effective SDC at FF and SS, OpenROAD on 2 threads) read where the 644
output misses come from. At FF, ``w_out_flit[176]`` leaves ``u_port_w``
at 313.4 ps (the tile's chain to the partition's clock pin 184.6 ps, the
partition's clock-to-output 128.8 ps) and reaches the port at 329.9 ps,
while its budget counts from the tile registers' mean arrival, 358.0 ps
at the reference register, plus 8 ps of uncertainty: -28.1 ps. At SS the
same port's worst bit meets hold by +34.6 ps (chain 318.8 ps,
clock-to-output 242.5 ps, mean 533.7 ps). The chains are balanced at SS
(the tree hook builds them from the slow views); from SS to FF the
chain and the partition's clock-to-output shrink to 0.58 and 0.53 of
their SS delay, the tile's wire-heavy register tree only to 0.67, so at
FF the partitions launch early against the tile's mean. That session
counted 564 output ports below zero at FF: ``w_out_flit`` 259,
``e_out_flit`` 239, ``s_out_flit`` 12, ``scan_out`` 14, the two
links' CRC (16 each), credit (2 each), valid and VC bits (1 each).
In round 1 (section 5), whose mean arrival at FF was 40 ps earlier, one
output port missed. The partitions' own output budgets at FF would take
the dependence away.

7. Round 2: clock nets left as they are
=======================================

Round 2 left the clock nets (``ECO_CLOCK_SLEW=0``) and gave the detailed
router the tile's layer range in its own arguments. Its edit steps read
setup -55.3 ps and hold -52.1 ps (output ports included) after the hold
repair, as in round 1, with 2,046 new, moved or resized cells (2,255 in
round 1, with its clock buffers). The detailed router then stopped at once:
``-bottom_routing_layer`` is deprecated in this OpenROAD (DRT-0509), so
the round wrote no database. The argument is gone again; the router takes
its layers from the range that the tile's hook sets, as in round 1. The
round has not been run again (about 2 h 15 min with its final stage and
sign-off), so ``final-router_tile`` goes on from the routing stage again,
and the tile's sign-off figures stay run r27's.
The final stage was run again from the routing stage, so that the work
folder holds run r27's layout.

8. Trial 9: copies of the leaf drivers, a blockage on M8
========================================================

In a copy of the project (12 threads), the round ran up to the detailed
route with two changes, and stopped there: a slow leaf's far half moved
to a copy of its driver (the same master, its inputs on the driver's
nets, at the half's centroid) in place of a buffer below the driver for
each half, and a routing blockage on M8 over the die, put in before the
detailed route and taken out before the database is written (the tile's
only pins on M8 are its supply pins). The 13 leaves that round 1 split
got 13 copies (ICGs among them, for the link FIFOs' entry gates), two
drivers were sized up and the SRAM's clock buffered half way as before;
setup -55.3 ps and hold -52.1 ps after the repairs (new clock nets timed
without wires), 2,298 new, moved or resized cells; the global route ended
with no overflow in 9 min (496,001 um). The blockage was made and removed
(6 obstructions, then 5). The committed stage has both changes; its
own text was run the same way, up to the detailed route, with the same
figures (global route 11 min 52 s). That copy then went on into the
detailed route under the blockage (12 threads, peak 17.2 GB): its first
three rounds left 8,019, 2,864 and 2,605 markers (round 1: 8,011, 2,765
and 2,287), round 0 taking 16 min. It was ended in its fourth round by
the stop of the session, so no routed database, final stage or sign-off
has been run with the two changes.

9. What the next round needs
============================

- Clock nets: the copies of trial 9 (section 8) through the detailed
  route and sign-off.
- Hold: 278 of the 578 hold buffers went in at the engine and the table
  registers, and four nets there were routed up to five times their
  length (section 5). The worst hold paths of run r27 are engine scan
  paths between the engine's gated branches (``tx_clk`` and
  ``entry_clk``, 140 ps apart at FF), which the branches' balance would
  mend with no buffer.
- Top layer: whether the blockage of trial 9 keeps the detailed router
  off M8 without new markers.
- A second repair after the route, timed on the routed wires, for what
  the route changed.
