..
   ===========================================================================
   r23_tile_trial_pass.rst : tile on the partitions of this plan, a trial
   ===========================================================================

===================================================
Run r23: Tile on the Partitions of This Plan, Trial
===================================================

The tile was laid out again from synthesis on this plan's partitions while
the switch was still in its detailed route: the port's views of run r18 and
the switch's views written from its global route database of this session
(the balance step of run r21 in, one corner a session, clocks propagated,
placement parasitics). The switch's pins and outline are those of its final
views. ORFS ran the tile's stages in a scratch copy of the project, with the
flow files of commit "Tile tree: balance and repair buffers join their
loads' fences" (run r22), on 5 or 6 threads. It is not the tile that
``make final-router_tile`` builds on the final switch views, which has not
been run.

1. Placement and clock tree
===========================

Synthesis, floorplan and placement took about ten minutes. The fences held
3,816 (register file), 2,161 (engine) and 952 (N link) cells; 1,339
fabric and 519 sideband flip-flops were stitched into 6 and 2 chains.

The tree hook balanced the tile's registers to 488.5 to 564.8 ps at SS and
chained the ports' clock pins to 330.3 to 346.5 ps (5 to 10 delay buffers)
and the switch's to 243.3 ps (2), by the views' insertion of 166.3 and
266.2 ps. Repair added 2,205 hold buffers, and 60 more after 1,129
buffers joined their fences.

========  ========  =========  =========  ===========  ===============
Corner    Setup     TNS (ns)   Hold       Clock mean   Spread over
          WNS (ps)             WNS (ps)   (ps)         1,339 regs (ps)
========  ========  =========  =========  ===========  ===============
SS        0.0       0.00       +15.6      485.2        74.4
FF        +116.2    0.00       +15.0      307.5        61.5
========  ========  =========  =========  ===========  ===============

2. Global route
===============

With 50 rounds of rip-up the route after the tree ended with no overflow on
any layer (R2). Timing at the route's parasitics fell far:

========  ========  =========  =========  ===========  ===============
Corner    Setup     TNS (ns)   Hold       Clock mean   Spread over
          WNS (ps)             WNS (ps)   (ps)         1,339 regs (ps)
========  ========  =========  =========  ===========  ===============
SS        -420.3    -43.59     -82.4      534.0        175.6
FF        +83.0     0.00       -96.9      344.5        125.7
========  ========  =========  =========  ===========  ===============

Two causes were read from the paths (global route parasitics loaded by an
incremental route of the stored guides):

- Data nets: the worst path (``g_link[3].u_dispatch.message_data[13]`` to
  ``message_lost``) has a flip-flop output of 39.2 fF at 503 ps of slew and
  an inverter driving 54.9 fF; the placement estimate had neither. The
  flow's tile skips the repair after global route.
- Clock: the engine's registers came 550.6 to 687.0 ps at SS. The large
  clock gates hang on the tree builder's macro tree, clustered four to a
  leaf over up to 328 um: the leaf net that feeds the engine's ``via`` gate
  spans 137 um between its pins, and the first balance buffer after it
  took 124.6 ps. The tree stage's estimate (M5 wires, no detours) saw
  none of it.

Two variants were tried from the same databases:

- The route's own repair (``SKIP_INCREMENTAL_REPAIR = 0``): repair_design
  added 171 buffers and resized 57 cells, setup repair brought its worst
  slack to -63.5 ps (RSZ-0062, not all repaired), and hold repair found
  1,535 endpoints at -76.5 ps, TNS -16.42 ns. After about 60 minutes and
  1,040 iterations it stood at -40.1 ps, TNS -4.03 ns, and was stopped.
  Not adopted: it does not end within a session's stage.
- The macro tree with at most two sinks a leaf over 40 um (one sink a leaf
  crashed the tree builder with signal 11 in ``writeClockNetsToDb``): after
  the tree -2.2 ps at SS, spread 90.9 ps; after the route -345.5 ps, spread
  171.1 ps, no overflow. Not adopted: the spread after the route hardly
  moved.

3. Detailed route, GDS and sign-off
===================================

To list the tile's misses on this plan, the database without the route's
repair went on to the detailed router with its rounds bounded at 4 for the
trial (the tile's setting is 8): 6,782 markers after the first round and
814 after the fourth, in 1 h 15 min on 6 threads (peak 15.6 GB). Fill and
GDS followed with the port's GDS of run r18 and the switch's of run r24
merged in. The final report read setup -348.7 ps at SS, hold -95.4 ps at
FF and a clock spread of 161.9 ps at SS over 1,339 registers.

The database, GDS, SPEF and netlist were copied to ``build/router_tile/out``
and ``signoff run signoff/router_tile.toml`` ran every check but drc, which
was left out for time. Its ``ir`` check failed to run: the bump feed points
of the sign-off configuration had been generated before the M8 and M9
straps were widened and lay on no strap. They were generated again by
``flow/router_tile/bumps.tcl`` from this run's database and ``ir`` ran
alone with its own output folder.

==============  ===============================================================
Check           Result
==============  ===============================================================
equiv           FAIL only on its pending row ``router_tile:equiv:macros``,
                under which nothing fails any more (the tile's RTL joins the
                partitions' chains): the row is removed
macros          FAIL: the LEF the tile was laid out with differs from the
                partitions' (the tile's routing views leave out M6, and the
                switch's abstract came from its global route)
lvs             not traced, since the partitions' cells differ likewise
routing         627 markers, 380 in the east column, 127 in the west
slack           setup -348.7 ps at SS (``g_link[1]`` FIFO read pointer to
                its dispatch unit), 311 of 7,709 endpoints; outputs -198.4 ps
                at ``ahb_hrdata[11]``; hold -95.4 ps at FF on 302 endpoints
clocks          port skew 56.0 ps at SS on 10 of 298 port registers; clock
                slew 112.8 ps at TT on 59 pins
electrical      slew over 0.32 ns on 281 pins at SS, worst 1.135 ns
ir              VDD 3.82%, VSS 3.55% (4.56% and 4.08% in run r15)
levels          the switch's run is OPEN (run r24)
power           246.2 mW
==============  ===============================================================

The bench, gatesim, rtl, crossings, sdc, constrained, exceptions, mutants,
coverage, corners and placement checks pass on the trial's netlist.

The checks across the levels on the three sign-off folders (the tile's of
this trial): utilization and SLVT share pass (port 62.4%, switch 54.8%;
SLVT 19.2%, 13.0%, 11.8%); channels fail at 10.002 um between the N and E
ports and the switch, against 10 um; the IR sum did not run, since the
script takes an ``ir`` check that is open as not run. The flat timing and
skew scripts looked for the parasitics under the corner's name (``slow``),
which sign-off 1.6 writes under the kit's (``SS``); the scripts now take
either.

With that change both ran on the three sign-off folders (final netlists and
SPEF of every level, each partition copy with its own parasitics):

- ``make check-skew``: FAIL, fabric skew across the hierarchy 210.4 ps at
  SS over 12,654 registers (477.8 ps at ``u_port_w`` to 688.2 ps at
  ``u_engine.tbl_addr[5]``), 210.9 ps at FF and 209.7 ps at TT, against
  100 ps;
- ``make check-flat``: FAIL, func setup -348.7 ps at SS (1,033 endpoints),
  hold -81.0 ps at SS and -95.4 ps at FF (460 endpoints); shift hold the
  same, setup met.
