..
   ===========================================================================
   design_review.rst : review findings against the plan
   ===========================================================================

===================================
Kemmerer-RTR Design Review Record
===================================

1. Scope
========

The plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through the plan and reported only faults that
they could show. A second review added the cases of section 3. Every fix below
is in the specification or the interface document. The last column names the
bench run (``+test=NAME``), model or flow run that covers the finding; where
that run does not exist yet, the finding is listed in ``signoff/pending``.

2. First review
===============

The table gives each finding with its failing case, severity, fix and cover.

====  =========================================================  ========  =====================================================  ==========================================
ID    Failing case                                               Severity  Fix                                                    Cover
====  =========================================================  ========  =====================================================  ==========================================
R1    Three packets queued on one input VC to three outputs:     serious   Route queue per input VC, one entry per buffered        ``queued``; mutants in the queue logic
      one head route per VC was overwritten before its packet              packet, and a tail flag per buffered flit
      reached the front
R2    The 552-wire local bus moved sideways in one 10 um         serious   Separate switch pin groups for ``local_in`` and        Top global route of both pin plans,
      channel (481 tracks after adjustment) and overflowed                 ``local_out``, one above each revision's tile pins     runs r10, r11 and r14; no overflow in
                                                                           Fallback applied: 40 um central regions,               either plan from run r14's step 19 on
                                                                           ports narrowed, both local groups over the             (placed tile); after the tree and
                                                                           south region, link groups spread, M6                   repair none in the base plan with 50
                                                                           blocked over the partitions, top logic fenced,         rounds of rip-up (runs r22, r23); the
                                                                           M7 derated only as far as its straps block it          ECO plan after the tree not routed
R3    Uniform random traffic reaches about 64% of peak           minor     Workload is a fixed permutation without U-turns on      ``workload`` (``payload_tbps`` >= 1.4)
      through head-of-line blocking                                        both classes; random reported for information
R4    "Link down when the sideband stops" could not be judged    minor     Heartbeat every ``HB_PERIOD`` cycles; a set number     ``link_down``
      while the sideband is silent                                         of misses declares the link DOWN
R5    Route select reached the switch at edge 4, so the head     serious   Route select writes the switch's route queue at        ``latency`` (``head_latency_cycles`` <= 7);
      left in cycle 8; two boundary paths were not budgeted                edge 3; four through-paths budgeted                    flat timing
R6    A 10 um macro halo gives each port more halo and macro     serious   Halo of about 2 um with room for hold buffers on       Partition placement (runs r04, r05);
      area than its outline                                                the pin side                                           CI floorplan check
R7    5% of the period per side for skew left 91 ps per          serious   65 ps left per side, 130 ps per crossing               ``make check-flat`` and ``check-skew``;
      crossing against 127 ps of skew and OCV                                                                                     fail on runs r18, r24, r27 (pending)
R8    The top's IR drop at 2 W/mm2 with 57 um bump spacing       serious   2.5% top and 0.5% per partition; bumps 40 um apart     ``signoff`` ir per level, summed by
      exceeds a 2.0% share                                                 per rail, modelled as their pads                       ``make check-ir``; fails, 4.21% (pending)
R9    The CRC did not cover ``valid`` or the credits: one flip   serious   CRC over the whole word with a seed that fails          ``crc_errors``; message model
      lost a flit, overfilled a VC or gave unlimited credits               all-zero and all-one words; any error retrains
R10   A link down in mid-packet held an output VC for ever; a    serious   Counters reset to zero; depth returned after reset     ``link_down``, ``fabric_reset``
      reset tile refilled its credits while neighbours held                and link up; open packets closed by poisoned tails
      flits; an NI flit right after reset was lost
R11   After link A-B fails, B waits for A's marker for ever;     serious   A DOWN input counts as delivered; the marker is a      ``epochs``; message model
      a marker hit by a CRC error was never resent                         level in every word
R12   One VC carried both epochs and the 2x3 cycle a-b-e-d-a     serious   Restriction set per epoch; new-epoch flits only after  Message model (2x3); ``epochs``
      deadlocked under the union of the restriction sets                   the VC's marker
R13   NONSEQ in the first cycle after reset completed OKAY       serious   ``hreadyout`` low in a data phase until the internal   ``fabric_reset``
      while the slave was still in reset, and was lost                     reset has ended
====  =========================================================  ========  =====================================================  ==========================================

3. Second review
================

The second review read the plan and found cases S1 to S6 below. S7 and S8 were
found while the RTL was written, by reasoning about the training handshake and
a short reset. Each is settled in the specification.

====  =========================================================  ========  =====================================================  ==========================================
ID    Failing case                                               Severity  Fix                                                    Cover
====  =========================================================  ========  =====================================================  ==========================================
S1    Packets already routed to an output that then goes DOWN    serious   A packet at the head of its queue for a DOWN output    ``dead_output``
      are never granted, block the input and stop retirement               is discarded and counted; a DOWN output counts as
                                                                           having sent its marker
S2    A neighbour that finishes its tables first sends           serious   No new-epoch flit goes to a neighbour before its       ``epochs``; message model
      new-epoch heads that find a stale or busy table at RS                ``TABLES_READY``; the engine writes only an invalid
      and are overrun by the next heads                                    slot; a head with an invalid table is discarded
S3    A fabric reset of the tile alone leaves the NI with        serious   ``local_in_up`` and ``local_out_up``; while either is  ``fabric_reset``
      extra credits and the tile's local output with none                  low both sides clear credits and close open packets
S4    After a tile's reset its neighbours retrain and send       serious   The fresh bit in the training messages turns the       ``fabric_reset``, ``resets``
      heads for an epoch whose table is never rebuilt                      retrain into a link failure; local credits wait for
                                                                           a valid table
S5    The marker bit left set by one changeover completes the    serious   The marker is the parity of the newest epoch allowed   ``epochs`` (two changeovers)
      next changeover at once                                              on the VC, compared with the new epoch's parity
S6    Port budgets seemed to leave out clock insertion delay     none      Not a fault under this sign-off: port budgets count    Sign-off ``clocks`` and ``slack`` after
      and to need 290 ps of hold delay on every mesh input                 from the mean clock arrival at the port registers,     the clock tree
                                                                           which are held within 30 ps of it
S7    With two-way training, the side that replied               serious   Three-way training: the replying side stays in         ``crc_errors``, ``link_down``; message
      ``TRAIN_ACK`` returned credits before the other side                 ACKED and holds its credits until ``TRAIN_DONE``       model
      was UP, which dropped them
S8    A tile reset for less than the heartbeat timeout           serious   A link that is not UP or ACKED, and a tile in          ``fabric_reset``, ``resets``
      sent CRC-good idle words afterwards, so a neighbour                  reset, send idle words with an inverted CRC, so
      kept the link UP and sent flits that were dropped                    the neighbour retrains and sees the fresh bit
====  =========================================================  ========  =====================================================  ==========================================

4. Review of the closure plan
=============================

The plan's new clock distribution (section 7.1 of the specification), output
hold budget, port buffers, fences, read-back path and M7 straps were reviewed
against the requirements and the plan before any of them was laid out. The table
gives each finding with its fix, which is in the specification, and its
cover. Covers that name a run not yet made are open in ``signoff/pending``.

====  =========================================================  ========  =====================================================  ==========================================
ID    Failing case                                               Severity  Fix                                                    Cover
====  =========================================================  ========  =====================================================  ==========================================
C1    A link output's 427 ps counted from the tile's clock pin   serious   The tile's budgets count from the mean clock arrival   Sign-off ``slack`` and port checks of
      leaves no room for the clock latency to the port's                   at its registers, as sign-off's port checks do; a      the tile; link inputs hold from the
      registers, about 200 ps at SS                                        neighbour is the same tile, so the latency cancels     same mean
C2    The 25 ps output hold budget equalled the FF need and      serious   30 ps past the mean at every corner, with the pins     Partition sign-off ``slack`` (hold) and
      fell 10 ps short at SS, where the trunk's OCV is larger              within 5 ps and insertions within 5 ps; inputs hold    ``make check-flat`` at SS and FF
                                                                           from the insertion target
C3    Spreads of 40 ps with no bound on the mean's place, and    serious   Spreads of +/- 20 ps about each mean with OCV; a       ``make check-skew`` at SS, TT and FF
      no OCV on the unshared trunk, reach 105 ps                           15 ps trunk OCV line; 65 ps in all
C4    Clock slew budgeted only at TT, where a tree built to it   serious   Both trees built to 60 ps at SS on every pin, in       Sign-off ``clocks`` at every level
      reads 90 to 120 ps at SS                                             both modes
C5    Forwarding a write into a registered read returned the     serious   Read data stays combinational over the AHB-Lite        Tile bench (AHB-Lite read-back tests);
      written word for read-only, clear-on-read and                        registers; only the link managers' state is copied     equivalence of the changed RTL
      write-one-to-clear registers                                         next to them, one cycle late
C6    A registered read in the first cycle after reset           serious   As C5; no read register, so the stretched data phase   ``fabric_reset`` (first-cycle read)
      captured the reset value 0 instead of ``DEST_COUNT``                 returns the register itself
C7    The cycle that a registered read samples was not stated    minor     The copied link state is one cycle old; stated in      Tile bench
                                                                           the specification
C8    The switch's short branch with a buffer scales with        minor     All five branches 62.5 um of wire from the tap         Tile clock tree stage, pin arrivals at
      corner unlike the ports' 62.5 um of wire                             ending in the same buffer                              SS and FF
C9    Tap positions 95.8 and 114.3 um did not match the pins     minor     97.13 and 112.98 um, computed from the pins            Tile clock tree stage
C10   The south strip holds about 1,170 buffers, not 600, and    minor     Strip and channel heights stated; counts corrected     Tile floorplan check
      the strip heights were not stated
C11   The local bus does jog 20 um in each revision              minor     Claim reworded; the 554 local buffers stay behind      Open in ``signoff/pending``
C12   The sideband clock and the S, E and W sideband logic had   minor     Sideband clock tree and a fence per link's sideband    Tile clock tree stage; sign-off
      no plan                                                              logic                                                  ``clocks``
C13   Drop along a partition's M6 pins between M7 landings is    minor     M7 lands on every M6 pin at most 10.8 um apart, and    Grid trial of run r31 (top drop 2.17%
      counted at neither level                                             a pair stands on each partition's centre line,         and 2.02%); no flat analysis, listed
                                                                           where the top's analysis draws its current
====  =========================================================  ========  =====================================================  ==========================================

5. Review of the engine's link event register
=============================================

The register on the engine's link events and the STATUS copies (section 9
of the specification) were reviewed against the requirements, the plan, the
Tile Interface, the record of the protocol models and the change. The table
gives each finding.

====  =========================================================  ========  =====================================================  ==========================================
ID    Failing case                                               Severity  Fix                                                    Cover
====  =========================================================  ========  =====================================================  ==========================================
D1    A link goes DOWN in the last CHANGEOVER cycle while a      minor     Not fixed: clear the flag with the delayed event       Open in ``signoff/pending``; the old RTL
      neighbour's FAULT is pending; the pending recomputation              when the pending recomputation starts                  had the same case one cycle later
      sends that neighbour no FAULT (Tile Interface, 3.3)
D2    A link event and ``CMD.release`` in one cycle give two     minor     The specification states that the order is free and    Tile bench (no check depends on it)
      recomputations, one cycle apart one                                  the resulting tables are the same
D3    ``IRQ_STATUS.recompute`` rose one cycle before the engine  serious   The interrupt takes its events through a register,     Tile bench, run on the change
      entered WAIT, so STATUS read just after it showed IDLE               so it rises as the engine enters WAIT
D4    A link brought up during ROUNDS counts as live at once,    serious   Fixed: the set of neighbours is fixed when FLOOD       Tile bench, ``epochs`` run, with its cases
      so the tile takes the neighbour's DISTANCE as its own                starts. A neighbour whose TABLES_READY comes before    ``split_heals``, ``late_fault``,
      steps and finishes while the neighbour, which started                any DISTANCE leaves the exchange, a link that comes    ``uturn``, ``old_heads``, ``apart_marker``
      its own recomputation, waits for ever, and so does the               UP from DOWN in the changeover is sent TABLES_READY    and ``down_output`` (alone:
      tile's changeover (Tile Interface, 3.3)                              again, and retirement waits for a link in training     ``+test=changeover``)
                                                                           from DOWN. A FAULT is taken against the tile's
                                                                           exchange epoch: a neighbour one epoch ahead leaves
                                                                           the exchange and its DISTANCEs wait for the next, one
                                                                           epoch behind has its DISTANCEs dropped up to its
                                                                           TABLES_READY, and one further apart takes no part and
                                                                           its marker is not awaited. A mesh input whose link is
                                                                           DOWN, or has left DOWN and is not yet UP, at some
                                                                           time in a changeover, or whose neighbour is apart,
                                                                           takes the old table as not valid, and a DOWN output
                                                                           waits for its old flits and its inputs' markers (Tile
                                                                           Interface, 3.3 and 4.4)
====  =========================================================  ========  =====================================================  ==========================================
