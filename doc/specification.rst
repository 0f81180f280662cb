..
   ===========================================================================
   specification.rst : Kemmerer-RTR tile specification
   ===========================================================================

======================================
Kemmerer-RTR Mesh Router Tile
======================================

1. Design
=========

Kemmerer-RTR is a five-port, credit-based, fault-tolerant mesh router tile for
ASAP7 at 1.1 GHz. Four ports connect the neighbours in a 6x6 mesh (N, E, S, W)
and the fifth connects the compute tile's network interface (local). Each port
moves one 272-bit flit (256 bits of payload and 16 control bits) per cycle on
one of two virtual channels, request (VC 0) and response (VC 1), so the tile
carries 5 x 256 bits x 1.1 GHz = 1.408 Tb/s of payload. A head flit crosses
the tile in seven cycles.

The tile recovers from link failures without draining traffic. On a failure
its engine and the engines of its neighbours rebuild the route tables of the
next routing epoch by distance-vector exchange over 16-bit sideband links, and
the tiles change epoch with per-VC markers. Flits finish under the epoch that
was stamped at injection.

Everything that is seen at the pins and registers is given in the Kemmerer-RTR
Tile Interface document. This document gives the structure, the pipeline, the
clocks and the physical plan.

1.1 Parameters
--------------

The table gives the sizing parameters of the built configuration.

=================  =====  ======================================================
Parameter          Value  Meaning
=================  =====  ======================================================
``NUM_VCS``        2      VCs per port; 3 is accepted, with a second request VC
``VC_DEPTH``       32     Buffer slots per VC, 64 / ``NUM_VCS`` rounded down
``FLIT_BITS``      272    256 payload and 16 control bits
``DEST_BITS``      8      256 destinations per table
=================  =====  ======================================================

``NUM_VCS`` is set by the Verilog macro ``ROUTER_NUM_VCS`` (default 2), which
the tile and both partitions read, so that the hardened partitions are
instantiated without parameters. ``scripts/vcs3.sh`` builds the tile with
``+define+ROUTER_NUM_VCS=3``.

A flit keeps its VC number from hop to hop, so VC allocation chooses only
between inputs and never renames a VC.

2. Partitions and macros
========================

The tile has three levels. ``router_port`` is hardened once and placed four
times. ``router_switch`` is hardened once. ``router_tile`` is the top.

The table gives each level with its contents, planned size and macros.

=================  =====================  ==========================================  =======  =================
Level              Instances              Contents                                    Cells    Macros
=================  =====================  ==========================================  =======  =================
``router_port``    ``u_port_n/e/s/w``     link receive and transmit, CRC-16 check     13,100   4 buffer, 2 table
                                          and generation, input unit
``router_switch``  ``u_switch``           allocators, credit counters, route          40,400   4 buffer, 2 table
                                          queues, marker logic, 5x5 crossbar, local
                                          input unit, local transmit
``router_tile``    top                    link managers, sideband units and           13,700   1 table
                                          crossings, engine, AHB-Lite registers,
                                          reset synchronizers
=================  =====================  ==========================================  =======  =================

The cell counts are the routed sizes with ``NUM_VCS`` = 2, clock tree, scan and
repair buffers included (runs r18, r24 and r27). With four ports the tile holds
about 106,500 cells, against the 116,000 of the first estimate, which had
planned 21,000 for the port, 22,000 for the switch and 10,000 for the top. The
first synthesis gave 9,325 cells for the port and 31,800 for the switch (run
r01).

Every SRAM is behind a wrapper, and the wrappers are the only modules that name
a macro. Clock gates and synchronizers are behind wrappers too.

==================  =========================  ==========  ============================  =====
Wrapper             Macro                      Size (um)   Use                           Count
==================  =========================  ==========  ============================  =====
``buffer_ram``      ``fakeregfile_64x64``      8.36 x 28   64 payload bits of 64 flits   20
``table_ram``       ``fakeram7_256x32``        8.36 x 42   route table of one epoch,     11
                                                           distance vector
``clock_gate``      ``ICGx1_ASAP7_75t_R``      cell        enable gate, test enable on
                                                           ``test_mode``
``sync_bit``        two flip-flops             cells       one-bit synchronizer
==================  =========================  ==========  ============================  =====

Both macros have a typical timing view only. Their delays and their setup
and hold checks carry a derate of 10%, early and late, which is the sign-off
rule for a cell with a typical view only. The buffer macro's read data then
arrives 240 ps after its clock, and its inputs need 55 ps of setup and of
hold. The derate is not a corner model. The kit's SRAM-threshold cells
(DFFHQNx1 and BUFx2) are 1.57 to 1.70 times slower at SS than at TT in
clock-to-output, delay, setup and hold, and 0.65 to 0.87 times as slow at
FF, so every timing figure of a path through a macro is an estimate. The shipped behavioural model of the
register file has the wrong ports, so the project's own models of both macros,
written from the LEF pins, are used in simulation.

3. Input unit
=============

The input unit is the same module in every port and in the local port. It holds
the buffer, the control bits, both route tables and route selection.

Each VC owns a fixed region of ``VC_DEPTH`` slots of the 64 buffer entries,
used as a circular queue. The 256 payload bits of a flit are written to the four
``buffer_ram`` macros (64 bits each) and its 16 control bits to a 64 x 16 array
of flip-flops. The write port and the read port of the register file run on
``fabric_clk``. A flit written at one edge is read at the earliest three edges
later, so read-after-write spacing needs no bypass.

Each VC keeps a count of credits owed to the sender. When the link comes up the
count is set to the free slots of the VC, and each read adds one. The unit
offers one credit per VC per cycle while the count is above 0 and the link is
up.

When the link leaves UP, every VC with an open packet (a head accepted and no
tail yet) gets a poisoned tail, written as soon as the VC has a free slot. The
slot is taken from the credits owed, so the sender never owns it.

The table of each epoch is one ``table_ram``. A head flit reads the table of its
epoch at the address of its destination in the cycle after it is registered at
the pins. The engine writes only the table of an epoch that no flit uses yet
(section 6), so a write and a lookup never meet on one macro.

4. Pipeline
===========

A head flit passes seven registers from input pin to output pin, as the table
shows. Body flits follow one per cycle.

====  =====  ================  ==================================================================
Edge  Stage  Level             Work
====  =====  ================  ==================================================================
1     RX     port              The link word is registered at the pins.
2     BW     port              The CRC is checked. A good flit is written to the buffer and the
                               control array, and a head reads the table of its epoch. The CRC
                               result, the returned credits, the markers and an arrival notice
                               with the tail flag are registered.
3     RS     port to switch    The route is selected from the table entry and the live outputs,
                               and written into the switch's route queue for the input VC.
4     SA     switch            VC and switch allocation close with the credit check and update.
                               The grant is registered.
5     BR     port              The grant selects the read address, and the buffer is read.
6     ST     switch            The crossbar output is registered.
7     TX     port              CRC-16 is generated over the outgoing word, which is registered at
                               the pins.
====  =====  ================  ==================================================================

4.1 Route queue and flit count
------------------------------

For each input VC the switch keeps the number of buffered flits with a tail flag
for each (a 32-entry flag queue written by the arrival notice), and a queue of
head routes with one 4-bit entry (3-bit output code and the epoch bit) per
buffered packet, 5 inputs x ``NUM_VCS`` x 32 entries. Output codes 0 to 4 name
N, E, S, W and local, and code 7 discards the packet. Route selection writes the
queue at edge 3, and the allocator reads its head in the next cycle, so a head
flit with empty buffers is granted at edge 4. A tail grant pops the route queue
and releases the output VC.

4.2 Allocation
--------------

An input VC requests its route's output when it has a buffered flit and either
holds that output's VC or is at a head whose output VC is free. The request also
needs a credit for the output VC, and, for a head of the new epoch during a
changeover, that output VC's marker. Each input picks one requesting VC by
round-robin, and each output picks one input by round-robin, in one cycle. A
winner at a head takes the output VC. The grant takes a credit, and a credit
returned in the same cycle is added back at once.

A packet with output code 7, or routed to an output that is DOWN, is granted
with no output and no credit: its flits are read and dropped, and the packet is
counted. The rest of a packet in progress to an output that leaves UP or ACKED
is dropped the same way. Dropping uses the input's one read per cycle, so it
competes in the input's round-robin. Flits that were granted before the
output left and have not yet passed its TX register are dropped there, and a
packet whose tail is among them is counted there.

4.3 Crossbar and transmit
-------------------------

The grant goes to the input's port at edge 4, where it sets the read address of
its VC. The crossbar select is registered beside it. At edge 6 the switch
registers the crossbar output for each output, and at edge 7 the port adds the
CRC and registers the word at its pins, with the credits owed by its own input
and the output's markers.

5. Flow control and faults
==========================

Credit counters reset to zero. A receiver returns its VC depth only once its own
reset has ended and the link is up. The credit round trip is about 12 cycles,
below the VC depth of 32 (or 21), so one VC sustains one flit per cycle.

Each mesh link has a link manager in the top, in the states DOWN, TRAIN, ACKED and UP
of the interface document. Its port reports on ``ctl_crc_error`` each CRC error
of a word received while the link is ACKED or UP. While the link is neither,
and after a CRC error in UP until the port sees the link leave UP, the port
takes no word and the same pin reports each head in a word with a good CRC.
The top keeps a copy of the link state and of the error that the port saw,
and counts such a head in ``DISCARDS``. Retraining,
heartbeats and the limits that declare a link DOWN are as the interface
document gives them. The fresh bit in the training messages makes
a tile that has been reset since the link came up look like a failed link to
its neighbours, so they rebuild their tables without it, and a table that no
tile will build is never waited for.

6. Epochs
=========

Each epoch has its own table in every input unit and its own turn matrix,
which the engine takes from the slot's ``TURN`` register when FLOOD starts. Two
epochs can be live at once, the current and the next, in table slots chosen by
the epoch's parity. The engine builds the next epoch only in the slot of a
retired epoch, and a second recomputation waits until the changeover before it
has retired.

6.1 Recomputation
-----------------

The engine walks the states IDLE, WAIT, FLOOD, ROUNDS, WRITE and CHANGEOVER. In
ROUNDS it reads the distance-vector macro at each destination, sends its
distances to each neighbour of the exchange (Tile Interface, section 3.3), and
writes the distances received from them back at the same address. A word of
the distance-vector macro holds the four distances received from N (bits 7:0),
E, S and W for one destination. The table entry of input ``i`` for destination
``d`` is:

* ``d`` equal to ``NODE_ID``: allowed set local only, distance 0.
* otherwise: distance D, the least of received(o) + 1 over mesh outputs ``o``
  of the exchange, other than ``i``, that the turn matrix allows from ``i``,
  saturated at 255, and the allowed set of every such ``o`` with received(o) + 1
  equal to D, empty if D is 255. The output ``o`` = ``i`` is left out whatever
  the turn matrix says, so no table allows a U-turn.

The distance sent to neighbour ``n`` follows the same rule with ``i`` = ``n``.
The table is marked valid two cycles after its last entry is written, so that
no lookup reads a slot while it is written.

The local input (``i`` = 4) uses the same rule with its own row of the turn
matrix.

6.2 Changeover
--------------

After WRITE the engine sets the table valid, sends ``TABLES_READY`` and switches
the injection epoch of the local input unit. The switch then runs the marker
rules of the interface document for every output VC. It keeps, for each output,
VC and epoch parity, the number of packets whose route is queued or in progress,
so that "holds no flit of the old epoch" is one compare. A packet holds its
output VC until its tail is registered at TX, so the new parity appears at the
earliest in the word after the last old tail. The count itself drops at the
edge after the tail's grant, and the marker decision then passes the marker
state register and the marker register towards the port before TX registers
it, one edge behind the tail. A head of the new epoch waits in the allocator
until its output VC's marker has been sent. When every output VC has sent its
marker and every input VC has delivered one, the switch reports retirement,
the engine clears the old table's valid bit and returns to IDLE.

A marker that is lost to a CRC error is not lost: the marker is a level in every
word, and the retrain that follows the error carries it again.

6.3 What the models decided
---------------------------

The message and pipeline models (``make model``) were written from this
document. The rule changes that they found are part of this document and of
the interface document, and their findings are in the Kemmerer-RTR Protocol
Models document.

7. Clocks, resets and modes
===========================

The tile has two clocks, asynchronous to each other.

===============  ===========  ============  ==============================
Clock            ``func``     ``shift``     Domain
===============  ===========  ============  ==============================
``fabric_clk``   0.909 ns     10 ns         partitions, engine, AHB-Lite
``sb_clk``       5.0 ns       10 ns         sideband units
===============  ===========  ============  ==============================

Every flip-flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset pin is sampled by a two-stage synchronizer of its
own domain and distributed from there. The
partitions receive the synchronized fabric reset. Each crossing between the
domains is an asynchronous FIFO of four 16-bit words with Gray-coded pointers,
whose pointers pass through ``sync_bit`` instances. Each end of a FIFO is
cleared by its own domain's reset and by the other domain's reset seen through
a synchronizer, which is why each reset must last 40 ns.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1 and both clocks run at 100 MHz. Uncertainty is 27 ps for setup and 8 ps
for hold in every mode, with 5% OCV. Setup is judged at SS (0.63 V, 100 C) and
hold at SS and FF.

7.1 Fabric clock distribution
-----------------------------

The fabric clock reaches every register of the three levels within 100 ps at
SS, TT and FF. The levels share that skew as the table below gives. Insertion
is counted from a level's own clock pin to the mean arrival at its registers.
Arrivals are the late ones with OCV, and every figure holds at each corner.

================================================  ==============================
Item                                              Budget
================================================  ==============================
Registers of a partition about its mean           +/- 20 ps
Registers of the top about their mean             +/- 20 ps
Partition insertion, port and switch              one target, within 5 ps
Top's latency to the five partition clock pins    within 5 ps of each other
Top's register mean against each partition's      within 10 ps
OCV on the trunk that two levels do not share     15 ps (5% each side)
Output hold past the driving partition's mean     30 ps (section 8)
================================================  ==============================

Two registers of different levels are therefore at most 20 + 20 + 10 + 15 =
65 ps apart, which leaves 35 ps for the growth from the tree's estimate to the
routed clock nets. Every pin of both clock trees (buffers, gates, registers and
SRAM clock pins) has at most 60 ps of slew at TT in both modes. The trees are
built to 60 ps at SS, so that TT and FF stay within it.

Inside a partition, the tree builder's branches are balanced after the tree
is built. Small clock gates join the tree one level above their registers'
leaf, the SRAM clock pins get buffers of their own fed from the tree, and an
early group gets delay stages at its gate or leaf buffer. Both partitions are
built to the same insertion, so that the top drives all five partition clock
pins through matched branches of one structure and needs no delay chain in
front of a partition. The port, whose own tree is the shorter, makes up the
difference at its clock root with the tree's own buffer type and wire, so
that the delay scales from corner to corner as the tree does.

The top's clock enters on the west edge. A root buffer beside the pin drives
a trunk up and down the west region to two taps, one in the north channel
and one in the south channel. The port's clock pin stands in the middle of its
switch group, and the two ports of a row lie 125.06 um apart, so a tap at the
middle of its row's two pins reaches both through branches of 62.5 um (north
tap at x 97.13 um, south tap at x 112.98 um, which the scripts compute from
the pins). The switch's clock pin moves to its south edge between the
``local_in`` and ``local_out`` groups (x 105.1 um in the tile), and is fed
from the south tap. Every one of the five branches has the same structure,
62.5 um of wire from its tap with a detour where the pin is nearer, ending in
the same buffer beside the pin, so that the branches scale alike from corner
to corner. The fenced regions of the top get taps of their own on the trunk,
followed by delay stages of the tree's buffer type and wire up to the
partitions' arrival less their own tree. The clock nets are routed before the signal nets, on M5 and M6 with
double width and spacing, which the tree's wire model assumes, and the
branches are balanced once more from the routed arrivals.

The sideband clock enters on the west edge beside the fabric clock. Its tree
reaches the sideband logic of the four links, each in a fence beside its
link's sideband pins, and the sideband ends of the crossings. Its period is
5 ns, so only its slew is budgeted, at 60 ps as above.

8. Timing budgets
=================

The tile's port budgets are the specification's and are given in the interface
document. They are designed for the 455 ps of the ECO revision from the start.
Every partition output is driven by a register or a macro output, and every
partition input ends at a register or a macro input, except the four
through-paths below. Each side of a boundary leaves 65 ps for the other side's
clock skew and OCV. The share of each side is counted from its own clock edge,
and the two shares and the 65 ps add up to the period less the 27 ps of
uncertainty (882 ps).

==================  =======================================  ==============================  =======  ========
Path                Port side                                Switch side                     Port ps  Switch ps
==================  =======================================  ==============================  =======  ========
Route select        table read data, route select            route queue register            517      300
Crossbar            buffer read data to pin                  crossbar, ST register           300      517
Read address        pin to buffer read address               grant register to pin           567      250
CRC generation      CRC-16 and TX register                   ST register to pin              667      150
Register to         register to pin, or pin to register      register to pin, or pin to      250      567
register                                                     register
==================  =======================================  ==============================  =======  ========

Every partition output holds its value for 30 ps past the partition's mean
clock arrival at each corner, plus the 8 ps of hold uncertainty, which each
partition's constraints check. This covers the 10 ps by which two partitions'
means may differ (5 ps at the pins and 5 ps of insertion) and 5% OCV on each
side of the trunk that they do not share, about 150 ps at SS and 100 ps at
FF. A partition's own checks already take OCV on its own tree. Inputs hold
from the receiving partition's mean clock arrival, which is the insertion
target. Paths between a partition and the top's registers are repaired at
the top, in its fences.

The tile's own port budgets count from the mean clock arrival at its
registers, as sign-off's port checks do. A mesh neighbour is the same tile
with the same clock latency, so that latency cancels across a link, and the
link's 455 ps and the 100 ps of top-level wire are shared out from that mean
arrival. Link and local inputs hold from it too.

Signals between the top and a partition are register to register, with the
driving side's 250 ps. A mesh link input gets 455 ps outside the tile and
100 ps of top-level wire, so the port's input delay is 555 ps, and likewise at
the output.

9. Floorplan
============

The tile is near-square. The partitions' outlines follow from their
utilization targets (56% in the port, 48% in the switch) and are fixed at RTL
freeze. Partitions may be mirrored and are never rotated.

::

    +-------------------+--------+-------------------+
    | u_port_n  (MY)    | centre | u_port_e  (MY)    |
    +----+--------------+ region +--------------+----+
    | W  |            u_switch                  | E  |
    |reg.|                                      |reg.|
    +----+--------------+--------+--------------+----+
    | u_port_w  (MX)    | centre | u_port_s  (MX)    |
    |                   | region |                   |
    +-------------------+--------+-------------------+

The RTL is frozen, and with it the outlines below, since every level has
reached GDS (runs r13, r16 and r15). Later RTL changes need a reason from a
report, a review or a failing test. Utilization counts standard cells and
macros over the core, which lies 0.54 um inside a partition's die.

=================  ==================  ========================================
Level              Outline (um)        Note
=================  ==================  ========================================
``router_port``    85.05 x 66.69       Core 5,509 um2, 55.9% at synthesis
``router_switch``  163.80 x 77.22      Core 12,390 um2, 48% at synthesis
``router_tile``    210.114 x 245.7     Ports on both sides of 40 um regions
=================  ==================  ========================================

The port master has both pin groups on its bottom edge, all on M3. The link
group lies at its left end, from 0.62 to 38.96 um, with its first 104 pins on
every track and the other 480 on every second. The switch group follows from
39.0 to 61.9 um on every track. Mirrored, every port faces the switch across
a channel, and its link group faces the central region of its row (N and S)
or the west or east region (W and E). The N and S links turn into their
central region, 220 pins of each link on M7 above or below the region and the
rest over their port, so that their pins lie within 25 um of the middle of
the edge (N 37.0 to 124.0 um, S 85.6 to 173.0 um). The W and E links turn in
the channels beside their regions to the tile edge at mid-height. The switch
stands 23.148 um from the west edge, between a west region of 19.132 um and
an east region of 23.2 um.

The local port's pins are on the west half of the south edge in the base
revision (85.6 to 104.8 um) and on the east half after the ECO (105.3 to
124.5 um), on M3 and M5 below the south central region. The switch's
``local_in`` and ``local_out`` groups stand side by side above them on every
second M3 track (85.1 to 105.0 and 105.2 to 125.0 um), so that neither
revision moves the switch's pins. In the base revision the ``local_out`` wires
jog about 20 um west to their tile pins, and after the ECO the ``local_in``
wires jog about 20 um east. The ECO moves the pins only, so in the ECO
revision the local port's 554 buffers stand about 19.7 um west of their
pins, and the rule that every switching port has a buffer beside its pin
does not hold there. Moving the buffers with their pins would route both
nets of every buffer again, 1,108 nets against the ECO revision's own goal
of 774 rerouted nets, although its 554 moved instances (3.0% of the top's)
are within the 10% allowed (trial of run r44 on a placed tile).

The top's own logic is placed in fences: the AHB-Lite registers in the west
region beside the AHB-Lite pins, each link's manager beside that link's
sideband logic, the engine beside its distance-vector macro in the east
region, and the N link's sideband logic in the north central region beside
its pins. A link manager's events then start next to the link they describe.
The link managers' and the engine's state that AHB-Lite reads back in
``STATUS`` is copied into registers beside the AHB-Lite registers every cycle,
so that the read multiplexer no longer crosses the tile within the output's
410 ps. A read therefore returns that state as it stood one cycle before the
data phase. The copies reset with the fabric reset to the values of the state
they copy. The registers that AHB-Lite writes, ``IRQ_STATUS`` and the counters
are read directly.

The engine registers the OR of the four link events at its input, because
the event otherwise crosses the tile from a link manager through the engine's
receive ready into a dispatch's message register in one cycle (run r27). The
engine therefore takes a link event one cycle after the link's ``link_dead``
has changed. ``IRQ_STATUS.recompute`` takes its events through a register as
well, so that it rises in the cycle in which the engine enters WAIT and a
STATUS read that follows an ``IRQ_STATUS`` read shows WAIT. A link event and a
``CMD.release`` in the same cycle or one cycle apart may give one
recomputation or two, and the tables that result are the same either way.

Every tile port that switches has a buffer beside its pin, at the tile edge,
so that no port drives logic or a partition pin directly. From south to north
the tile holds a 10 um strip, the south port row, a 10 um channel, the
switch, a 10 um channel, the north port row and a 5 um strip. The north strip
holds the N link's buffers (584 link and 36 sideband pins, about 620) in its
18 rows under the link pins. The south strip holds those of the S link and
the local port (about 1,170) in its 37 rows, and its other rows stay empty as
routing room for the turn. Those of the W and E links, AHB-Lite and the
controls stand in the west and east regions. The N and S links come down from
M7 into the strip rows and go back up to M7 over their port. Rows of the channels under each link
group are left out. M6 is closed over every partition by a routing blockage of
the tile, and the tile reads the partitions' abstracts without their M6
obstruction, because the global router otherwise gives M7 over a block only
half of its tracks.

Inside each partition the buffer macros stand in a row facing the switch pin
group and the table macros face the RX stage, each with its pin edge towards the
logic. Macro halos are about 2 um, with room on the pin side for the hold buffers
of each macro input.

10. Power
=========

Partitions route M1 to M6 with their supply pins on M6. The top routes signals to
M7 and builds its grid on M8 and M9, fed from bumps on a 28 um checkerboard, so
each rail's bumps are 40 um apart. M7 straps carry the current from M8 down to
the partitions' M6 pins. Over each partition they are as wide and as close as
the links' M7 routing leaves room for, since they are the only path into the
partitions. The top's drop analysis draws a partition's whole current from
its M6 pins where they cross the partition's vertical centre line, so every
partition has a pair of M7 straps on that line, landing on every M6 pin, and
the pins carry no current along their length in that analysis. The
partitions' own analysis takes their M6 pins as sources, so the drop along a
pin between landings inside a partition is not counted at either level, and
the straps land on every M6 pin at most 10.8 um apart, under the links too. The 3% static drop is shared as 2.5% for the
top and 0.5% inside each partition. Power analysis counts 1.5 mW for each
``fakeregfile_64x64`` and 1.0 mW for each ``fakeram7_256x32``.

11. Test
========

Every flip-flop is a scan flip-flop. Chains are built per partition and per clock
domain, at most 400 flip-flops long, stitched by location, and never end on the
first stage of a synchronizer. The top connects the partitions' chains to its
scan ports in the order of the interface document.
