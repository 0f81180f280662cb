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
