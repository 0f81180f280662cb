..
   ===========================================================================
   r46_markers_and_parameters.rst : marker mends, partitions without parameters
   ===========================================================================

=======================================================
Run r46: Marker Mends and Partitions Without Parameters
=======================================================

Two more faults of the epoch changeover were mended in the RTL, the
partitions lost their parameter override, and the tile's cross-tile reset
nets gained a register in each link. The port was laid out again by make
and signed off; the switch, whose output markers changed, was laid out
again from synthesis and did not finish detailed routing; the tile was
taken to its final stage as a trial over the switch's views of run r45. Slack through the SRAM macros is an estimate, since
both have a typical view only.

1. RTL
======

1.1 Changeover
--------------

- A neighbour held apart (Kemmerer-RTR Tile Interface, section 3.3) sends
  markers of its own epoch sequence, and every output that the old turn
  matrix lets it feed waited for its marker to take this tile's parity:
  the bench's ``apart_marker`` case stayed in CHANGEOVER (``STATUS``
  0x00aa025b). The engine now gives each input a marker skip while its
  neighbour is apart, and from then to the retirement once it has been
  apart in the changeover (``mark_skip``); the tile hands the switch the
  current parity as that input's marker. The same inputs take the old
  table as not valid (``old_closed``), so their heads of the old parity are
  discarded and counted.
- A DOWN output took the new parity at once, and nothing took that back
  when its link came UP in the changeover: the ``down_output`` case saw
  old-epoch flits leave on W under the new marker about 30 cycles after W
  came UP. A DOWN output now waits for its old flits and its inputs'
  markers like any other output, without the ``TABLES_READY`` condition,
  and retirement waits for every output's marker.

Both cases were written from the specification by a helper that did not
write the RTL, and each failed on the RTL before the mend. Bench 16 of 16
(``signoff run ... --only lock,design,bench,coverage,mutants``): coverage
99.1% of lines and 97.5% of branches, tile mutants 26 of 30 and 20 of 20.
The message model gained the constant ``DOWN_OUTPUT_WAITS``; ``make
model`` passes every run with it, and run 7 also passes with it at 0, so
no run of the model reaches the case.

1.2 Partitions without parameters
---------------------------------

``NUM_VCS`` of the tile and both partitions comes from the macro
``ROUTER_NUM_VCS`` (default 2), and the five partition instances take no
parameter, as a hardened block must (``signoff help levels``). Sign-off's
gate-level builds of a partition then bind its netlist, and its
``bench/parameters`` item passes.

1.3 Link reset copies
---------------------

Run r45's final tile missed setup by 117.6 ps at SS (412.8 ps before the
threshold swaps) on paths from the reset synchronizers through the AND of
``fabric_side_n`` and a buffered net across the tile to the links' FIFO
pointer synchronizers, dispatch, link managers and the engine: 856 ps from
the launch, with wire stages of 62 to 166 ps and slews of 187 to 499 ps at
their sinks. Each link now registers ``fabric_side_n``, ``link_reset_n``
and ``sb_down`` once beside its units (its fence takes the copies), and the
engine registers ``sb_down``. Bench, four-state check and proofs pass.

2. Port
=======

Make laid the port out again from synthesis (4 threads)::

    FIGURES 6_final: slow     setup WNS     10.4  TNS        0.0  hold WNS     33.3  TNS        0.0
    FIGURES 6_final: fast     setup WNS     15.1  TNS        0.0  hold WNS     11.6  TNS        0.0
    FIGURES 6_final: cells 13774  area 1827 um2  SLVT 17.0%  utilization 62.9% (cells and macros over 5509 um2)

``signoff run signoff/router_port.toml`` (signoff 1.6d)::

    SIGNOFF PASS router_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +8.95 ps at SS, hold +11.58 ps at FF, port skew 8.1 ps, clock slew
36.2 ps at TT, power 45.455 mW (workload, macros by their stated power),
static drop 0.282%, mutants 28 of 30 and 20 of 20, gate simulation 24 of
24. The figures were written to ``runs/signoff.csv`` by ``--record``.

3. Switch
=========

Make laid the switch out again from synthesis (8 threads)::

    FIGURES 4_cts: slow     setup WNS     -2.7  TNS       -2.7  hold WNS    -11.6  TNS      -11.6
    FIGURES 5_1_grt: slow     setup WNS   -100.6  TNS     -303.9  hold WNS     33.8  TNS        0.0
    FIGURES 5_1_grt: fast     setup WNS     44.0  TNS        0.0  hold WNS      6.0  TNS        0.0

The worst path after the global-route repair runs from ``pe_flit[61]``
through an AO21x1 that drives 30.8 fF (slew 502 ps) to
``u_crossbar.g_output[0].flit_q[61]``. Detailed routing went from 31,178
violations to 419 in 16 rounds, the last ones taking 15 to 30 minutes each
at the end, rose to 794 in the next round and was stopped after 18 rounds.
Of the 853 markers of its tenth round, 810 lay in x 40 to 70 um, y 10 to 30
um (by layer, all markers: M2 410, M3 236, M4 130), where the cells fill 43%
of a box at x 40 to 62 um, y 8 to 30 um, against 50% in a box of the same
size at x 100 to 122 um. The switch has no final database and no sign-off on
this RTL.

4. Tile trial
=============

The tile was laid out by make on this RTL over the port's views of this
run and the switch's views of run r45 (``make -o abstract-router_switch``,
6 threads), as a trial of the reset copies; it is not a result of make
over the current partitions::

    FIGURES 4_cts: slow     setup WNS    -22.1  TNS     -134.1  hold WNS     29.8  TNS        0.0
    [INFO FLW-0960] global route: setup -308.6 ps, hold -8.6 ps, 19948 instances.
    [INFO FLW-0960] after repair_design: setup -168.1 ps, hold -8.6 ps, 20103 instances.
    [INFO FLW-0960] after repair_timing: setup -102.1 ps, hold -8.6 ps, 20134 instances.

Run r45 read -174.0 ps after the same repair. The reset paths no longer
lead. The worst path at global route runs from ``crc_error_seen[1]`` to the
E link's manager (``link_event``, ``reply_delay``) through wire stages of 98
to 177 ps. The routing stage left 228 markers (186 in run r45), and the
final stage, with the routed-database repair that keeps every footprint,
read (12 threads)::

    [INFO FLW-0980] routed: setup -77.9 ps, hold -17.1 ps.
    [INFO FLW-0980] swap round 1: 119 cells to SLVT, 0 put back for hold: setup -74.5 ps, hold -17.1 ps.
    [INFO FLW-0988] 16 slew drivers to SLVT and 0 sized, 0 put back for hold; 70 drivers still over the slew limit.
    FIGURES 6_final: slow     setup WNS    -74.5  TNS     -559.9  hold WNS      9.0  TNS        0.0
    FIGURES 6_final: fast     setup WNS    170.4  TNS        0.0  hold WNS    -14.4  TNS     -679.0

Run r45 read -412.8 ps routed and -117.6 ps after its swaps, with hold
-46.7 ps at FF and 100 drivers over the slew limit. In OpenSTA on the final
database and SPEF at SS, the 12 worst endpoints are all in the N and E
links' managers (``reply_delay``, ``link_event``, ``window_open``), and the
worst slew is 582 ps against 320 ps. The tile's picture in the README is
this trial's final database. Of 22,515 nets of run r45's final tile, 40 had routes over three times
their pins' half-perimeter plus 60 um, most of them engine nets near x 181
to 188 um, y 78 to 84 um, the corner of the engine's fence and the channel
south of the switch; at placement only 12 such nets were found, most of
them clock nets.

5. Not done
===========

- The switch's detailed routing did not converge, so neither the switch nor
  the tile is signed off on this RTL, and the ECO revision was not built.
- The trial tile was not signed off: it is laid out over the switch's
  views of run r45, whose RTL is the earlier one.
