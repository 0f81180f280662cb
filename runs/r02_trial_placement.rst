..
   ===========================================================================
   r02_trial_placement.rst : first placement of the partitions
   ===========================================================================

========================================
Run r02: Trial Placement of Partitions
========================================

Both partitions were placed at full size on their designed floorplans
(``make place-router_port`` and ``make place-router_switch``, 8 threads,
ORFS global placement, timing repair and detailed placement). The table gives
the figures of ``3_detailed_place.rpt`` at SS in ``func``.

=================  ============  ============  ===========  ===========
Level              WNS (ps)      TNS (ns)      Area (um2)   Utilization
=================  ============  ============  ===========  ===========
``router_port``    -137.5        -87.5         3,379        61%
``router_switch``  -100.2        -6.5          6,308        51%
=================  ============  ============  ===========  ===========

The port's worst path runs from an RX data register through the CRC-16 check
into the credit count of the input unit::

    Startpoint: rx_flit[178]$_DFF_P_
    Endpoint: u_input.gen_vc[1].owed[5]$_SDFF_PN0_
                                   -137.51   slack (VIOLATED)

The CRC result gates the write enable, which feeds the occupancy sum that the
owed count takes while the link is down. That count needs no write term,
because no word is written while the link is down, so the next RTL change
takes it from the registered occupancy and leaves the CRC tree to end at the
write enable and the buffer.

The switch's worst path runs from an ST register to its port pin, with 150 ps
allowed on the switch side::

    Startpoint: u_crossbar.g_output[1].flit_q[47]$_DFF_P_
    Endpoint: pe_tx_flit[47] (output port clocked by fabric_clk)
                                    -79.57   slack (VIOLATED)

The ST registers sit in the middle of the switch, away from the pin groups of
their ports. The next floorplan places each output's ST register bank beside
its pin group, which the budget of section 8 of the specification assumes.

Not checked at this stage: hold (no clock tree), routing congestion beyond the
placer's estimate, and the shift mode.
