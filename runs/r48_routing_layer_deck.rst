..
   ===========================================================================
   r48_routing_layer_deck.rst : whole-die routing-layer deck, miss count test
   ===========================================================================

=================================================
Run r48: Routing-Layer Deck and Heartbeat Limit
=================================================

Every level was laid out again by make from a clean checkout of the commit
of run r47 (port 4 threads, switch and tile 8), with no change to RTL,
constraints or flow. The project's routing-layer deck
(``signoff/decks/routing_layers.drc``) now runs on each level's whole GDS
as an own deck of sign-off, and the bench's ``link_down`` run times a
heartbeat loss with ``HB_MISS_LIMIT`` at 5. Slack through the SRAM macros
is an estimate, since both have a typical view only.

1. Routing-layer deck
=====================

Sign-off's DRC runs the kit's KLayout deck on 36 windows of 10 um of a large
die (36 of the port's 63 and of the switch's 136). That deck reads no pin
shape (datatype 251) and leaves every polygon with an edge of 36 nm or less
out of M2.S.1 and M3.S.1. The own deck takes wires and pin shapes together
and measures, on the whole die, M2.S.1 and M3.S.1 (18 nm, edges of any
length), M2.S.6 and M3.S.6 (20 nm corner to corner, no projection) and
M4.AUX.3 to M7.AUX.3 (an inner corner of the merged layer, or an edge off
both axes). Sign-off's run shows that it reads the whole GDS::

    klayout -b -r /work/main/signoff/decks/routing_layers.drc -rd input=.../router_port/out/final.gds ...
    PASS  drc          4 of 4 items passed, 358 s
            pass own/routing_layers: 8 rules ran

On wires alone the port's GDS gave 10 M3.S.6 markers at its south edge
(x 44.7 to 45.4 um, y 0.25 um), each between a via's M3 stub on one pin
track and the wire of the next pin, which starts at the stub's end 18 nm
away; the pin shapes (y 0 to 0.288 um) cover the stubs, and with them
counted the port has no marker. ``tests/cases/routing_drc_bad.py`` writes
the deck's cases; ``tests/run_bad_cases.sh`` passed with the clean case
passing and the short-edge, corner, bend and jog cases and a missing GDS
each failing.

2. Heartbeat miss limit
=======================

With the bench's ``HB_MISS_LIMIT`` of 2, a miss count that steps down
wraps to 15 at the first miss and reaches the limit at the second period,
as the right count does. ``link_down`` now sets the limit to 5, requires
the loss 72 to 112 sideband cycles after the heartbeats stop (81 on the
RTL), and holds link E UP through two gaps of 48 cycles. With the count
stepping down (``tests/cases/miss_count_down.patch``) the bench reads::

    BENCH FAIL [link_down] ... link declared DOWN 32 sideband cycles after the heartbeats stopped (HB_PERIOD 16, HB_MISS_LIMIT 5)

``signoff run signoff/router_tile.toml --only bench,faults``: bench 16 of
16, faults 1 of 1 (the patch as a ``[[fault]]``); with ``lock,design,
bench,coverage,mutants`` coverage 99.1% of lines and 97.5% of branches,
mutants 26 of 30 and 20 of 20.

3. Partitions
=============

``signoff run`` on each partition's final database (signoff 1.6d), own
deck included::

    SIGNOFF PASS router_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS router_switch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Port setup +9.0 ps and hold +11.6 ps; switch setup +1.3 ps and hold
+3.4 ps; every record figure within its 2% of ``runs/signoff.csv``, which
was not renewed. The switch's final stage routed 10 nets again after its
repair in two attempts (one stopped on a pin without access).

4. Tile
=======

Make laid the tile out over this run's partitions (8 threads, 3 h 30 min
from synthesis to the final stage)::

    FIGURES 4_cts: slow     setup WNS    -37.4  TNS     -245.2  hold WNS     32.4  TNS        0.0
    [INFO FLW-0957]   west    474 registers from 494.3 to 513.3 ps, mean 501.1.
    [INFO FLW-0960] global route: setup -1454.9 ps, hold 10.7 ps, 20121 instances.
    [INFO FLW-0960] after repair_design: setup -611.2 ps, hold 9.8 ps, 20446 instances.
    [INFO FLW-0960] after repair_timing: setup -168.7 ps, hold 0.7 ps, 20482 instances.
    FIGURES 6_final: slow     setup WNS   -157.7  TNS    -2675.3  hold WNS      7.8  TNS        0.0
    FIGURES 6_final: fast     setup WNS    103.6  TNS        0.0  hold WNS     -2.5  TNS       -2.5

Global routing overflowed on 31 edges (M4 18, M6 12, M7 1). Detailed
routing went from 6,806 markers to 162 in 9 rounds, and 83 drivers stayed
over the slew limit. The west link's registers are again clocked 43 to 45
ps after the other links'.

``make check-routing-drc-router_tile`` (3 min) on the final GDS::

    FAIL M2.S.1: 2 markers at (189.787,82.116;189.787,82.134)|(189.779,82.134;189.779,82.116); ...
    FAIL M3.S.1: 7 markers at (91.944,0.253;91.944,0.287)|(91.935,0.287;91.935,0.253); ...
    ok   M2.S.6
    ok   M3.S.6
    FAIL M4.AUX.3: 2 markers at (91.65975,0.26275;...); (91.75575,0.25675;...)
    FAIL M5.AUX.3: 4 markers at (91.91875,0.24175;...); ...
    FAIL M6.AUX.3: 6 markers at (186.38875,157.91875;...); ...
    FAIL M7.AUX.3: 4 markers at (37.65475,245.17175;...); (37.66275,245.44475;...); ...
    routing_drc: FAIL (25 markers in build/router_tile/out/final.gds)

The M3.S.1, M4.AUX.3 and M5.AUX.3 markers at the S edge lie in the first
0.3 um of the die beside tile pins (x 91.66 to 91.94 um and 102.67 to
102.72 um), the M7.AUX.3 markers at x 37.66 um by the N edge and x 167.26
um by the S edge, 8 nm apart in x, where a wire meets a pin off its track.
The M6.AUX.3 pairs at x 125.60 um and 186.39 um, 32 nm apart in y, and
the M2.S.1 and M3.S.1 markers at x 189.1 to 189.8 um lie at partition
edges. At x 186.39 um, y 103.98 um the switch's M2 rail ends with no other
M2 within 0.1 um, and no M2.S.6 marker is there. The causes were read
from the markers' places only; no shape was studied further and the
layout was not changed for them (``signoff/pending``,
``router_tile:drc:own/routing_layers/*``).

5. Not done
===========

- The tile is not signed off; its pending rows other than the levels and
  the own deck keep the figures of their runs. Sign-off's full run of the
  tile was not made.
- The 25 markers of the routing-layer deck were not removed, and the tip
  spacings M2.S.2 to M2.S.5 and M3.S.2 to M3.S.5 are not measured by it.
- The switch's clock spread and the tile's regressions at global route
  were not studied.
- ``signoff run signoff/router_tile.toml --only drc --seed 1`` (110 of 550
  windows) failed the own deck's six rules with the counts above, the
  kit's M4.AUX.3, M5.AUX.3, M5.S.1, M5.S.2 and M6.AUX.3 at the same S and N
  edge places, and M4.W.3 with 785 markers, which were not held to the
  memories' pins by ``scripts/nested_pins.py`` in this run.
