..
   ===========================================================================
   r37_tile_trunk_trial.rst : tile trial on run r32's partition views
   ===========================================================================

=================================================
Run r37: Tile Trial on Run r32's Partition Views
=================================================

The tile's committed scripts (grid of run r31, trunk of run r33, port
buffers and fences of run r35, the STATUS copies and the engine's event
register) were taken together through synthesis, placement, the clock
tree and the global route in a copy of the project, on 4 threads. The port's views are run r32's
signed-off views. The switch's were written from run r32's global route
database (one corner a session), so its pins and outline are those of the
committed scripts and its timing is that of global route.

1. Causes and changes
=====================

The first clock tree put the five partition clock pins 15.6 ps apart at SS
(budget 5 ps) and aimed the top's registers 15 ps early.

- The trunk took a partition's insertion as the midpoint of its view's two
  clock tree arcs. The port's view reads 200.5 to 237.2 ps, a midpoint of
  218.9 ps, for a register mean of 234.2 ps. Both partitions are built to
  ``CLOCK_INSERTION``, which the trunk now takes.
- The switch's clock pin on the south edge lies 14.5 um from its tap,
  against 67.6 um for each port's pin. Placed along the channel, its branch
  buffer moved towards the trunk that feeds the tap and gained on its input
  what it lost on its output. The branch now takes a detour across the
  channel into the central region, and the buffer is moved along it until
  the pin lags its tap's ports by less than 1 ps.
- The trim moved the trunk split into the west link's fence without
  joining it, and the legalizer pushed it 5.4 um out (5.8 ps on the north
  ports). Trunk and feed buffers now leave their old fence and join the one
  they stand in. This was tried in a separate session on the tree stage's
  database, not through a whole tree stage.

2. Figures
==========

The table gives the stages' figures (SS setup, FF hold, spread of the
1,359 top registers' clock arrivals at SS).

====================  ==========  ==========  ===========  ===========  ======
Stage                 Setup SS    Hold FF     Spread SS    Pins SS      Cells
====================  ==========  ==========  ===========  ===========  ======
Placement             -15.2       -11.0       ideal        ideal        14,986
Tree, first run       -31.3       +15.0       42.7         15.6         16,588
Tree, changed trunk   -19.4       +15.0       38.2         5.8          16,639
====================  ==========  ==========  ===========  ===========  ======

Every switching port has its BUFx4 beside the pin (3,183). The fabric reset
into the switch, -78.6 ps at placement in run r35, passes by +7.3 ps. The
worst setup at the tree stage runs from the engine to the link dispatches
(``u_engine.state_q`` to ``g_link[0].u_dispatch.message_data``) across the
tile: the top's tree of about 420 ps shares only its root between the
groups, so the path gets 4.9 ps of pessimism back against about 40 ps of
OCV. Clock slew at TT is over 60 ps on 17 pins (84.9 ps at a south leaf
that drives the top registers of the south channel, 43 um away).

3. Global route
===============

The first global route did not end. Two 50-round routes were stopped after
more than an hour; a 12-round trial left 500 overflowing edges (394 on M6),
and the global route hook then stopped in its incremental route with
GRT-0229 (a usage of 65,534 against a limit of 3,400 at GCell 338, 7), so no
global route database was written. The placement study of run r35, without
a tree and repair, had routed with no overflow.

Of the 500 edges, 368 were horizontal edges of zero capacity inside the
switch, within 6.8 um of its east edge (y 85 to 165 um). The engine's and
the E link's fences covered the whole east region beside the switch, so
the top's logic on the switch's 131 east pins stood in the south channel's
east end, 35 to 50 um below the pins (78 setting registers, 193 gates and
buffers, then 129 clock and hold buffers from the tree stage), and its nets
rose over the switch on M7 and crossed its edge into the pins. The E link's
fence now leaves 8 um beside the switch, and the ``ctl_*`` registers stand
in a fence of their own beside the pins. The hook opened its incremental
route before setup repair, which routes the nets it changes for its own
parasitics; it now opens it after the repair, as after repair_design. That
cause is inferred from the order of the steps and was not traced.

==============================  ==========  ==========
Global route after the tree     Overflow    Rounds
==============================  ==========  ==========
Committed fences                500         12
E link fence 8 um back          188 / 7     12 / 50
And the settings fence          0           18
==============================  ==========  ==========

With both changes the global route stage (repair and hook included) ended
with no overflow: setup -55.0 ps at SS, hold -58.4 ps at FF, the top's
registers spread over 114.0 ps at SS (42.0 ps after the tree), 16,555
cells. The hook's repair and legalization tripled the spread and made the
FF hold misses; that was not looked into.

4. Not run
==========

The stage ran as a variant of the flow's steps in the copy, not through
make. Detailed routing, the final stage and sign-off were not run.
