..
   ===========================================================================
   protocol_models.rst : message and pipeline models and their findings
   ===========================================================================

==============================
Kemmerer-RTR Protocol Models
==============================

Two Murphi models check the rules of the Kemmerer-RTR Tile Interface and the
Kemmerer-RTR Mesh Router Tile specification where requests meet. The message
model (``model/link_protocol.m``) follows link words, credits, sideband
messages, epochs and markers between tiles. The pipeline model
(``model/tile_pipeline.m``) follows one tile cycle by cycle through its seven
registers. Both are checked with Rumur (Debian package ``rumur``), whose C
output is compiled with ``cc -O2 -mcx16 -pthread`` and run on two threads.

Each rule change found in section 3 is a constant of its model. The changes
of sections 3.1 to 3.6 and the decisions of section 4 are now rules of the
interface and the specification. Sections 3.7 to 3.9 check the changeover
rules of the Tile Interface, sections 3.3 and 4.4. The models apply every one of them, and ``make
model`` passes. Setting a constant to 0 puts the earlier rule back, and
``make -C model counterexamples`` checks that each such run fails.

1. Message model
================

1.1 Contents
------------

The model holds a line of three tiles (a, b, c), the 2x3 mesh (a b c over
d e f), or for the bring-up runs a line of two or three tiles in which link
a-b starts DOWN. Each tile has the input units, outputs, link managers and
engine of the specification, and each link carries link words one way and
sideband messages the other, both in order.

* A flit is a packet number, its place in the packet, a tail bit and a poison
  bit. The epoch is stamped on the packet at injection. A link word holds a
  flit or none, at most one returned credit, and the ``mark`` bit of each VC.
* Every VC has a buffer of ``DEPTH`` slots, the open-packet state, the
  poisoned tail still owed, the output it is sending to and the received
  marker. Every output VC has its owner, credit counter and marker.
* Link states are DOWN, TRAIN, ACKED and UP with ``TRAIN_REQ``, ``TRAIN_ACK``
  and ``TRAIN_DONE``. A link in DOWN or TRAIN sends idle words that fail the
  CRC, so an UP neighbour sees an error. A write of the link's bit in
  ``CMD.bringup`` takes a DOWN link to TRAIN and sends ``TRAIN_REQ``. A DOWN
  end answers ``TRAIN_REQ`` only while its own bring-up is pending.
* The engine has the states IDLE, WAIT, ROUNDS and CHANGEOVER. FLOOD and
  WRITE are single steps. A recomputation that is asked for while the engine
  is busy is kept and starts when the old epoch retires. One ``DISTANCE`` per
  neighbour stands for all rounds. It carries its sender's exchange epoch,
  which only the checks read.
* The neighbours of an exchange are those that are live at the release, less
  those whose ``TABLES_READY`` for its epoch came before any ``DISTANCE``.
  For each neighbour the engine also keeps whether it is one epoch ahead, in
  which case its ``DISTANCE`` is held for the next exchange, and whether its
  ``DISTANCE`` messages are dropped up to its next ``TABLES_READY``.
* A link that comes UP from DOWN starts a recomputation at both ends. An end
  in CHANGEOVER sends ``TABLES_READY`` on it again. Retirement waits while
  the link is between DOWN and UP, and after that until the hold ends, which
  is a step of its own.
* Even epochs use XY turns and odd epochs YX turns. The bring-up runs allow
  every turn (``TURN0`` = ``TURN1`` = 0x1FFFFFF), which in a line adds only
  the U-turn bits. The table of an epoch is data (dimension-order routing
  under its turns) with one allowed output per entry. A DOWN output removes
  that entry, so the packet is discarded.

The faults are a CRC error (the next word, or an idle word, is lost at an UP
receiver), a heartbeat loss at one end of a link, and a software release. A
link in TRAIN or ACKED times out only when its neighbour is DOWN, because
only then can no answer come. The bring-up runs have no link faults. Their
software writes ``CMD.bringup`` at either end of a-b at any time, and may
release b once. A sideband message is taken only after every
link word that its sender sent before it, because the link path is a few
cycles long and the sideband crossing is tens of cycles.

1.2 Runs
--------

The line of three carries packet 1 (a to c, two flits), packet 2 (b to c) and
packet 3 (a to c), so 1 and 2 meet at b's east output and at c's local
output, and 1 and 3 form one flow. The mesh carries the packets of the cycle
a-b-e-d. Packets 1 (a to e) and 2 (e to a) are injected in epoch 0, and
packets 3 (b to d) and 4 (d to b) in epoch 1. The bring-up runs carry packet
1 (a to the last tile, one flit). The table gives each run, its faults and
its size with one VC and a depth of one.

===  =====  ================================================  =======  =========  =======
Run  Tiles  Faults and traffic                                Packets  States     Time
===  =====  ================================================  =======  =========  =======
0    line   one CRC error at any end                          1, 2, 3     23,376  1 s
1    line   software release at b, engine waits in WAIT       1, 2, 3     77,654  3 s
2    line   heartbeats lost at c (from b) and at a (from b)   1          747,592  27 s
3    line   CRC error at a, heartbeats lost at c              none        10,038  1 s
4    line   CRC error at a, heartbeats lost at a              1          160,586  7 s
5    2x3    software release at b                             1 to 4     948,977  92 s
6    1x2    a-b DOWN, bring-up at a and b, release at b       1           64,047  5 s
7    line   a-b DOWN, bring-up at a and b, release at b       1          803,538  111 s
===  =====  ================================================  =======  =========  =======

Runs 0 to 4 are the start states of one verifier (1,019,246 states, 36 s),
and runs 5, 6 and 7 are a verifier each. Runs 2 to 4 release the engine at
once, and run 2 sends no ``DISTANCE``. With two VCs the line verifier reaches
1,464,707 states in 75 s, and with a depth of two 1,794,070 states in 74 s.
The liveness check takes 140 s for runs 0 to 4 and 453 s for run 5. All of
these pass and are left out of ``make model`` for time.

In runs 6 and 7 a release of b before the bring-up leaves a one epoch behind
b, and a-b can come UP during b's recomputation, in its changeover or after
it retires. Every tile ends on epoch 1 or 2. The times of runs 6 and 7
include their liveness check.

1.3 Checks
----------

A check that fails stops the run with its trace.

* At both ends of an UP link, credits held plus flits and credits in
  flight plus buffered flits (and a poisoned tail still owed) equal the VC
  depth, for each direction and VC. No flit enters a full VC and no counter
  passes the depth.
* A head takes only a free output VC, and every other flit is sent
  by the owner.
* Flits of a packet reach the NI in order, packets of one flow in
  injection order, and a head never arrives inside an open packet.
* Every flit sent on an output VC belongs to the epoch that the VC's
  marker stands for, so old flits, the marker and new flits leave in that
  order, and no head of an older epoch arrives for an output VC whose marker
  has moved on. A head that reads its table finds it valid and holding its
  own epoch. In the bring-up runs a head whose epoch's table is not valid is
  discarded and counted instead (interface, section 2.5).
* Every ``DISTANCE`` that an exchange uses was sent in the exchange of the
  same epoch.
* When a tile retires an epoch, no head of that epoch waits unless
  it is to be discarded, no packet of it is in progress, and none is on its
  way on an UP link.
* When the traffic has drained and every engine is idle, every packet
  has reached its NI whole, or has been counted in ``DISCARDS`` or
  ``POISONED``, or its head was in the word that failed the CRC. The tiles
  at the two ends of every UP link are then on one epoch.
* A message that its receiver's state does not expect is an error.
  Section 4 lists the messages that the model drops instead.
* A state in which no step is possible while the traffic has not
  drained is an error. Faults are limited and traffic is finite, so this is
  the deadlock check, and a changeover that never ends shows as a deadlock.
* From every state, a state with the traffic drained and every engine idle
  can be reached (liveness). In the bring-up runs that state must also have
  every tile on one epoch, every link UP and no message on its way. Only the
  bring-up runs check liveness in ``make model``. For runs 0 to 5 it is left
  out for time, and section 1.2 gives its one run.

1.4 What it leaves out
----------------------

Resets are not modelled, so the fresh bit is always 0. Only the bring-up runs
take a DOWN link up, and they have no CRC errors, heartbeat losses or training
time-outs. While a link is UP, its receiver sees the marks of the words in
flight or else the sender's present marks, so the stale mark that the
retirement hold covers is not modelled. A ``FAULT`` from a tile two or more
epochs apart is an error in the model, and no run reaches it.
``RETRAIN_LIMIT``, heartbeat messages and their timing, distance vectors and
tables that follow the faults are left out. Every table
entry allows one output, so the selection pointer is not modelled. The local
port is always up and its NI takes every flit. The mesh run returns credits
directly rather than in link words, and an engine there sees a neighbour's
``FAULT`` and ``TABLES_READY`` as soon as it is sent. It has no link faults.

2. Pipeline model
=================

2.1 Contents
------------

The model is one tile with the west, north and local inputs and the east and
south outputs, one VC and a depth of two. Each clock edge is one step, in
which the neighbours, the NI and the engine choose what they do.

==========  ======================================================================
Stage       State in the model
==========  ======================================================================
RX          Flit and ``mark`` of each input's word
BW          Buffer write, table read of the head's epoch, marker and arrival notice
RS          Tail-flag queue and route queue (output, epoch) per input VC
SA          Requests, round-robin per output, VC owner, credit check and update
BR          Buffer read and its output select
ST          Crossbar register per output
TX          Output word with the output's marker
==========  ======================================================================

The switch keeps, per output and epoch parity, the number of packets whose
route is queued or in progress, and per output the marker, the credit counter
and the neighbour's ``TABLES_READY``. Table 0 is valid until retirement and
table 1 from the engine's write, which also switches the injection epoch.
Credits come back to an output three cycles after its flit leaves TX, and to
a neighbour two cycles after the slot is read. A credit returned in the cycle
of a grant is added back at once. No other stall or bypass is modelled.

West sends packet 1 (epoch 0, two flits) and then packet 2 (epoch 1). North
sends packet 3 (epoch 1). The NI sends packet 4, whose epoch is the injection
epoch in the cycle it is accepted. All four leave east. Epoch 0 has no turn
from north to east, so the east marker waits for west and the local input
only. A neighbour sends its marker after its last old flit and after the
tile's write, alone or in the word of its first new flit. In the second start
state the west link is DOWN, as at the edge of the mesh, so the NI is the only
old feeder of the east output that still sends.

2.2 Runs and checks
-------------------

The table gives the size of each start state. Together they take 34,210
states and 32 s.

=================  ========
Start state        States
=================  ========
west link UP         32,552
west link DOWN        1,658
=================  ========

The checks are the following.

* No flit is written into a full VC, no grant is made for a VC whose flit
  count is 0, and no route queue or flag queue overflows.
* Every word on an output carries the marker of its flit's epoch, and the
  marker never goes back.
* A head reads only a valid table, and the old epoch retires only when no old
  flit is in any register or buffer of the tile.
* Flits leave in order, and packets from one input to one output in their
  order of arrival.
* A head that enters an empty tile alone leaves on its output pins after
  edge 7, seven steps after it was set up at the input pins.
* From every state, a state in which all packets have left and the old epoch
  has retired can be reached (liveness). The clock can always step, so this
  is the deadlock check.

2.3 What it leaves out
----------------------

The model has one VC, so the round-robin between VCs of one input is not
modelled. CRC errors, link state changes, poisoned tails, discards, the local
output and a second changeover are left out, as they are in the message
model. Throughput is not measured.

3. Findings
===========

Each finding below is a counterexample to the rules that the documents had
when the models were written, with the smallest rule change that removes it.
Each change is now a rule of the section that the finding names, and the
models pass with all of them.

3.1 Heads ignored during a retrain are not counted
--------------------------------------------------

Constant ``COUNT_IGNORED``, message model, run 0.

#. c sees a CRC error on a word from b. c goes to TRAIN, sends ``TRAIN_REQ``
   and starts sending failing idle words.
#. b, still UP, sends packet 2 whole (one flit) to c.
#. c takes the word, which has a good CRC, and ignores it because it is in
   TRAIN.
#. b sees the failing words and retrains. Packet 2 was not in progress at b,
   so b counts nothing, and c never saw its head.

Packet 2 is lost and no counter shows it. The rule now in section 4.3 of the
interface counts in ``DISCARDS`` every head in a CRC-good word that
arrives while the link is not UP or ACKED.

3.2 Crossing training requests
------------------------------

Constant ``CROSSING_ACK``, message model, run 3.

#. a sees a CRC error on a word from b, goes to TRAIN and sends ``TRAIN_REQ``.
#. b sees a's failing idle words, goes to TRAIN and sends ``TRAIN_REQ``.
#. Each receives the other's ``TRAIN_REQ``, goes to ACKED and replies
   ``TRAIN_ACK``.
#. a receives ``TRAIN_ACK`` in ACKED. Section 3.2 of the interface has no
   transition for it and section 3 does not list it as an error.

Because a tile in TRAIN sends failing words, every retrain of an UP link makes
both ends request, so this is the usual course of a retrain. The rule now in
section 3.2 of the interface takes a link from TRAIN or ACKED to UP
when the tile receives ``TRAIN_ACK``, and the tile replies ``TRAIN_DONE``.
The ``TRAIN_DONE`` that then reaches an UP link is dropped without a count,
as section 3 already says.
Credits stay balanced with this rule, because each side returns credits only
once it is UP and each side takes credits from the moment it replies
``TRAIN_ACK``.

3.3 A link that leaves ACKED keeps its packet in progress
---------------------------------------------------------

Constant ``LEAVE_ACKED``, message model, run 4.

#. a sees a CRC error from b, and the training crosses as in section 3.2.
#. b reaches UP first and returns its free slot. a, in ACKED, takes the
   credit and sends the head of packet 1 to b.
#. a misses heartbeats on the link and goes from ACKED to DOWN.
#. The rules of section 4.3 of the interface apply only to a link that leaves
   UP. The tail of packet 1 stays in a's local input, which keeps the east
   output VC and waits for a credit that never comes. a's local input is
   blocked for good.

The rule now in section 4.3 of the interface applies the rules for a link
that leaves UP to a link that leaves ACKED as well. The output discards
the rest of any packet in progress and clears its credit counters, and the
input closes its open packets.

3.4 A link in training is left out of a recomputation
-----------------------------------------------------

Constant ``TRAIN_IS_LIVE``, message model, run 3.

#. a sees a CRC error from b and goes to TRAIN. b has not yet seen a's failing
   words and still holds the link UP.
#. c misses heartbeats from b and goes DOWN. b sees c's failing words, times
   out and goes DOWN on b-c, and starts a recomputation.
#. b sends ``FAULT`` and ``DISTANCE`` to a, its only UP neighbour.
#. a starts the recomputation on ``FAULT``. Its own link to b is in TRAIN, so
   a has no UP neighbour, sends no ``DISTANCE`` and writes its tables at once.
#. b's ``DISTANCE`` reaches a in CHANGEOVER and is an error. b waits for a's
   ``DISTANCE`` for good.

The rule now in section 3.3 of the interface sends ``FAULT``,
``DISTANCE`` and ``TABLES_READY`` to every neighbour whose link is not DOWN,
and awaits ``DISTANCE`` from each of them. A link in TRAIN or ACKED keeps its
sideband, and a link that goes DOWN during the rounds is no longer awaited.

3.5 The output marker overtakes the last old flits
--------------------------------------------------

Constant ``MARKER_AT_TX``, pipeline model, west link DOWN.

#. The NI's packet 4 (one flit) is accepted at edge 1, stamped with epoch 0.
   The engine writes the new tables at edge 2.
#. The route of packet 4 is queued at edge 3, and north sends its marker.
#. Packet 4 is granted at edge 4, which ends it as far as the packet count
   of section 6.2 of the specification goes. The neighbours' ``TABLES_READY``
   arrive.
#. At edge 5 the east marker changes, while packet 4 is read from the buffer.
#. At edge 6 the old epoch retires with packet 4 in the crossing register, and
   packet 4 leaves at edge 7 behind the new marker.

A packet leaves the count at its tail grant, three registers before its tail
reaches the pins, so the marker can go out up to three words ahead of the
packet's last flits. The rule now in section 6.2 of the specification
keeps a packet in the count until its tail is registered at TX, so the marker
changes in the first word after the tail.

3.6 The local input delivers its marker too early
-------------------------------------------------

Constant ``LOCAL_MARK_DELAY``, pipeline model, west link DOWN.

#. The NI's packet 4 is accepted at RX in the edge at which the injection
   epoch switches, so it carries epoch 0.
#. From the next edge the local input counts as delivered (interface, section
   4.4), while the head is still in BW and not yet counted for its output.
#. North sends its marker and the neighbours' ``TABLES_READY`` arrive. The
   east marker changes with the old head not yet queued.
#. The head is granted and the old epoch retires while it is in the tile.

An output whose only live old feeder is the local input (a DOWN west link
here, or an edge tile's east output under XY turns) meets this case. The
rule now in section 4.4 of the interface has the local input deliver
its marker two cycles after the injection epoch switches, so that the last
head stamped with the old epoch has its route queued first. A received
``mark`` bit already takes the same two registers as the flit before it.

3.7 A DISTANCE of one epoch in another epoch's exchange
--------------------------------------------------------

Constant ``FAULT_BY_EPOCH``, message model, run 6.

#. a-b is DOWN. b is released, builds epoch 1 alone and retires epoch 0.
#. a-b is brought up. Each end starts a recomputation, a towards epoch 1 and
   b towards epoch 2, and both are released.
#. b drops a's ``FAULT`` for epoch 1 as one for its current epoch. a counts
   b's ``FAULT`` for epoch 2 in ``PROTOCOL_ERRORS`` and drops it. Each stays a
   neighbour of the other's exchange.
#. a ends its rounds for epoch 1 with b's ``DISTANCE`` of the exchange for
   epoch 2.

With the checks of the ``DISTANCE`` epoch, of the received marker and of a
second ``DISTANCE`` taken out, the same run ends in a deadlock, in which a
changeover never ends.

The rule now compares a ``FAULT``'s epoch with the tile's exchange epoch X,
which is the next epoch in IDLE and the epoch being built from WAIT on. A
``FAULT`` on a DOWN link is still dropped, and a fresh tile still takes any
epoch. The table gives the rule.

===========  ==================================================================
Epoch        Effect
===========  ==================================================================
X            In IDLE it starts the recomputation. Otherwise it is dropped, and
             if the sender is outside the exchange its ``DISTANCE`` messages
             are dropped up to its next ``TABLES_READY``.
X + 1        The sender leaves the exchange and is no longer awaited. Its
             ``DISTANCE`` messages are held for the next exchange, and a
             recomputation towards X + 1 is kept pending with the sender as
             its source. In IDLE the tile first starts the recomputation
             towards X without the sender.
X - 1        The sender stays in the exchange. Its ``DISTANCE`` messages are
             dropped up to its next ``TABLES_READY``.
Other        Counted in ``PROTOCOL_ERRORS``. The sender is sent the tile's
             ``FAULT`` but takes no part in the exchange, and its ``DISTANCE``
             messages are dropped up to its next ``TABLES_READY``. This holds
             until it sends a ``FAULT`` within one epoch of X or its link goes
             DOWN. The model takes this case as an error.
===========  ==================================================================

With this rule the tile that is behind builds its next epoch without the
other, and the two then build the later epoch together. Tiles two or more
epochs apart do not converge.

3.8 U-turn bits hold the markers
--------------------------------

Constant ``MARKER_NO_UTURN``, message model, run 6.

#. Every turn is allowed on both tiles, so the old epoch's matrix lets the
   east input of a feed a's east output, and the west input of b feed b's
   west output.
#. a-b is brought up, and a and b build epoch 1 together. Both reach
   CHANGEOVER with the other's ``TABLES_READY``.
#. a's east output waits for the marker of a's east input, which b sends on
   its west output. That output waits for the marker of b's west input, which
   a sends on its east output. Neither marker changes, and the changeover
   never ends.

No flit takes a U-turn (interface, section 2.5), so the rule now leaves the
U-turn bits (bit 5i+i) out of the old epoch's matrix as the markers read it.

3.9 An old head from a link brought up passes the new marker
------------------------------------------------------------

Constant ``DOWN_DROPS_OLD``, message model, run 6.

#. a-b is DOWN. b is released and builds epoch 1 alone. Its west output is
   DOWN, and the only other feeder of its local output is the local input, so
   both outputs take the new parity at once.
#. a-b is brought up during b's changeover. b sends ``TABLES_READY`` for
   epoch 1 again and holds its retirement.
#. a, still on epoch 0, sends packet 1 of epoch 0 to b. b's table of epoch 0
   is still valid and routes the head to the local output, whose marker
   already stands for epoch 1.

The rule now takes the old epoch's table as not valid for an input whose link
is DOWN, or has left DOWN and is not yet UP, at some time during a
changeover, from then until the old epoch retires. An old head from that
input is discarded and counted in ``DISCARDS``, and heads of the new epoch
from it are routed as usual.
Retirement still waits for the input's received marker, or for its link to
be DOWN.

3.10 What the models confirm
----------------------------

The rules below hold in every run. The first was also checked by taking it
away.

* Without the marker wait of new heads (constant ``MARKER_WAIT``, mesh run),
  1 waits in b for b-e, 3 in e for e-d, 2 in d for d-a and 4 in a for a-b,
  each holding the buffer the next one needs, and the mesh deadlocks. With
  the rule no run deadlocks.
* The ACKED state and ``TRAIN_DONE`` keep the credits balanced in every run.
  A tile that went UP as soon as it replied ``TRAIN_ACK`` would return credits
  to a neighbour still in TRAIN, which drops them, and the link would lose a
  slot for good.
* A heartbeat loss at one end brings the other end down too, because the
  failing idle words make it retrain and its training times out.
* The old epoch retires after a fault and after a second fault, with the
  second recomputation kept until the first has retired.
* With the rules of sections 3.7 to 3.9, a link brought up between tiles one
  epoch apart ends with the tiles on one epoch and the link UP, whether it
  comes UP during b's recomputation, in its changeover or after it
  retires (runs 6 and 7). No ``DISTANCE`` is used in another epoch's
  exchange.
* Without the ``TABLES_READY`` sent again on a link that comes UP in a
  changeover, runs 6 and 7 deadlock. b waits in CHANGEOVER for a's marker,
  and a waits for a ``DISTANCE`` from b, which b never sends because it built
  epoch 1 without a. Without the retirement hold both runs still pass, because
  the model has no stale received marks (section 1.4).

4. Decisions
============

The documents left the points below open. The models decided them as
follows, and sections 3, 3.3, 4.3 and 4.4 of the interface now state the
decisions. The last point comes from the bring-up runs and is still open.

* Messages on a DOWN link are dropped and do not stop the model, because the
  neighbour cannot yet know. Section 3 of the interface counted
  ``TRAIN_REQ`` on a DOWN link in ``PROTOCOL_ERRORS``. Through the failing
  idle words every heartbeat loss produces one, and the interrupt with it,
  so it is now dropped without a count.
* A ``TRAIN_DONE`` that reaches a link in TRAIN is dropped. It is the late
  answer of a crossing training, after a new error on the link. Section 3
  counted it, and it is now dropped without a count.
* A ``FAULT`` for the epoch being built, or for the current epoch, is dropped
  in every engine state. A ``TABLES_READY`` for the next epoch is kept while
  the old changeover runs, and a ``DISTANCE`` is taken in WAIT and, when a
  recomputation is pending, in CHANGEOVER.
* Triggers that arrive while the engine is busy merge into one pending
  recomputation. It sends ``FAULT`` to every neighbour unless all its triggers
  came from one.
* The local output and a DOWN output send their markers without a
  ``TABLES_READY`` condition. A DOWN output otherwise waits like any other
  (constant ``DOWN_OUTPUT_WAITS``), since its link may come UP again within
  the changeover. With the constant at 0 it takes the new parity at once,
  and run 7 still passes: no run sends an old packet towards a link that
  comes UP within a changeover, which the tile bench's ``down_output`` case
  does.
* A head that finds no valid table of its epoch is an error in the models,
  not a discard, because the marker and ``TABLES_READY`` rules are meant to
  prevent it.
* When a link leaves UP, the output VC of a packet in progress is freed at
  once, and the input reads and drops the rest of that packet. It is counted
  once.
* A poisoned tail that finds its VC full takes the first slot that is read,
  and that slot returns no credit.
* A ``DISTANCE`` that reaches a tile outside a recomputation is counted in
  ``PROTOCOL_ERRORS`` and dropped (interface, section 3), and the model stops
  on it. The bring-up runs meet it without a fault when a link end is already
  in TRAIN while the other is still DOWN. The live end sends ``FAULT`` and
  ``DISTANCE``, the DOWN end drops the ``FAULT``, and the ``DISTANCE``
  arrives after that end's own bring-up. The model drops this one without
  stopping, so a normal bring-up can raise ``PROTOCOL_ERRORS``.

5. Testbench cases
==================

Each finding of sections 3.1 to 3.6 and 3.10 gives a case for the tile
testbench, in which the testbench plays the neighbours and the NI. The expected results follow the rules of
section 3 as the interface and the specification now give them.

===  ========  ===================================================================  ===================================================================
No.  Finding   Stimulus                                                             Expected
===  ========  ===================================================================  ===================================================================
1    3.1       Corrupt one word into link W. For the next 8 cycles keep W UP on     Every single-flit packet sent is delivered or counted, and
               the testbench side and send single-flit packets into W with          ``DISCARDS`` rises by the number of heads that arrived while W was
               credits held from before.                                            in TRAIN.
2    3.2       Corrupt one word into W and send ``TRAIN_REQ`` on W's sideband in    The tile replies ``TRAIN_ACK``, goes UP on the testbench's
               the same cycle. Answer the tile's ``TRAIN_REQ`` with                 ``TRAIN_ACK`` and sends ``TRAIN_DONE``. Link W is UP within
               ``TRAIN_ACK``.                                                       ``TRAIN_TIMEOUT``, 32 credits per VC come back, and
                                                                                    ``PROTOCOL_ERRORS`` stays 0.
3    3.3       Bring W to ACKED (``TRAIN_REQ`` from the testbench), return one      The tile counts the packet in ``DISCARDS`` when W goes DOWN, and
               credit on W without sending ``TRAIN_DONE``, and let the NI send a    later NI packets for other outputs leave.
               two-flit packet to W. After its head, stop W's heartbeats.
4    3.4       Corrupt one word into W and hold back ``TRAIN_ACK``. Send            The tile sends ``DISTANCE`` on W, waits for W's ``DISTANCE``,
               ``FAULT`` for the next epoch and then ``DISTANCE`` on W, and         counts no protocol error, and retires after the training ends.
               release the engine.
5    3.5       With ``TABLES_READY`` from all neighbours and the injection epoch    On E, the word of the old tail still carries the old ``mark``, and
               switched, send the last old packet (two flits) from W to E, then     the new parity appears in a later word. No new flit leaves before
               a new packet from W to E.                                            it. Repeat with a single-flit old packet.
6    3.6       Take W DOWN (missed heartbeats). Let the NI send heads for E in      The head accepted in the switch cycle leaves E before the new parity
               every cycle around the engine's write, with ``TABLES_READY``         on E, reads a valid table, and is not counted in ``DISCARDS``. The
               already received.                                                    old epoch retires after it.
7    3.10      Hold E without credits so that an old packet from W waits for E,     The new head leaves E only after the old tail and the new parity,
               then switch the epoch and let the NI send a new packet for E.        whatever the order in which the credits return.
===  ========  ===================================================================  ===================================================================

6. Running the models
=====================

``make model`` (or ``make -C model model``) builds and checks the line, mesh
and two bring-up verifiers of the message model and the pipeline verifier,
each with a limit of 300 s, and fails on any error, deadlock, liveness
failure, time-out or build failure. The logs and traces are in
``build/model``. The table gives the times of one run on two threads, compile
time included.

==========================  =========  ==========  ===========
Verifier                    States     Check       With build
==========================  =========  ==========  ===========
Message, line               1,019,246  36 s        60 s
Message, mesh                 948,977  92 s        119 s
Message, bring-up, 1x2         64,047  5 s         24 s
Message, bring-up, line       803,538  111 s       129 s
Pipeline                       34,210  25 s        29 s
==========================  =========  ==========  ===========

``make -C model counterexamples`` undoes each rule change of section 3, and
the marker wait of section 3.10, one at a time. Each run must end in its
counterexample, and its trace is kept in ``build/model``. The ten runs take
about eight minutes. The rule changes of sections 3.7 to 3.9 are undone in
run 6, where each fails in less than a second of checking.
