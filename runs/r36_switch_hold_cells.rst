..
   ===========================================================================
   r36_switch_hold_cells.rst : switch rebuilt with delay cells for hold
   ===========================================================================

=============================================
Run r36: Switch Rebuilt with Delay Cells
=============================================

The switch was laid out again by make from its clock tree stage
(``make views-router_switch`` on 8 threads) and signed off. The port was
laid out again from its global route stage (4 threads), since the global
route hook changed, and signed off.

1. Cause
========

Run r32's detailed route fell slowly (3,451 markers after round 5, 2,500 of
them over the ``local_in`` pins) and was stopped. Its tree-stage hold
repair had put 4,316 BUFx2 in the switch, 2,300 of them on scan shift paths
and 743 on the 272 ``local_in_flit`` inputs, up to four in a row, which
stood with the ``rx_flit`` registers in the 35 x 12 um over the pins. The
input paths need their hold: the input delay counts from the mean clock
arrival, and OCV on 145 ps of insertion at FF takes 14.5 ps of it. On run
r32's tree database, repair with the kit's delay cells free put one
HB4xp67 (45 ps at FF) where it had put three BUFx2.

2. Changes
==========

- The switch frees HB1xp67 to HB4xp67 from the tree stage on
  (``flow/router_switch/late.mk``); the other xp cells stay barred.
- Repair left ten scan inputs short of hold (-18.8 ps at FF) behind
  registers whose output also starts a path within the setup margin. The
  global route hook now puts a delay cell at each SI pin short of the hold
  margin, where the delay cells are free (77 in this run).

The port takes neither change. The hook first ran at the port too (one
HB4xp67 at an SI pin that held by 14.7 ps), and the port's detailed route
then ended with two shorts at its ``sw_flit`` pins. With the step limited
to levels that free the delay cells, the port's global route and routing
repeat run r32's (markers 3,585 and 816 after the first two rounds, 0 at
the end; setup +1.4 ps at SS, hold +9.9 ps at FF). The switch's stage
stamps were written again after that change without running the stages,
since the switch runs the same commands.

3. Switch figures
=================

The table compares the stages with run r32 (SS setup, FF hold, spread of
the 5,295 registers' clock arrivals at SS).

============  ==========  ==========  ============  ============  ======
Stage         Setup r32   Setup r36   Hold FF r36   Spread SS     Cells
============  ==========  ==========  ============  ============  ======
Clock tree    +9.3        +9.4        -12.2         36.1          38,473
Global route  -20.7       -11.5       +8.7          42.5          38,908
Final         -           -31.7       +5.1          44.2          38,908
============  ==========  ==========  ============  ============  ======

Hold cells fell from 4,316 to 2,473 at the tree stage, and from 836 to 304
in the 20 x 10 um over the ``local_in`` pins. The detailed router's markers
by round were 23,947, 8,233, 7,428, 1,374, 478, 228, 138, 86, 86, 47, 14,
12, 11, 11, 8, 8, 6, 6, 5, 4 and 4, in 2 h 12 min (peak 20.6 GB). Run r24
left 33 after 20 rounds and run r32 3,451 after 5.

4. Switch sign-off
==================

``signoff run signoff/router_switch.toml`` is OPEN on routing, lvs, slack
and record; every other check passes. Clocks, electrical, ir and drc, open
in run r24, now pass, and their pending rows were removed.

=============================  =============  ================
Figure                         Run r24        Run r36
=============================  =============  ================
Setup WNS at SS, func          -46.4 ps       -31.7 ps (31 endpoints)
Output setup at SS             -30.9 ps       -10.8 ps (14 endpoints)
Hold WNS at FF                 +7.9 ps        +5.3 ps
Clock slew at TT               103.5 ps       56.5 ps
Port skew at FF                29.9 ps        27.6 ps
Clock spread, sign-off         56.2 ps        48.1 ps
Static drop, VDD / VSS         0.63% (VSS)    0.44% / 0.25%
Slew over 0.32 ns              79 pins        0 (worst 0.310 ns)
Routing markers                33             4
LVS shorts                     5              3
Sampled DRC (36 windows)       2              0
Cells, cell area               40,355         38,908, 5,150 um2
Power, workload                58.1 mW        58.8 mW
=============================  =============  ================

The worst setup path runs from input 3's route queue ``head_epoch`` to input
0's ``u_flit_queue.ready`` through the allocation loop, where an INVx1
drives 18.5 fF with 203 ps of slew (89.9 ps of cell delay). Three of the
four routing markers lie on M4 at x 87.3 to 87.5 um, y 34.3 to 35.4 um,
where the allocator's wires pass the supply via pads of an M5 strap; the
fourth is a short between ``ps_flit[46]`` and ``ps_tx_flit[150]`` on M3 at
the ``ps`` pins, which take every M3 track.

5. Not run
==========

No repair round was run on the routed switch. The tile was not laid out on
these views in this run; flat timing and skew across the levels were not
run.
