..
   ===========================================================================
   r24_switch_signoff.rst : switch to GDS and sign-off on the committed plan
   ===========================================================================

====================================================
Run r24: Switch to GDS and Sign-off on This Plan
====================================================

``make views-router_switch`` (8 threads) restarted the switch from its
clock tree stage, since the balance step of run r21 had been committed
after run r19, and took it through global and detailed routing (20
rounds), fill, GDS and views. The floorplan and placement are those of run
r19. ``signoff run signoff/router_switch.toml`` then ran every check.

1. Stages
=========

============  ========  =========  =========  ==============  ==================
Stage         SS setup  SS TNS     FF hold    Clock spread    Cells, area,
              WNS (ps)  (ns)       WNS (ps)   SS / FF (ps)    utilization
============  ========  =========  =========  ==============  ==================
Clock tree    -20.4     -0.04      +2.9       49.2 / 37.2     40,026, 5,061 um2
Global route  -17.7     -0.03      +14.6      54.6 / 43.2     40,355, 5,086 um2,
                                                              54.3%, no overflow
Final         -53.0     -8.17      +7.9       56.2 / 42.2     40,355
============  ========  =========  =========  ==============  ==================

The detailed router went from 25,512 markers after its first round to 33
after the twentieth, in 3 h 07 min (peak 15.6 GB). The balance step keeps
the spread under 57 ps at every stage (run r19 had 140.7 ps at SS at global
route without it).

2. Sign-off
===========

SIGNOFF OPEN: 20 checks pass; routing, lvs, drc, slack, clocks,
electrical, ir and record are open, each on a pending row with the figures
below.

==============  ===============================================================
Check           Result
==============  ===============================================================
routing         33 markers: 8 at the ``pw`` pin group on M3 (x 28 to 37 um,
                bottom edge), 25 in the channel between the facing local
                input register files (x 67 to 77 um), mostly M3 against the
                rails
lvs             5 shorted groups at those markers; none VDD to VSS
drc             2 M4.S.2 markers at (67.91, 35.87) in the 36 windows drawn
slack           setup -46.4 ps at SS in func (input 0's route queue
                ``head_epoch`` to ``u_allocator.at_head[7]``), 236 of 11,057
                endpoints; outputs -30.9 ps at ``pn_tx_mark[1]``; TT -5.2 ps
                at that output; hold +7.9 ps at FF
clocks          port skew 29.9 ps (passes, against 45.5; 87.0 in run r16);
                clock slew 103.5 ps at TT on 179 of 5,295 pins
                (``u_local_input.gen_entry[44]``), against 60
electrical      slew over 0.32 ns on 79 pins at SS, 40 at TT and FF
ir              VSS 0.63% against 0.5% at ``clkbuf_sram_3``; VDD passes
power           58.1 mW
mutants         90% of all, 95% of control mutants caught
==============  ===============================================================

The rtl, equiv, gatesim, bench, crossings, power and placement checks pass
on the routed netlist.

3. Not done
===========

The 33 markers were not repaired by an ECO route; the clock slew behind
the balance step's delay buffers and the setup misses were not traced.

``make check-scan-router_switch`` on the sign-off netlist: PASS, 16 chains
hold all 5,295 scan flip-flops, the longest 331. The layout picture
``doc/images/router_switch.png`` was drawn from this run's final database
by ``make image-router_switch``.
