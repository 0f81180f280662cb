..
   ===========================================================================
   r45_changeover_mends.rst : epoch changeover mends, partitions, tile
   ===========================================================================

===========================================
Run r45: Changeover Mends and a New Base
===========================================

The engine's epoch changeover was mended for three faults (a link that
comes UP between tiles one epoch apart, U-turn bits in the markers' matrix,
and a link that comes UP in a changeover while its neighbour is still in
the old epoch). The partitions were laid out again by make from their
placed databases of run r44, with the clock balance that takes out a root
stage which overshoots, and signed off. The tile was laid out by make on
their views and the mended RTL. Slack through the SRAM macros is an
estimate, since both have a typical view only.

1. Changeover mends
===================

1.1 Causes and fixes
--------------------

- Tiles one epoch apart. A ``FAULT`` for an epoch other than the next one
  was counted and dropped, and one for the current epoch dropped, with the
  ``DISTANCE`` messages behind it held for the tile's next exchange. The
  engine now classes each ``FAULT`` against its exchange epoch (the next
  epoch in IDLE, the target from WAIT on): one epoch ahead takes the
  neighbour out of the exchange, holds its ``DISTANCE`` messages and keeps
  a recomputation towards its epoch pending; one epoch behind drops its
  ``DISTANCE`` messages up to its ``TABLES_READY``; further apart takes it
  out of every exchange until it sends a ``FAULT`` that is not apart.
- U-turn bits. ``turn_old`` kept bits 5i+i, so that with every turn bit set
  two neighbours' outputs waited for each other's marker. The engine leaves
  them out.
- Old heads on a link that comes UP in a changeover. An input whose link
  is DOWN counts as delivered, and nothing took that back when the link
  came UP. A mesh input whose link is not UP at any time in a changeover
  now takes the old epoch's table as not valid until the retirement, with
  the same latency as the table's valid bits, so the old epoch's heads
  from it are discarded and counted.

1.2 Checks
----------

The tile bench gained a neighbour that runs its own engine at another
epoch, and four cases in its ``epochs`` run (alone with
``+test=changeover``): ``split_heals`` (Input A, both orders),
``late_fault`` (Input B, bring-up swept from -20 to +60 cycles about the
late ``TABLES_READY``), ``uturn`` and ``old_heads``. On the RTL before the
mends each failed: ``split_heals`` with the tile's ``DISTANCE`` of
exchange 2 sent to W and the changeover not ended within 6,000 cycles;
``late_fault`` at the four sweep points where W comes up after the
retirement (a ``DISTANCE`` taken one step off); ``uturn`` with the
changeover not ended within 20,000 cycles; ``old_heads`` with all 12 of
W's old heads leaving the tile. On the mended RTL the bench passes its 16
items (``signoff run --only lock,design,bench``), and coverage and the
tile's mutants pass (``--only ...,coverage,mutants``). The registers run's
``FAULT`` for the current epoch is now followed by that neighbour's
``TABLES_READY``, as a neighbour one epoch behind sends it.

The message model gained the bring-up of a DOWN link (runs 6 and 7, lines
of two and three tiles with one link DOWN at the start) and the three
rules as constants. With all constants at 1 every run passes, liveness
included; each new constant at 0 gives a counterexample (Kemmerer-RTR
Protocol Models, sections 1 and 3). CI runs run 6 and the three
counterexamples (``make -C model ci``, about 100 s).

2. Partitions
=============

Both were laid out by make from the clock tree stage on (port 4 threads,
switch 8). The port's layout came out as in run r44. The switch's tree
took its root stage out::

    [INFO FLW-0952] 1 root stages, segments at 0.03 of 50 um, insertion delay 285.1 ps at SS.
    [INFO FLW-0953] Root stages taken out, insertion delay 258.5 ps at SS.

==========================  ===============  ===============
Figure (``signoff run``)    Port             Switch
==========================  ===============  ===============
Setup WNS at SS             +9.0 ps          +2.3 ps
Hold WNS at FF              +11.6 ps         +8.2 ps
Port skew at SS             8.1 ps           18.2 ps
Clock slew at TT            36.2 ps          51.9 ps
Clock latency at SS         238.0 ps         260.6 ps
Utilization                 63.8%            55.3%
==========================  ===============  ===============

Both runs end SIGNOFF OPEN with the ``tool:`` rows alone open (``design``
``bench/parameters``, and the gate-level builds of ``gatesim``,
``mutants``, ``power`` and ``ir``, which stop at Verilator's
PINNOTFOUND on the ``NUM_VCS`` pass-through, rtl/router_tile.v line 711;
signoff 1.6d). ``signoff run --record`` renewed the switch's rows of
``runs/signoff.csv``; the port's were unchanged.

The own stand-ins on the partitions of this run (``make check-ir-LEVEL``,
which runs ``check-power-LEVEL`` first, and ``check-mutants-LEVEL``):

::

    gatesim router_port: PASS (synth PASS, 24 of 24 runs passed; final PASS, 24 of 24 runs passed)
    gatesim router_switch: PASS (synth PASS, 24 of 24 runs passed; final PASS, 24 of 24 runs passed)
    power router_port: PASS (44.84 mW: cells 6.47 mW, macros 30.37 mW from Liberty + 8.00 mW macro_mw; 99.9% of pins annotated)
    power router_switch: PASS (58.39 mW: cells 20.01 mW, macros 30.38 mW from Liberty + 8.00 mW macro_mw; 99.7% of pins annotated)
    ir router_port: FAIL (VDD 0.505% over 0.5%; VDD 3.54 mV at u_input.gen_buffer[3].u_buffer.u_macro, VSS 2.69 mV (0.384%))
    ir router_switch: PASS (VDD 3.37 mV (0.481%), VSS 3.31 mV (0.473%))
    partition_mutants router_port: PASS (any 106 of 120 killed (88%, at least 85%); control 40 of 40 killed)
    partition_mutants router_switch: FAIL (any 99 of 120 killed (82%, at least 85%); control 38 of 40 killed (95%, at least 70%))

The switch's 23 surviving mutants (crossbar.v 60, 61, 76, 77;
output_markers.v 69 to 75, 136, 183; route_queue.v 87, 89; router_switch.v
226 to 230, 308, 496, 532; switch_allocator.v 226, 264, 267, 318), most of
them reset values that the bench overwrites, have no better test yet. The
three bad cases of power and drop need a laid-out port and are reported as
not run in CI.

3. Tile
=======

Make laid the tile out from its floorplan on the mended RTL and the
partitions' views of this run (10 threads)::

    FIGURES 4_cts: slow     setup WNS     -3.8  TNS       -4.4  hold WNS     26.2  TNS        0.0
    [INFO FLW-0960] global route: setup -336.8 ps, hold -21.7 ps, 19927 instances.
    [INFO FLW-0960] after repair_design: setup -407.7 ps, hold -21.7 ps, 20157 instances.
    [INFO FLW-0960] after repair_timing: setup -174.0 ps, hold -21.7 ps, 20185 instances.
    [INFO FLW-0972] Signal nets routed again: 1462 registers clocked from 445.9 to 516.1 ps at SS, spread 70.2 ps.

The routing stage left 186 markers. The final stage now runs the
routed-database repair with every footprint kept (``REPAIR_SIZE`` 0)::

    [INFO FLW-0980] routed: setup -412.8 ps, hold -46.7 ps.
    [INFO FLW-0980] swap round 1: 238 cells to SLVT, 0 put back for hold: setup -117.6 ps, hold -46.7 ps.
    [INFO FLW-0988] 14 slew drivers to SLVT and 0 sized, 0 put back for hold; 100 drivers still over the slew limit.
    FIGURES 6_final: slow     setup WNS   -117.6  TNS    -1851.0  hold WNS    -35.6  TNS      -35.6
    FIGURES 6_final: fast     setup WNS    111.1  TNS        0.0  hold WNS    -46.7  TNS      -73.5

The same repair on run r44's routed tile, in a copy, went from -599.4 to
-181.7 ps by its swaps; it also sized one cell, and the detailed route of
that cell's two nets took 25 minutes an iteration over the whole tile and
stopped on a pin without access (DRT-1231), which is why the tile keeps its
footprints.

4. Not done
===========

- The tile was not signed off, and its pending rows keep run r27's figures.
- The ECO revision was not built on this base.
- The tile's slew: 100 drivers over the limit after the final repair, none
  traced.
