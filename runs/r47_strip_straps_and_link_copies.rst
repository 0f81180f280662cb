..
   ===========================================================================
   r47_strip_straps_and_link_copies.rst : switch grid strips, link copies
   ===========================================================================

=====================================================
Run r47: Switch Strip Straps and Training Copies
=====================================================

The switch's extra supply straps were cut to the strips between its macros,
and the switch was laid out again by make from its floorplan on the RTL of
run r46. Each link of the tile takes its own copy of the training
registers. The tile was taken to global route as a trial over the switch's
views of run r45; the tile laid out by make over this run's switch views had
passed its clock tree and had not finished when the run was recorded. Slack through the
SRAM macros is an estimate, since both have a typical view only.

1. Switch supply grid
=====================

The partitions' grid adds M5 pairs in every cell strip between two macros
side by side, and pdngen drew them over the core's full height. Below the
local input's macros they stood beside the core's own pairs: at x 54.8 to
58.3 um four pairs within 3.5 um ran up from the bottom edge, each with an
M2 to M5 via stack on every rail. Run r46's detailed routing kept 419
markers, most in x 45 to 60 um, y 10 to 25 um; shorts and spacing faults to
those stacks on M3 and M4 were among them, while the cells there were no
denser than elsewhere. The switch's ``POST_PDN_TCL``
(``flow/router_switch/pdn_done.tcl``) cuts each extra pair to its strip,
from the lower of the two macros' bottom edges less the 2 um halo upwards,
with its vias and its via stacks' M3 and M4 pads below that point::

    [INFO FLW-0922] Cut 19 extra M5 straps to their strips and removed 6667 vias and via pads below them.

The core's own pairs, 2.7 um apart, feed the rails below the strips. The
first attempt left the stacks' M3 pads behind, and the placement stage's
supply check stopped the run (PSM-0069 on VDD and VSS). The port keeps its
grid as signed off in run r46.

2. Switch
=========

Make laid the switch out from its floorplan (8 threads, 1 h 30 min to the
final stage)::

    FIGURES 4_cts: slow     setup WNS     15.0  TNS        0.0  hold WNS    -16.4  TNS     -124.7
    FIGURES 5_1_grt: slow     setup WNS    -19.1  TNS      -64.2  hold WNS     27.9  TNS        0.0
    FIGURES 5_1_grt: fast     setup WNS     63.6  TNS        0.0  hold WNS      3.5  TNS        0.0

Detailed routing went from 25,539 violations to none in 17 rounds
(54 min); run r46 had stopped at 794 after 18. The final stage read::

    [INFO FLW-0980] routed: setup -42.9 ps, hold 5.8 ps.
    [INFO FLW-0981] 824 cells swapped to SLVT, 0 put back for hold.
    [INFO FLW-0980] size round 1: 2 cells sized up, 0 put back for hold: setup 2.6 ps, hold 5.8 ps.
    [INFO FLW-0988] 6 slew drivers to SLVT and 0 sized, 0 put back for hold; 2 drivers still over the slew limit.
    FIGURES 6_final: slow     setup WNS      2.6  TNS        0.0  hold WNS     26.7  TNS        0.0
    FIGURES 6_final: fast     setup WNS     58.9  TNS        0.0  hold WNS      5.8  TNS        0.0

``signoff run signoff/router_switch.toml`` (signoff 1.6d) on that database
failed one check besides the pending row that routing no longer needed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 15 pins over; worst _47928_/B1 0.3244 ns (at most 0.32), _48092_/B1 0.3243 ns (at most 0.32)
    SIGNOFF FAIL router_switch (not signed off): 26 passed; failed: routing, electrical, record

Setup +4.6 ps at SS and hold +4.2 ps by sign-off; gate simulation 24 of 24,
mutants pass, power 58.9 mW, DRC and LVS pass. The 15 pins are loads of one
BUFx10 on 95 loads (x 97.9 to 121.3 um, y 9.2 to 27.8 um). The common
repair had tried its SLVT twin, which left it over 95% of the limit, found
no filler room for a larger drive and put the twin back. The switch's
final hook now keeps the twin of such a driver unless hold falls short of
its margin; the twin has the same footprint, so nothing is routed again.
The final stage, run again::

    [INFO FLW-0989] 2 drivers over 95% of the slew limit kept their SLVT twin, 0 put back for hold; 2 still over 95% of it, 0 over the limit.

``signoff run signoff/router_switch.toml``, with the pending row of the
switch's routing removed::

    SIGNOFF FAIL router_switch (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

and, run again with ``--record``, which wrote its figures to
``runs/signoff.csv``::

    SIGNOFF PASS router_switch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +4.6 ps at SS (``pe_route_port[0]`` to input 1's route queue), hold
+4.2 ps at FF (``pe_tx_flit[271]``, an output budget), port skew 25.6 ps at
SS, clock slew 39.8 ps at TT, mutants 27 of 30 and 20 of 20, gate
simulation 24 of 24, power 58.9 mW, static drop 0.49% on VDD at an SRAM
clock buffer west of the first table macro (x 27.3 um, y 76.4 um) and
0.36% on VSS, against 0.5%. Sign-off's clock skew is 42.4 ps, over the
specification's 40 ps for a partition's clock spread (section 7.1), which
sign-off does not judge.

3. Tile
=======

3.1 Training register copies
----------------------------

In run r46's trial the worst setup path at the final stage, -74.5 ps at SS,
ran from ``TRAIN_TIMEOUT`` in the register file to the N link's manager
through 400 ps of wire, and at global route the worst ran from
``crc_error_seen[1]`` to the E link's manager. Each link now registers
``TRAIN_TIMEOUT``, ``RETRAIN_LIMIT`` and ``RETRAIN_WINDOW`` beside its
units, so a write to them reaches the links one ``fabric_clk`` edge later.
Each link's fence holds those copies and its bit of the registers that take
the port's CRC report and the link state back (``crc_error_seen``,
``port_up_*``, ``port_hold_*``, ``port_failed_seen``); in run r46's trial
those stood free beside the register file, at x 30 to 41 um, y 166 to 169
um, 70 to 160 um from the N and E fences. Tile bench 16 of 16, coverage and
mutants pass (``signoff run ... --only lock,design,coverage,mutants``), and
the four-state check and the ``NUM_VCS`` = 3 build pass.

3.2 Port buffers
----------------

The new synthesis put a BUFx2 on ``ahb_hrdata[24]``. The register file's
fence took it in as the fan-in of its outputs, the port buffer step then
placed it at the edge outside the fence, and detailed placement stopped on
the region check (DPL-0033). The floorplan now leaves a synthesis buffer on
an output port out of every fence, as it did one on an input.

3.3 Trial at global route
-------------------------

The tile was taken to global route by make over the port's views of run
r46 and the switch's views of run r45 (``make -o abstract-router_switch``,
6 threads); it is not a result of make over the current partitions::

    FIGURES 4_cts: slow     setup WNS    -56.6  TNS     -298.3  hold WNS     31.7  TNS        0.0
    [INFO FLW-0957]   west    474 registers from 486.4 to 516.5 ps, mean 503.9.
    [INFO FLW-0960] global route: setup -553.3 ps, hold -49.9 ps, 20128 instances.
    [INFO FLW-0960] after repair_design: setup -415.9 ps, hold -49.9 ps, 20427 instances.
    [INFO FLW-0960] after repair_timing: setup -233.9 ps, hold -49.9 ps, 20509 instances.

Run r46's trial read -102.1 ps after the same repair. Global routing
overflowed on 44 edges, and the west link's registers were clocked 47 ps
after the other links' (mean 503.9 ps against 456.2 to 458.9 ps). In
OpenSTA on the trial's global-route database with this run's switch
views, which are not the views that the trial was built on, the worst
paths end at the switch's ``ctl_inject_epoch`` (-207.7 ps) and
``ctl_link_up[3]`` (-143.8 ps), each with a last wire of 250 to 350 ps into
the switch's pin, and then at the E link's manager (``link_event``,
-106.8 ps). These causes were not studied further in this run.

3.4 Tile by make
----------------

Make then laid the tile out over the port of run r46 and the switch of
this run (8 threads). Its clock tree stage read::

    FIGURES 4_cts: slow     setup WNS    -37.3  TNS     -242.6  hold WNS     32.4  TNS        0.0
    FIGURES 4_cts: fast     setup WNS    213.0  TNS        0.0  hold WNS     15.0  TNS        0.0
    [INFO FLW-0957]   west    474 registers from 494.0 to 513.1 ps, mean 500.9.

The west link's registers are again clocked about 44 ps after the other
links' (means 456.5 to 458.4 ps). Global routing had started when the run
was recorded.

4. Not done
===========

- The tile laid out by make over this run's partitions had not finished
  when the run was recorded; it is not signed off, its pending rows keep
  run r27's figures, and the ECO revision was not built on a new base.
- The trial's regressions at global route (the switch's control pins, the
  west link's clock, 44 overflowing edges) were not studied.
