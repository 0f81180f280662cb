..
   ===========================================================================
   integration.rst : partition pins and integration notes
   ===========================================================================

=====================================
Kemmerer-RTR Integration Notes
=====================================

1. Partition pins
=================

The partitions' pins are named by interface group. ``NV`` is ``NUM_VCS`` and
``VB`` the VC field width. Pins marked *reg* are driven by a register, or end at
one, at both sides. The others are the through-paths of the specification's
timing budgets.

1.1 router_port
---------------

==========================  ====  =====  ======  ================================================
Pin                         Dir   Width  Timing  Function
==========================  ====  =====  ======  ================================================
``fabric_clk``              in    1              Fabric clock
``fabric_rst_n``            in    1      reg     Synchronized fabric reset, active low
``scan_en``, ``test_mode``  in    1      reg     Test controls
``scan_in``, ``scan_out``   in,   8      reg     Scan chains
                            out
``link_in_valid`` ...       in    word   reg     Link word in: valid, vc, flit, credit, crc
``link_out_valid`` ...      out   word   reg     Link word out: valid, vc, flit, credit, crc
``sw_arrive_valid``         out   1      reg     A flit was written to the buffer
``sw_arrive_vc``            out   VB     reg     Its VC
``sw_arrive_tail``          out   1      reg     It is a tail
``sw_credit``               out   NV     reg     Credits received for the output of this direction
``sw_mark``                 out   NV     reg     Markers received on the link
``sw_route_valid``          out   1      RS      A head was routed
``sw_route_vc``             out   VB     RS      Its VC
``sw_route_port``           out   3      RS      Output code (0 to 4, or 7 to discard)
``sw_route_epoch``          out   1      RS      Its epoch parity
``sw_grant_valid``          in    1      BR      Read the head flit of a VC
``sw_grant_vc``             in    VB     BR      That VC
``sw_flit``                 out   272    XB      Flit read by the last grant
``sw_tx_valid``             in    1      CRC     Word to send: valid
``sw_tx_vc``                in    VB     CRC     VC
``sw_tx_flit``              in    272    CRC     Flit
``sw_tx_mark``              in    NV     CRC     Output markers
``ctl_link_up``             in    1      reg     Link is ACKED or UP
``ctl_credit_hold``         in    1      reg     Link is ACKED: return no credit yet
``ctl_live_mask``           in    5      reg     Outputs that are not DOWN (local in bit 4)
``ctl_table_valid``         in    2      reg     Table valid per slot
``ctl_tbl_we``              in    1      reg     Engine writes a table entry
``ctl_tbl_slot``            in    1      reg     Slot written
``ctl_tbl_addr``            in    8      reg     Destination
``ctl_tbl_wdata``           in    32     reg     Entry
``ctl_crc_error``           out   1      reg     CRC error on a word received while ACKED or
                                                 UP, otherwise, and after an error in UP, a head
                                                 in a word with a good CRC
``ctl_poisoned``            out   1      reg     A poisoned tail was written
==========================  ====  =====  ======  ================================================

1.2 router_switch
-----------------

For each port ``P`` (``pn``, ``pe``, ``ps``, ``pw``) the switch has the port's
``sw_`` pins with the direction reversed and ``P_`` in place of ``sw_``
(``pn_arrive_valid``, ``pn_grant_valid``, ``pn_tx_flit`` and so on). It also
has the tile's local port pins (``local_in_*``, ``local_out_*``) and these:

==========================  ====  =====  ======  ================================================
Pin                         Dir   Width  Timing  Function
==========================  ====  =====  ======  ================================================
``fabric_clk``              in    1              Fabric clock
``fabric_rst_n``            in    1      reg     Synchronized fabric reset, active low
``scan_en``, ``test_mode``  in    1      reg     Test controls
``scan_in``, ``scan_out``   in,   16     reg     Scan chains
                            out
``ctl_link_up``             in    4      reg     Mesh link ACKED or UP, N in bit 0
``ctl_link_dead``           in    4      reg     Mesh link DOWN
``ctl_live_mask``           in    5      reg     Outputs that are not DOWN
``ctl_table_valid``         in    2      reg     Table valid per slot
``ctl_tbl_we`` ...          in           reg     Table write of the local input unit, as the port
``ctl_inject_epoch``        in    1      reg     Epoch parity stamped on local heads
``ctl_change_active``       in    1      reg     A changeover is in progress
``ctl_turn_old``            in    25     reg     Turn matrix of the old epoch
``ctl_peer_ready``          in    4      reg     Neighbour sent ``TABLES_READY`` for the new epoch
``ctl_local_ready``         in    1      reg     The tile may raise ``local_out_up``
``ctl_retired``             out   1      reg     The old epoch has retired
``ctl_discard``             out   5      reg     A packet from this input was discarded, one bit per input
``ctl_poisoned``            out   1      reg     The local input wrote a poisoned tail
==========================  ====  =====  ======  ================================================

2. Integration notes
====================

The local port has no CRC. The NI must hold ``local_in_up`` low while it is in
reset and must drop its credit counts to zero while ``local_out_up`` is low.
Flits that it sends while ``local_out_up`` is low are ignored.

Each sideband pair of two neighbouring tiles runs on the same ``sb_clk``; the
2.5 ns budgets assume that the clocks of neighbouring tiles come from one
source with less than 0.5 ns of skew.

3. Hand-off views
=================

Each level of each revision is handed off from its final routed database by
make, into ``build/handoff/REVISION/LEVEL``. The targets are listed below.

==============================  ================================================
Target                          Writes
==============================  ================================================
``handoff-LEVEL``               Views of one level in the base revision
``handoff-eco-LEVEL``           Views of one level in the ECO revision
``handoff``, ``handoff-eco``    Views of every level in one revision
``handoff-pin-order``           The tile pin orders of both revisions
==============================  ================================================

A folder holds the GDS, the LEF abstract, timing models at SS, TT and FF, the
netlist, a SPEF per corner and the SDC of the func and shift modes, with a
README that describes them. The three SPEF files hold one extraction, since
the ASAP7 platform has one set of extraction rules for all corners. Each SDC is
written back by the timer after reading, with its mode fixed and each port
delay's reference register named. It therefore reads without the project's
environment and without the sign-off's Tcl, which picks that register from the
routed clock tree.

Make checks each folder before it counts as built. Every file must be present
with its sections, the FF clock-to-output must lie below the SS one on every
output, and each SDC must read back in OpenSTA with neither an error nor a
warning. The pin orders are written into the document Kemmerer-RTR Tile Pin
Orders.
