..
   ===========================================================================
   interface.rst : ports, link words, sideband and registers
   ===========================================================================

==============================
Kemmerer-RTR Tile Interface
==============================

This document gives everything that is seen at the pins and registers of
``router_tile``. It is written so that a testbench can check the tile from it
alone. The built configuration has ``NUM_VCS`` = 2 and a VC field one bit wide
(``VC_BITS`` = 1). With ``NUM_VCS`` = 3 the VC field is two bits wide and the
CRC message grows by two bits. Directions are indexed N = 0, E = 1, S = 2,
W = 3 and local = 4 wherever a field or register holds one bit or entry per
direction.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The table lists the tile's global pins.

==================  ====  =====  ==================================================
Port                Dir   Width  Function
==================  ====  =====  ==================================================
``fabric_clk``      in    1      Fabric clock, 1.1 GHz in ``func``, 100 MHz in ``shift``
``fabric_rst_n``    in    1      Fabric reset, active low, asynchronous to the clock
``sb_clk``          in    1      Sideband clock, 200 MHz, asynchronous to ``fabric_clk``
``sb_rst_n``        in    1      Sideband reset, active low, asynchronous to the clock
``scan_en``         in    1      Scan shift enable, 0 in ``func``
``test_mode``       in    1      Test mode, 0 in ``func``; opens every clock gate
``scan_in``         in    56     Scan chain inputs
``scan_out``        out   56     Scan chain outputs
``irq``             out   1      Interrupt, active high level
==================  ====  =====  ==================================================

Chains 0 to 31 belong to the four port partitions (eight each, N first), 32
to 47 to the switch partition, 48 to 53 to the top's ``fabric_clk`` logic and
54 to 55 to the top's ``sb_clk`` logic. The tile's RTL joins chains 0 to 47 to
the partitions' own scan ports. The top's own chains are stitched after
synthesis, so in the RTL ``scan_out[55:48]`` is driven low and
``scan_in[55:48]`` is not read.

1.2 Mesh links
--------------

Each direction ``D`` (``n``, ``e``, ``s``, ``w``) has one link word in and one out,
both on ``fabric_clk``.

=====================  ====  =======  ===========================================
Port                   Dir   Width    Function
=====================  ====  =======  ===========================================
``D_in_valid``         in    1        A flit is carried in this word
``D_in_vc``            in    VC_BITS  Virtual channel of the flit
``D_in_flit``          in    272      Flit, see section 2.1
``D_in_credit``        in    NUM_VCS  One returned credit per VC for ``D_out``
``D_in_crc``           in    16       CRC-16 of the word, see section 2.2
``D_out_valid``        out   1        As ``D_in_valid``
``D_out_vc``           out   VC_BITS  As ``D_in_vc``
``D_out_flit``         out   272      As ``D_in_flit``
``D_out_credit``       out   NUM_VCS  One returned credit per VC for ``D_in``
``D_out_crc``          out   16       As ``D_in_crc``
=====================  ====  =======  ===========================================

A word is sampled on every rising edge of ``fabric_clk``, whether it carries a
flit or not. While the link is UP or ACKED (section 3.2) every word that the
tile drives has a valid CRC, idle words included. An idle word has ``valid``,
``vc`` and ``flit`` at 0 apart from the ``mark`` field. In any other link
state, and in reset, the tile sends idle words with the CRC inverted, so that a
neighbour that still holds the link UP sees errors and retrains.

1.3 Sideband links
------------------

Each direction has a 16-bit sideband in each direction on ``sb_clk``. A beat
moves on a rising edge where ``valid`` and ``ready`` are both high. ``valid``
and ``data`` are held until the beat moves.

=======================  ====  =====  ========================================
Port                     Dir   Width  Function
=======================  ====  =====  ========================================
``D_sb_in_valid``        in    1      Neighbour offers a message
``D_sb_in_data``         in    16     Message, see section 3
``D_sb_in_ready``        out   1      Tile takes the message
``D_sb_out_valid``       out   1      Tile offers a message
``D_sb_out_data``        out   16     Message
``D_sb_out_ready``       in    1      Neighbour takes the message
=======================  ====  =====  ========================================

1.4 Local port
--------------

The local port connects the network interface (NI) of the compute tile. It
carries the same word as a mesh link without the CRC, and adds one link-up
signal in each direction. While ``local_out_valid`` is low, ``local_out_vc``
and ``local_out_flit`` carry no meaning.

=======================  ====  =======  ========================================
Port                     Dir   Width    Function
=======================  ====  =======  ========================================
``local_in_valid``       in    1        The NI sends a flit
``local_in_vc``          in    VC_BITS  Its VC
``local_in_flit``        in    272      Flit
``local_in_credit``      in    NUM_VCS  Credits that the NI returns for ``local_out``
``local_in_up``          in    1        The NI is out of reset and takes flits
``local_out_valid``      out   1        The tile delivers a flit
``local_out_vc``         out   VC_BITS  Its VC
``local_out_flit``       out   272      Flit
``local_out_credit``     out   NUM_VCS  Credits that the tile returns for ``local_in``
``local_out_up``         out   1        The tile is out of reset and has a valid table
=======================  ====  =======  ========================================

1.5 AHB-Lite slave
------------------

The slave follows AMBA AHB-Lite with a 32-bit data bus. Only word accesses are
defined. ``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are accepted and not
used. Every transfer completes with OKAY.

===================  ====  =====  ==========================================
Port                 Dir   Width  Function
===================  ====  =====  ==========================================
``ahb_hsel``         in    1      Slave select
``ahb_haddr``        in    32     Address; bits 7:2 select the register
``ahb_htrans``       in    2      Transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``       in    1      Write
``ahb_hsize``        in    3      Size (word only)
``ahb_hburst``       in    3      Burst type
``ahb_hprot``        in    4      Protection
``ahb_hwdata``       in    32     Write data, in the data phase
``ahb_hready``       in    1      Previous transfer complete on the bus
``ahb_hreadyout``    out   1      Slave ready
``ahb_hresp``        out   1      Response, always 0 (OKAY)
``ahb_hrdata``       out   32     Read data
===================  ====  =====  ==========================================

2. Link words
=============

2.1 Flit format
---------------

A flit has 256 bits of payload in bits 255:0 and 16 control bits in bits
271:256, as the table gives.

==========  =========  =====================================================
Bits        Field      Meaning
==========  =========  =====================================================
255:0       payload    Carried unchanged
256         head       First flit of a packet
257         tail       Last flit of a packet; a single-flit packet has both
258         epoch      Parity of the routing epoch that the packet uses
259         poison     Set on a tail that the tile made to close a packet
267:260     dest       Destination node, read from the head only
270:268     mark       Epoch marker per VC (bit ``v`` for VC ``v``)
271         reserved   Carried unchanged
==========  =========  =====================================================

The ``mark`` field is a link field. The tile writes its output marker into
bits 270:268 of every word it sends, idle words included, and ignores the
received value of these bits except as a marker. Bits beyond ``NUM_VCS`` are
sent as 0. On the local port the tile drives ``mark`` as 0 and ignores it on
input. The local input unit writes the tile's injection epoch into bit 258 of
every head flit it accepts.

2.2 CRC-16
----------

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of
0xFFFF, no reflection and no final inversion. The message is the concatenation
{``valid``, ``vc``, ``credit``, ``flit``}, most significant bit first, which is
276 bits with ``NUM_VCS`` = 2. A word of all zeros (CRC 0x0000 against a
computed 0x3ACA) and a word of all ones (CRC 0xFFFF against a computed 0x3BA7)
both fail the check.

2.3 Credits and flow control
----------------------------

Each input has ``64 / NUM_VCS`` slots per VC (32 in the built configuration).
A sender may send a flit on a VC only while it holds a credit for that VC. The
receiver sets one ``credit`` bit for one cycle to return one credit. After a
link comes up the receiver returns one credit per free slot, one per VC per
cycle, and then one for each slot that it frees. A sender clears its credit
counters whenever the link is not up. The tile behaves the same on the local
port, where the NI is the other side and ``local_in_up`` and ``local_out_up``
stand for the link state.

A packet is a head, zero or more body flits and a tail, all on one VC, in
consecutive flits of that VC. Flits of different VCs may interleave.

2.4 Ordering
------------

Flits of one packet leave in order on one output. Packets that enter on the
same input and VC and take the same output leave in their order of arrival.
The order between packets from different inputs, or from different VCs, that
meet at one output is free. Round-robin arbitration ensures that no requester
waits for more than four grants to others of the same output. A requester is an
input. Each input offers one of its VCs at a time, the first requesting VC in
its own round-robin order, which moves only when the input is granted.

2.5 Routing
-----------

A head is routed by the table of its epoch (section 5) at the entry of its
destination. The entry gives the set of allowed outputs and the hop distance.
Of the allowed outputs that are live, the tile takes the first at or after the
input's selection pointer in the order N, E, S, W, local, and then sets that
input's pointer to the next output after the one chosen. Each input has its own
pointer, cleared to N by reset. A packet is discarded, and counted in
``DISCARDS``, if its hop distance is 255, if no allowed output is live, if its
epoch's table is not valid, or if its output is declared down while the packet
waits in the tile before its head has left. The NI sends heads only for
destinations below the ``DEST_COUNT`` of the epoch that they are stamped with.
A flit from a mesh input never
leaves on the link it came from (no U-turn), because the tables never allow
it. A packet from the NI addressed to the tile's own node is routed back to
the NI on ``local_out``, as the table rule of the Kemmerer-RTR Mesh Router
Tile specification (section 6.1) gives.

3. Sideband messages
====================

A sideband message is one 16-bit beat. Bits 15:12 give the type and bits 11:0
the argument.

=====  ================  ===============  ==========================================
Type   Name              Argument         Meaning
=====  ================  ===============  ==========================================
0x1    ``HEARTBEAT``     0                The sender is alive
0x2    ``TRAIN_REQ``     bit 0: fresh     The sender asks to (re)train the link
0x3    ``TRAIN_ACK``     bit 0: fresh     The sender agrees; the link is up
0x4    ``FAULT``         7:0: epoch       A recomputation towards this epoch starts
0x5    ``TABLES_READY``  7:0: epoch       The sender's tables for this epoch are valid
0x6    ``DISTANCE``      7:0: distance    One entry of a distance vector
0x7    ``TRAIN_DONE``    0                The sender received ``TRAIN_ACK`` and is UP
=====  ================  ===============  ==========================================

``fresh`` is 1 while the sender has had no valid table since its last fabric
reset. The messages below are dropped and counted in ``PROTOCOL_ERRORS``:

* any type not in the table (0x0, 0x8 to 0xF);
* ``TRAIN_ACK`` or ``TRAIN_DONE`` on a DOWN link;
* ``FAULT`` for an epoch that is neither the tile's exchange epoch, the one
  after it, the one before it (section 3.3) nor the current one; a fresh tile
  in IDLE or WAIT takes any epoch;
* ``TABLES_READY`` for an epoch other than the one being built or the current
  one, unless it is for the next epoch and arrives before that recomputation
  starts (it is then kept for it);
* ``DISTANCE`` while no recomputation is pending or running.

The messages below are dropped without a count, because they are normal
results of a retrain or a link failure:

* ``TRAIN_ACK`` or ``TRAIN_DONE`` on an UP link, and ``TRAIN_DONE`` on a link
  in TRAIN, which are late answers of a crossing retrain;
* ``TRAIN_REQ`` on a DOWN link without a pending bring-up, which the neighbour
  sends when it sees the failing idle words of a link that went DOWN;
* ``FAULT``, ``TABLES_READY`` and ``DISTANCE`` on a DOWN link, whatever their
  argument, which the neighbour may have sent before it saw the link fail;
* ``DISTANCE`` from a neighbour whose ``FAULT`` showed it one epoch behind or
  apart, or outside the exchange of the epoch being built (section 3.3), up to
  its next ``TABLES_READY``.

3.1 Heartbeat
-------------

The tile sends ``HEARTBEAT`` on each sideband whenever ``HB_PERIOD`` cycles of
``sb_clk`` have passed since its last message on that sideband. The receiver
counts a miss for every ``HB_PERIOD`` cycles, counted only while
``D_sb_in_ready`` is high, in which no message arrives. ``HB_MISS_LIMIT``
consecutive misses declare the link down.
A period starts at each message received and at each miss. Misses are counted
in every link state, so misses before ``CMD.bringup`` count towards
``HB_MISS_LIMIT``.

3.2 Training
------------

A link is in one of four states: DOWN, TRAIN, ACKED and UP. While DOWN or
TRAIN, the tile sends idle words with no credits and a failing CRC on it, and
ignores what it receives. In ACKED it takes credits from CRC-good words and sends flits, but
returns no credit. In UP it does everything. ``STATUS`` reports ACKED as TRAIN.

* UP to TRAIN: the tile sees a CRC error on a word received while UP, or
  receives ``TRAIN_REQ``, unless it goes to DOWN (below). Errors in ACKED
  are ignored. On an error it sends ``TRAIN_REQ`` with its fresh bit.
* TRAIN to ACKED: the tile receives ``TRAIN_REQ`` and replies ``TRAIN_ACK``.
  A ``TRAIN_REQ`` received while UP is answered with ``TRAIN_ACK`` (ACKED) a
  few cycles later. A ``TRAIN_REQ`` received in ACKED is answered with
  ``TRAIN_ACK`` again.
* TRAIN or ACKED to UP: the tile receives ``TRAIN_ACK`` and replies
  ``TRAIN_DONE``.
* ACKED to UP: the tile receives ``TRAIN_DONE``.
* TRAIN or ACKED to DOWN: no ``TRAIN_ACK`` or ``TRAIN_DONE`` within
  ``TRAIN_TIMEOUT`` fabric cycles of the state's start, or a ``TRAIN_ACK`` or
  ``TRAIN_REQ`` with the fresh bit set on a link that was UP before the retrain.
* UP to DOWN: a ``TRAIN_REQ`` with the fresh bit set, or a CRC error or
  ``TRAIN_REQ`` that is the ``RETRAIN_LIMIT``-th retrain within
  ``RETRAIN_WINDOW`` fabric cycles. The window opens at a retrain outside
  any window and lasts ``RETRAIN_WINDOW`` fabric cycles.
* Any state to DOWN: ``HB_MISS_LIMIT`` missed heartbeats.
* DOWN to TRAIN: software writes the link's bit in ``CMD.bringup``; the tile
  then sends ``TRAIN_REQ``, once. A DOWN link replies to ``TRAIN_REQ`` (and goes
  to ACKED) only while such a bring-up is pending.
  A bring-up stays pending until the link is UP, also after a time-out in
  TRAIN or ACKED.

Because a tile in TRAIN sends failing words, a retrain of an UP link usually
makes both ends send ``TRAIN_REQ``. Both then reply ``TRAIN_ACK`` and go to
ACKED, and each goes UP on the other's ``TRAIN_ACK``. Because a tile in ACKED
returns no credit, no credit reaches a side that is still in TRAIN and would
drop it.

A retrain closes open packets at both ends (section 4.3). A link that goes DOWN
from any other state, or comes UP from DOWN, raises ``IRQ_STATUS.recompute``.
A bring-up that takes a link from DOWN to TRAIN or ACKED raises nothing.

3.3 Recomputation
-----------------

A recomputation starts in the engine's IDLE state when a link goes DOWN, when
one comes UP from DOWN, when a ``FAULT`` for the next epoch arrives, or when
software writes ``CMD.release``. The engine raises ``IRQ_STATUS.recompute`` and
waits in WAIT for ``CMD.release``; a release written in IDLE passes WAIT at once.
A ``CMD.release`` written in FLOOD, ROUNDS, WRITE or CHANGEOVER is ignored. A
``FAULT`` for the next epoch and a ``CMD.release`` that reach the engine in
IDLE or WAIT within a cycle or two of each other may start the recomputation
as either, so the neighbour that sent the ``FAULT`` may or may not receive
``FAULT``.
The engine exchanges messages with every live neighbour, which is one whose
link is not DOWN. A link in TRAIN or ACKED keeps its sideband, so it takes
part. The neighbours of the exchange are those that are live when FLOOD starts,
and a link that leaves DOWN later takes part only in the next recomputation. A
neighbour whose ``TABLES_READY`` for the epoch being built arrives before any
``DISTANCE`` from it has built that epoch without the tile, so it is sent no
further ``FAULT`` or ``DISTANCE`` and is no longer awaited.

After the release the engine sends ``FAULT`` with the new epoch number to every
neighbour of the exchange, unless the recomputation was started by a ``FAULT``
from that neighbour. It then runs ``ROUNDS`` rounds. In each round, for each
destination ``d`` from 0 to ``DEST_COUNT`` - 1 in order, it sends one
``DISTANCE`` to each neighbour of the exchange and then waits for one
``DISTANCE`` from each of them. A neighbour whose link goes DOWN during the
rounds is no longer awaited, and its distances count as 255. The distance sent
to neighbour ``n`` is the tile's distance to ``d`` for a flit that arrives from
``n``: 0 if ``d`` is ``NODE_ID``, otherwise one more than the least distance
received from a neighbour ``o`` of the exchange, other than ``n``, for which
the next epoch's turn matrix allows input ``n`` to output ``o``, saturated at
255. Before the first round all received distances are 255. A ``DISTANCE``
that arrives before the engine can use it (in WAIT, or during a changeover with
a recomputation pending) is held until its exchange.

After the rounds the engine writes the next epoch's table of all five inputs,
sends ``TABLES_READY`` to every live neighbour, marks the table valid and
switches the local injection epoch. A neighbour whose link comes UP from DOWN
before the old epoch retires is sent ``TABLES_READY`` again, because its end may
have been DOWN at the write. A tile sends no flit of the new epoch to a
neighbour before that neighbour's ``TABLES_READY`` for it.

A ``FAULT`` names the epoch of its sender's exchange, and the ``DISTANCE``
messages that the sender sends after it belong to that exchange. The tile's
exchange epoch is the next epoch in IDLE and the epoch being built from WAIT
on, which is the new current epoch in CHANGEOVER. A ``FAULT`` for epoch x from
a neighbour whose link is not DOWN is taken as follows:

* x is the exchange epoch: in IDLE it starts a recomputation (the interrupt is
  raised and the engine waits for ``CMD.release``). Later it is dropped without
  effect; if the neighbour is not a neighbour of the exchange, its
  ``DISTANCE`` messages are dropped up to its next ``TABLES_READY``.
* x is one more than the exchange epoch: the neighbour is one epoch ahead. It
  leaves the exchange at once (it is sent no further ``FAULT`` or ``DISTANCE``
  and is not awaited), its ``DISTANCE`` messages are held, and a recomputation
  towards x is kept pending, with that neighbour as its source. In IDLE the
  tile first starts a recomputation towards the next epoch, without the
  neighbour. The neighbour takes part again in the exchange of x, whose steps
  are its held messages.
* x is one less than the exchange epoch: the neighbour is one epoch behind, in
  an exchange that the tile has finished. It stays a neighbour of the
  exchange, and its ``DISTANCE`` messages are dropped up to its next
  ``TABLES_READY``.
* any other x: the neighbour is apart. It is sent the tile's ``FAULT`` at the
  flood but no ``DISTANCE``, and none is awaited from it, until a ``FAULT`` of
  its is not apart or its link goes DOWN. Its ``DISTANCE`` messages are dropped
  up to its next ``TABLES_READY``. Its markers and heads belong to its own
  epoch sequence (section 4.4).

A fresh tile in IDLE or WAIT takes a ``FAULT`` for any epoch as its exchange
epoch (in WAIT the last one).
When a link comes UP between two tiles one epoch apart, the one behind builds
its next epoch without the other, and the two then build the later epoch
together, so that both end on it. Tiles two or more epochs apart do not end
on one epoch: each builds its tables without the other.

A link event after the release, or a ``FAULT`` from a neighbour one epoch
ahead, is kept as a pending recomputation, and later requests merge into
it. It starts when the old epoch retires. It leaves out the ``FAULT`` to a
neighbour only when every request that it merged was a ``FAULT`` from that
neighbour.

4. Behaviour
============

4.1 Latency and throughput
--------------------------

A head flit that is set up at an input pin before edge 1, with empty buffers,
a credit and no contention, is driven on its output pins after edge 7. That is
a latency of seven cycles, one for each register that it passes. Every input
and every output moves one flit per cycle.

4.2 Route table entry
---------------------

Each table entry is 32 bits: bits 4:0 are the allowed-output set (one bit per
direction, local in bit 4), bits 12:5 are the hop distance and the other bits
are 0.

4.3 Faults
----------

When a link leaves UP or ACKED, the input closes each open packet of each VC
with a poisoned tail (``tail`` and ``poison`` set, payload 0), written into its
buffer after the flits already received, and counted in ``POISONED``. Packets
already buffered are delivered as usual. The output clears its credit counters
and frees the VC of any packet in progress on that link at once. A packet is in
progress from the grant of its head until its tail has left on the link. Its
flits still in the tile are dropped, the input that sends it reads and drops
the rest of it, and the packet is counted once in ``DISCARDS``. When the link
is DOWN, packets waiting for it whose heads have not left are discarded as they
reach the head of their queue, and counted in ``DISCARDS``.

A mesh input ignores the words it receives while the link is neither UP nor
ACKED, and from a word with a CRC error received while UP until the link has
retrained. Every head flit in an ignored word with a good CRC is counted in
``DISCARDS``, because a neighbour that still holds the link UP may have sent
it.

The local port follows the same rules with ``local_in_up`` for the NI's side.
``local_in_up`` may be low for any number of cycles, one included. The word on
``local_out`` in the first cycle in which ``local_in_up`` is low was registered
before the tile sampled the pin, and it can still carry a flit or a credit. The
words in the later cycles in which it is low, and in the first two cycles after
it has risen again, carry neither. A packet to the NI that was in progress when
``local_in_up`` fell delivers no flit after that word, also after
``local_in_up`` has risen, and it is counted once in ``DISCARDS``. While
``local_in_up`` is low the tile closes an open packet from the NI with a
poisoned tail, and the local output counts as DOWN, so packets for it are
discarded and counted. While ``local_out_up`` is low the NI must send nothing
and must take its credit counts to zero.

4.4 Epoch markers
-----------------

Each output VC carries a marker bit equal to the parity of the newest epoch
whose flits it may carry. During a changeover to a new epoch, an output VC
sends the new parity once it holds no flit of the old epoch, every input that
the turn matrix of the old epoch, as it was built, lets feed that output has
delivered its marker for the VC (U-turn bits are left out, since no table
allows a U-turn), and, on a mesh output, the neighbour has sent
``TABLES_READY`` for the new epoch. The local output and the output to a
neighbour that was not in the exchange when the rounds ended have no
``TABLES_READY`` condition, because the new table routes nothing to them, and
neither has a DOWN output, which otherwise waits like any other: its link may
come UP again within the changeover while flits of the old epoch can still
reach it. An input has delivered its marker when the received ``mark`` bit
equals the new parity, when its link is DOWN, or when its neighbour is apart
(section 3.3) or has been apart at some time during the changeover, since
such a neighbour's markers say nothing of this tile's epochs.
A mesh input whose link is DOWN, or has left DOWN and is not yet UP, at some
time during the changeover, and a mesh input whose neighbour is apart or has
been apart at some time during it, take the old epoch's table as not valid
from then until the old epoch retires. A head of the old epoch that such an
input receives later, from a neighbour still in that epoch or with a parity
of its own sequence, is then discarded and counted in ``DISCARDS`` (section
2.5), so that no flit of the old epoch leaves on an output that has sent the
new parity.
For a link that is not UP, the received ``mark`` bit is that of the last
CRC-good word taken while the link was ACKED or UP, and 0 after a fabric reset.
The local input delivers its marker two cycles after the injection epoch
switches, so that the route of the last head stamped with the old epoch is
queued first. The old epoch retires when every output, DOWN ones included, has
sent and every input has delivered, and the tile then accepts the next
recomputation. It does not
retire while a link that has left DOWN is not yet UP, nor in the 15 cycles
after it comes UP, because until then the input holds the marker of a word
received before the link went DOWN.

5. Registers
============

Registers are 32 bits wide at word offsets from the slave's base. Bits not
listed read as 0 and ignore writes. Unmapped offsets read as 0 and ignore
writes.

======  ====================  ====  =========================================================
Offset  Name                  Type  Fields
======  ====================  ====  =========================================================
0x00    ``NODE_ID``           RW    7:0 node number of this tile (reset 0)
0x04    ``DEST_COUNT``        RW    8:0 destinations in the tables, 1 to 256 (reset 256)
0x08    ``ROUNDS``            RW    7:0 distance-vector rounds (reset 12)
0x0C    ``HB_PERIOD``         RW    15:0 sideband cycles between heartbeats (reset 64)
0x10    ``HB_MISS_LIMIT``     RW    3:0 misses that declare a link down (reset 4)
0x14    ``RETRAIN_LIMIT``     RW    3:0 retrains in the window that declare it down (reset 4)
0x18    ``RETRAIN_WINDOW``    RW    15:0 window length in fabric cycles (reset 4096)
0x1C    ``TRAIN_TIMEOUT``     RW    15:0 fabric cycles to wait for ``TRAIN_ACK`` (reset 1024)
0x20    ``TURN0``             RW    24:0 turn matrix of slot 0, bit 5i+o allows input i to output o (reset 0)
0x24    ``TURN1``             RW    24:0 turn matrix of slot 1 (reset 0)
0x28    ``CMD``               WO    0 release, 7:4 bringup per link; reads 0
0x2C    ``STATUS``            RO    1:0 table valid per slot, 2 injection epoch parity,
                                    3 changeover active, 6:4 engine state,
                                    15:8 epoch number, 23:16 link state (2 bits a link, N first:
                                    0 DOWN, 1 TRAIN, 2 UP)
0x30    ``IRQ_STATUS``        W1C   0 recompute, 1 discard, 2 protocol error
0x34    ``IRQ_ENABLE``        RW    2:0 enables for ``IRQ_STATUS``
0x40    ``CRC_ERRORS``        RC    4 fields of 8 bits, N in 7:0, errors of words received
                                    while UP, saturating
0x44    ``RETRAINS``          RC    4 fields of 8 bits, N in 7:0, every retrain of an UP
                                    link, the one that takes it DOWN included, saturating
0x48    ``POISONED``          RC    15:0 poisoned tails made, saturating
0x4C    ``DISCARDS``          RC    15:0 packets discarded, saturating
0x50    ``PROTOCOL_ERRORS``   RC    15:0 unexpected sideband messages, saturating
======  ====================  ====  =========================================================

The turn matrices of the mesh must leave no cycle of channel dependencies
(segment turn restrictions leave none); with one, a changeover does not end.

RC registers clear on a write of any value. When an event and a clear meet in
one cycle the register reads 1 afterwards. When an event and a W1C write meet
on one ``IRQ_STATUS`` bit the bit stays set. ``irq`` is high while any bit of
``IRQ_STATUS`` AND ``IRQ_ENABLE`` is set.

The engine states in ``STATUS`` are 0 IDLE, 1 WAIT (interrupt raised, waiting
for ``CMD.release``), 2 FLOOD, 3 ROUNDS, 4 WRITE, 5 CHANGEOVER. The epoch
number increases by one with each recomputation and wraps at 256. It changes
with the injection epoch parity, when the engine leaves WRITE. The turn
matrix of the slot that is being written must be programmed before
``CMD.release``. A write to ``TURN0`` or ``TURN1`` while its slot is valid and
not being replaced takes effect at the next recomputation that uses the slot.

The write data phase of a register write and a read of the same register in
the next transfer return the new value.

``STATUS`` returns the engine and link state one cycle old. A read samples it
in the cycle before the last cycle of the data phase, which is the address
phase when the transfer has no wait states. The other registers are read in
the data phase itself.

6. Resets
=========

Each reset pin is sampled by a two-stage synchronizer in its own clock domain,
so it takes effect, and ends, two cycles of that clock after the pin changes. Both resets must be held low for at
least 40 ns with both clocks running, which covers 8 cycles of ``sb_clk`` and
44 of ``fabric_clk``. That length lets each domain see the other's reset
through its synchronizers and clear both ends of every crossing.

=================  =================================================================
Reset              Effect
=================  =================================================================
``fabric_rst_n``   Clears the partitions, the engine, the registers and the fabric side
                   of every crossing. All links go DOWN, ``local_out_up`` falls, the
                   tables become invalid and the epoch number returns to 0. The
                   sidebands stop sending and hold ``ready`` low until the fabric
                   reset has ended, so neighbours see missed heartbeats.
``sb_rst_n``       Clears the sideband units and the sideband side of every crossing.
                   The fabric side takes every link DOWN, with the effects of
                   section 4.3, at the fourth ``fabric_clk`` edge after the second
                   ``sb_clk`` edge that follows the fall of ``sb_rst_n``, and takes
                   no link word sampled after the fifth. A recomputation in FLOOD,
                   ROUNDS or WRITE is abandoned with the current epoch and tables
                   kept, and the engine waits in WAIT to build the same epoch
                   number again. A changeover in progress completes.
=================  =================================================================

No port accepts a transfer while the logic behind it is in reset: ``hreadyout``
is low in a data phase until the fabric reset has ended, the local port and the
mesh links take no flit while their link is not up, and ``D_sb_in_ready`` is
low while either reset is active. An AHB transfer that starts in the first
cycle after ``fabric_rst_n`` rises is stretched, never lost.
