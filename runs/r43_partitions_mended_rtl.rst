..
   ===========================================================================
   r43_partitions_mended_rtl.rst : partitions on the mended RTL
   ===========================================================================

=========================================================
Run r43: partitions laid out on the mended RTL
=========================================================

The port and the switch were laid out by make from synthesis on the RTL
mends of this round (CRC errors while UP, cut packets counted once, short
``local_in_up`` drops, ``NUM_VCS`` passed to the partitions, and the
engine's turn matrix, ``TABLES_READY`` count, neighbour set and link
events) and on SDCs whose macro derate now reaches setup and hold checks
(55 ps at the buffer macro's inputs, 50 ps before). The port ran on 4
threads beside the switch on 8. Slack through the SRAM macros is an
estimate, since both have a typical view only.

A trial on the RTL before the mends, with the same SDCs, came first on the
same machine (port at the final stage: setup +14.5 ps at SS, hold +12.0
ps at FF, flow's report; ``signoff --only timing`` +14.4 ps and +12.0 ps;
switch: 0 routing markers, setup +10.5 ps, hold +7.5 ps at FF, flow's
report; no sign-off run). The switch's output sizing after global route
sized no cell there, with the port buffers left at their drive.

The table gives sign-off's figures for the port (``signoff run``, whole)
and the flow's for the switch.

==========================  ===============  ===============
Figure                      Port, r41        Port, r43
==========================  ===============  ===============
Setup WNS at SS             +14.9 ps         +11.1 ps
Hold WNS at FF              +9.6 ps          +9.7 ps
Clock spread (sign-off)     29.0 ps          27.1 ps
Port skew                   14.1 ps          14.9 ps
Clock slew at TT            40.9 ps          37.2 ps
Cells, routed               13,822           13,574
Routing markers             0                0
==========================  ===============  ===============

The port's run is not a pass. Its gate-level simulation, mutants, power
and drop did not run, since sign-off builds the tile bench with the port's
netlist under the tile's instances and keeps their ``NUM_VCS``
pass-through, which the netlist has no parameter for::

    %Error-PINNOTFOUND: rtl/router_tile.v:697:10: Parameter not found: 'NUM_VCS'

The same item makes ``design`` fail on ``bench/parameters``. Both stand in
``signoff/pending`` as ``tool:`` rows. The ``record`` check fails on the
wire length (95,583 um against 91,559 um) and the power that was not
measured. Routing, LVS, DRC on the windows drawn, equivalence, clocks,
slack in both modes and the SDC checks passed.

The switch routed to 2 markers after 20 rounds: an M3 short between
``pe_tx_flit[123]`` and ``pe_flit[236]`` at the top edge's pin row
(127.84, 76.84 um) and an M4 short between a crossbar net and VSS at
(86.31, 17.28 um). The pin-row short is the same kind as in runs r39 and
r41, so leaving the port buffers at their drive did not remove it; the
trial before the mends routed clean with the same scripts. On this database the switch's
sign-off passed setup (+8.7 ps at SS) and hold (+3.8 ps at FF), and failed
on the markers, clock slew (137.6 ps at TT on 59 pins) and port skew (76.1
ps at SS on one register) at the local input's entry registers, slew on 8
pins (0.331 ns against 0.32 ns), and the gate-level builds as at the port.
The clock figures passed in run r41 and were not traced here.
