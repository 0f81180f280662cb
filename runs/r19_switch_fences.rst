..
   ===========================================================================
   r19_switch_fences.rst : switch with its route queues fenced
   ===========================================================================

===========================================
Run r19: Switch with Route Queues Fenced
===========================================

The switch was laid out again on the committed plan by ``make
views-router_switch`` (8 threads) from its floorplan, after its global route
of run r17 had missed by 49.6 ps with 3.94 ns of TNS. The worst paths of run
r17 ran from ``pn_route_vc`` into ``g_input[0]``'s route queues: the N port's
pins lie at the top edge's west end (x 0 to 20 um), but the placer had drawn
input 0's route queues to x 121 to 135 um, next to the allocator, so each
input crossed 116 um of wire before its first buffer (97 ps). The capture
registers also sat 72 ps ahead of the mean clock arrival. Of 400 failing
endpoints, 215 were those route queues.

1. Three floorplans
===================

Each port's route queues (298 cells, 108.6 um2, both VCs) were given a fence
whose width is the port's pin group and whose depth gives 60% density.

==  ==============================================  ==========  ================  ==========
#   Fences                                          Placed      Tree, SS          Overflow
                                                    (ps, ideal  (WNS ps / TNS
                                                    clocks)     ns)
==  ==============================================  ==========  ================  ==========
1   Route queues and the crossbar's output          -7.0        -22.6 / -1.37     not ended
    registers of each port, at its pin group                                      after 40 min
2   Route queues only, at the pin group             -17.7       -0.6 / -0.002     704
3   Route queues only, 12 um behind the pin group   -11.8       -8.3 / -0.02      0
==  ==============================================  ==========  ================  ==========

The first drew every flit bus into the four corners, where the output
registers stood; its global route was still in its overflow rounds after
30 of them and was stopped. In the second the fence filled the space right
under the pins, so that each pin's buffer and the output registers had to
stand beside it, and 704 edges overflowed (M3 241, M5 245, M4 102, M6 61, M2
55) along the fences' edges, with 539,705 um of wire. The third is the
committed floorplan.

2. Figures of the third floorplan
=================================

Flow stage reports at SS in ``func`` (hold is the worse of SS and FF):

==============  ========  =========  =========  ========  ======  ===========
Stage           WNS (ps)  TNS (ns)   Hold (ps)  Overflow  Cells   Utilization
==============  ========  =========  =========  ========  ======  ===========
clock tree      -8.3      -0.020     +2.9                 40,510  54.4%
global route    -6.3      -0.007     +12.7      0         40,744  54.5%
==============  ========  =========  =========  ========  ======  ===========

The global route used 500,668 um of wire (run r17: 476,029). The worst
placed paths are now the N port's outputs (``pn_tx_mark[0]``, -11.8 ps with
ideal clocks), whose registers stand just south of the fence. The clock
tree spreads 132.5 ps at SS after the tree and 140.7 ps at global route,
which the balance step of run r21 addresses.

3. Detailed route
=================

The detailed router (20 rounds allowed, 8 threads) started at 19:28 UTC.
Its markers after each round:

=======  =======  =======  =======  =======  =======  =======  =======
Round    0        1        2        3        4        5        6        7
Markers  24,667   10,219   9,500    3,326    1,944    1,508    1,370    1,100
Round    8        9        10       11       12       13       14
Markers  973      903      550      259      195      137      94
=======  =======  =======  =======  =======  =======  =======  =======

The run was stopped after round 14 at 21:52 UTC, so that the session's
work could land; it still fell by about a third a round. After round 10,
213 of its 550 markers lay at the ``pw`` pin group (x 30 to 40 um, bottom
edge), 108 at the ``local_in`` group (x 60 to 70 um), 69 at the ``ps`` group
and 56 in the 8 um channel between the facing register files at x 68 to
76 um; end-of-line keep-out on M4 and M2 and shorts on M2 and M3 were the
commonest. Run r16 had stopped at 1,587 markers after 10 rounds, 1,450 of
them at the ``local_in`` group.

4. Not run
==========

Fill, GDS, views and sign-off were not reached on this floorplan, so the
switch's sign-off rows in ``signoff/pending`` still give run r16's figures.
The next build starts again from the clock tree, with the balance step of
run r21.
