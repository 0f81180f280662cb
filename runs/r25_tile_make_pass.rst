..
   ===========================================================================
   r25_tile_make_pass.rst : tile built by make on the final partitions
   ===========================================================================

===========================================================
Run r25: Tile Built by Make on the Final Partitions
===========================================================

``make final-router_tile`` laid the tile out from synthesis on the final
views of the port (run r18) and the switch (run r24), with the flow files of
commit "Tile tree hook joins the second repair's buffers to the supplies"
(NUM_CORES = 12). Unlike the trial of run r23, the switch's views are those
written from its final database, and every stage ran from the project's own
make targets. The stages before the tree ran twice more for flow edits
(the tree hook's supply hookup, and the tile's hooks taken out of the layout
inputs); the figures below are from the last pass.

1. Flow changes of this run
===========================

- ``merge_gds.py`` merges the tile's GDS in place of the flow's script. On
  run r23's DEF the flow's merge had added the port's and switch's shapes to
  the tile's generated via ``VIA_VIA45_1_2_58_58`` and the tile's larger M4
  plate to theirs, and read the kit's cells three times. Sign-off's lvs then
  found the partitions "not drawn as in their library" and traced nothing.
  On the same DEF with the new merge, lvs traced the whole tile and listed
  62 shorts (at the trial's routing markers).
- ``partition_obstruction.tcl`` copies the partitions' M6 obstruction from
  their abstracts into the masters before detailed routing. On run r23's
  database the port's LEF then matched its abstract in sign-off's macros
  check.
- ``global_route_done.tcl`` (tile): repair_design and at most 800 setup
  repair iterations at the global route's parasitics, new buffers into their
  loads' fences, incremental routes. No hold repair: none of
  ``-max_iterations``, ``-max_passes`` or ``-max_buffer_percent`` bounded
  ``repair_timing -hold`` on run r23's tree database.
- ``tile.tcl``: the switch stands on the 48 nm grid taken downwards and the
  north row counts from it. The channels check passed on the placed tile
  (16 channels, widest 10.000 um).

2. Placement and clock tree
===========================

The tree hook balanced 1,339 fabric registers from 365.8 to 497.2 ps (as
built) to 501.4 to 570.4 ps at SS, chained the ports' clock pins to 349.5 to
367.4 ps (5 to 10 delay buffers) and the switch's to 255.7 ps (1), by the
views' insertion of 166.3 and 255.7 ps. 1,240 repair and gate buffers joined
their loads' fences. The stage check passed.

========  ========  =========  =========  ===========  ===============
Corner    Setup     TNS (ns)   Hold       Clock mean   Spread over
          WNS (ps)  (SS)       WNS (ps)   (ps)         1,339 regs (ps)
========  ========  =========  =========  ===========  ===============
SS        -2.6      -0.004     +21.3      492.7        64.9
FF        +119.0    0.00       +15.0      317.5        57.9
========  ========  =========  =========  ===========  ===============

13,520 cells, 1,856 um2, SLVT 11.8%, utilization 72.9%.

3. Global route and repair
==========================

With 50 rounds of rip-up the route ended with no overflow on any layer
(21 min 23 s). The hook's figures at the route's parasitics:

=========================  ==========  ==========  ==========
Step                       Setup (ps)  Hold (ps)   Instances
=========================  ==========  ==========  ==========
after global route         -617.5      -84.2       16,519
after repair_design        -409.7      -271.5      16,689
after setup repair         -108.7      -299.9      16,803
=========================  ==========  ==========  ==========

repair_design fixed 122 slew and 1 load violation (170 buffers, 65 cells
resized); setup repair ran its 800 iterations (worst at
``u_engine.u_tx_gate.u_icg/ENA``). Hold fell from -84.2 to -271.5 ps with
the first legalization and incremental route, and the clock spread over the
fabric registers at the route's parasitics reached 357.5 ps at SS (mean
597.1, from 531.6 to 889.2 ps), against 175.6 ps in run r23 without repair.
Timed with placement parasitics, the fabric registers' clock arrivals in the
repaired database were within 12.1 ps of the tree's (all 1,858 registers,
a script of this run), so no clock cell was changed or moved far: the
spread comes from the clock nets' global routes. The legalization after
repair_design moved cells by 11,316 um in all (up to 194.9 um), and the
incremental route then routed their nets again, clock leaves among them,
without the first route's 50 rounds. That is the next cause to remove
(clock cells and registers fixed in legalization, or the clock nets left out
of the incremental route); it was found after the detailed route had
started.

========  ========  =========  =========  ===========  ===============
Corner    Setup     TNS (ns)   Hold       Clock mean   Spread over
          WNS (ps)             WNS (ps)   (ps)         1,339 regs (ps)
========  ========  =========  =========  ===========  ===============
SS        -108.7    -2.49      -299.9     597.1        357.5
FF        +37.9     0.00       -291.9     403.3        319.3
========  ========  =========  =========  ===========  ===============

13,804 cells, 1,916 um2, SLVT 14.5%, utilization 73.0%.

4. Detailed route and GDS
=========================

The partitions' M6 obstruction was copied back before the detailed router
(one rectangle for each master). Nine rounds (0 to 8, the tile's setting)
took 1 h 20 min on 12 threads (peak 18.3 GB), with markers after each
round of 9,902, 4,032, 3,989, 2,157, 1,374, 952, 856, 768 and 638. Of the
last 638, 468 lie in the east column (x over 170 um, the engine and the
link units by the switch's east edge), 73 in the west (x under 30 um) and
97 between; the most common are shorts on M2 (81) and M3 (48) and
end-of-line keep-outs on M2 to M4 (221). ``merge_gds.py`` merged the GDS
with the port's of run r18 and the switch's of run r24 (148 and 179 cells
shared with earlier sources, all drawn alike). The stage checks passed.

The final report read:

========  ========  =========  =========  ===========  ===============
Corner    Setup     TNS (ns)   Hold       Clock mean   Spread over
          WNS (ps)             WNS (ps)   (ps)         1,339 regs (ps)
========  ========  =========  =========  ===========  ===============
SS        -112.6    -4.61      -259.7     586.0        317.5
FF        +37.2     0.00       -257.7     392.4        289.1
========  ========  =========  =========  ===========  ===============

13,804 cells, 1,916 um2, SLVT 14.5%, utilization 73.0%.

5. Sign-off
===========

``signoff run signoff/router_tile.toml`` ran every check, drc included, on
the make-built database, GDS and netlist (22 min on 12 cores). Verdict FAIL
only because the pending row ``router_tile:macros`` had nothing left under
it. The row is removed; ``signoff run --only macros`` then passed (15 of
15 items), so every other miss stands under a pending row. 20 checks pass, among
them macros (every partition's LEF, Liberty and model agree with the
database), bench, gatesim, equiv, rtl, structure, crossings, sdc,
constrained, exceptions, power (246.05 mW) and grid.

==============  ===============================================================
Check           Result
==============  ===============================================================
routing         30 rules fail: shorts on M2 to M7 (161), end-of-line
                keep-outs and spacing on M2 to M7, cut spacing on V2 to V6;
                70 nets have wires on M8 (the router's top layer is M8, set
                for the global router's sake)
lvs             the partitions are drawn as in their own GDS and the tile is
                traced: 70 shorted groups, at the routing markers
drc             2,812 markers in 15 rules on the sampled windows: 1,986
                V6.S.1-2-3 and 27 M6.W.2 in the grid's via arrays east of the
                switch, 732 M4.W.3, spacing at the routing markers
slack           setup -112.6 ps at SS (u_engine.epoch_q[4] to
                u_engine.peer_ready_q[0]), 117 endpoints; ahb_hrdata[1]
                -119.8 ps; hold -259.7 ps at SS, 275 endpoints at FF (engine
                scan paths); scan_out hold -58.6 ps at FF
clocks          port skew 49.3 ps at SS, 50.6 ps at FF (14 to 33 of 297 port
                registers); clock slew 242.8 ps at TT on 89 pins
electrical      slew over 0.32 ns on 158 pins at SS (worst 1.072 ns, the link
                receive FIFOs' gate test enables); load on 6 pins; 3,013
                ports with no buffer between them and logic or a partition
ir              VDD 3.82%, VSS 3.55% against 2.5%
levels          the switch's run is OPEN (run r24)
record          no row in runs/signoff.csv (the tile does not pass)
==============  ===============================================================

6. A variant of the repair after global route
=============================================

To find what widened the clock after the route, the global route stage ran
again in a copy of the project on the same tree database, with the hook of
this run changed in one place: during each legalization after a repair, the
registers, clock gates and clock buffers that were there before it and kept
their master were held in place (LOCKED), so that their nets were not
routed again. Holding every unchanged cell instead stopped the legalizer on
a resized register (DPL-0017).

=========================  ======================  ======================
At the route's             This run                Registers and clock
parasitics, SS                                     cells held
=========================  ======================  ======================
after repair_design        -409.7 / -271.5 ps      -284.8 / -84.2 ps
after setup repair         -108.7 / -299.9 ps      -229.0 / -84.5 ps
clock spread, 1,339 regs   357.5 ps                167.0 ps
hold at FF                 -291.9 ps               -84.5 ps
=========================  ======================  ======================

Held clock cells keep the spread and hold near their values before the
repair (175.6 ps and -96.9 ps in run r23), at a cost in setup after the
800 iterations. The variant was not routed further and is not in the flow.

7. Checks across the levels
===========================

``make -f scripts/checks.mk`` on the sign-off folders of the port (run
r18), the switch (run r24) and this tile:

==============  ==============================================================
Check           Result
==============  ==============================================================
scan shift      PASS at every level on the final netlists: port 8 chains,
                switch 16, tile 56 chains through all three levels (13,173
                scan flip-flops, longest 331)
flat timing     FAIL: func setup -181.6 ps at SS (737 endpoints), -14.0 ps at
                FF (1); hold -259.7 ps at SS (116), -257.7 ps at FF (746);
                shift hold -69.1 ps at SS, -91.4 ps at FF (366); shift setup
                met
skew            FAIL: fabric skew across the hierarchy 411.8 ps at SS over
                12,654 registers (491.5 ps at ``u_port_w`` to 903.3 ps at
                ``u_engine.tbl_addr[5]``), 391.7 ps at FF, 398.0 ps at TT,
                against 100 ps
utilization     PASS: port 62.4%, switch 54.8%
channels        PASS: 16 channels, widest 10.000 um
SLVT share      PASS: port 19.2%, switch 13.0%, tile 14.5%
IR sum          FAIL: VDD 3.82% (tile) + 0.39% (switch) = 4.21%, VSS 3.55% +
                0.63% = 4.18%, against 3%
==============  ==============================================================

8. What this run decided
========================

- The tile is laid out, routed and merged to GDS by its own make targets on
  the final partitions, and the whole sign-off runs on it with LVS tracing
  through the partitions.
- The repair after global route must not move the clock network: the next
  tile run holds registers, clock gates and clock buffers in its
  legalizations (section 6), and gives the detailed router M7 as its top
  layer, so that no signal lands among the M8 straps.
- The grid's M6 to M7 via arrays east of the switch break V6 spacing (1,986
  markers): those connections need a wider cut pitch.
