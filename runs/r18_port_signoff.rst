..
   ===========================================================================
   r18_port_signoff.rst : port signed off on the committed plan
   ===========================================================================

=============================================
Run r18: Port Signed Off on the Committed Plan
=============================================

The port was laid out by ``make views-router_port`` on the committed plan
(pin plan and grid of run r14). Its stages up to detailed routing are those
of run r17: that copy of the project had the same RTL, constraints and flow
files byte for byte, so its databases were taken over and the stage stamps
were written for this checkout; the final stage, fill, GDS and the three
timing views (one corner a session) then ran here on 4 threads. The whole
sign-off ran in both modes, first plain and then with ``--record``.

1. Verdict
==========

``signoff run signoff/router_port.toml --record``: **SIGNOFF PASS**, 27
checks passed; frozen, antenna, rebuilt, levels, goals and faults have
nothing to judge, and record wrote its 14 figures to ``runs/signoff.csv``.
The plain run before it failed only on the pending rows of run r13
(routing, lvs, ir), which no longer had anything under them, and on the old
record.

2. Figures
==========

==========================  =================  ==========================================
Figure                      Value              Where
==========================  =================  ==========================================
Setup WNS, func             +14.7 ps (SS)      ``rx_flit[9]`` to a register file's
                                               ``wdata_in[4]``
Output setup, func          +20.7 ps (SS)      register file ``rdata_out[5]`` to
                                               ``sw_flit[197]``
Hold WNS                    +10.9 ps (FF)      scan path inside ``u_input.gen_entry``
Shift mode                  +5.32 ns setup,    the same hold paths
                            +10.9 ps hold
Port skew (limit 45.5 ps)   39.4 ps SS,        ``link_out_flit[173]``, 675 port registers
                            31.2 TT, 27.2 FF
Clock slew at TT            41.2 ps            limit 60 ps
Clock spread                103.7 ps at SS     139.7 to 243.4 ps, 1,505 registers
IR drop, static             0.28% VDD,         ``clkbuf_sram_5`` and ``clkbuf_sram_1``
                            0.27% VSS
Routing                     0 markers          0 opens, 0 shorts, nothing above M6
DRC (kit deck)              0                  36 of 63 windows drawn
Cells, area                 13,099 cells,      utilization 62.4% with the macros
                            1,748.8 um2
Wire length                 90,121 um
Power, workload at TT       45.0 mW            38.5 mW of it in the macros
==========================  =================  ==========================================

The register files' clock buffers drop 0.28% where run r13's dropped
0.91%: the M5 pairs every 2.7 um and at the strip ends reach them.

3. Checks of the project
========================

``make -f scripts/checks.mk check-scan-router_port`` shifted a pattern
through all 8 chains of the sign-off netlist (longest 189 flip-flops):
PASS.

4. Not run
==========

The port's timing views have not yet been read by a tile built on this
plan, and the checks across the levels need the switch and the tile.
