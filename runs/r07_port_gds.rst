..
   ===========================================================================
   r07_port_gds.rst : port through detailed routing to GDS and views
   ===========================================================================

=====================================
Run r07: Port to GDS and Views
=====================================

The port of run r04 was routed again from its global route with the
detailed router held to 12 iterations (``make views-router_port
NUM_CORES=7 DETAILED_ROUTE_END_ITERATION=12``), then filled, streamed and
given its views. Detailed routing took 32 minutes on 7 threads and the
final stages with the views 3.5 minutes. Figures are from the final
report's figures file.

=======  ============  ============  ==========  ==========
Corner   Setup WNS     Setup TNS     Hold WNS    Hold TNS
         (ps)          (ps)          (ps)        (ps)
=======  ============  ============  ==========  ==========
SS       -4.0          -4.0          +33.1       0.0
FF       +9.3          0.0           +9.4        0.0
=======  ============  ============  ==========  ==========

The tree reaches the 1,505 registers at a mean of 184.0 ps at SS (143.0 to
234.8 ps) and 107.2 ps at FF. The port has 12,840 cells, 1,703 um2 of
standard cells, 17.8% of them SLVT, and a utilization of 60.7%.

The router left three shorts on M3 at the bottom edge, each between two
neighbouring pins (``link_out_flit[170]`` and ``link_out_flit[84]``,
``link_in_flit[219]`` and ``link_out_flit[134]``, ``scan_in[5]`` and
``sw_tx_flit[20]``). The pin plan puts a pin on every M3 track of that
edge, so the router has no free track beside a pin to reach it. Pins on
every second M3 track, or a second vertical layer for half of them, should
clear them; either changes the partition's pin plan and the tile's.

The views (``router_port.lef`` and Liberty at SS, FF and TT) were written
from the final database and its SPEF, one corner a session, from the SDC
without driving cells.

Sign-off
========

The whole sign-off ran on this database in both modes at every corner
(``signoff run signoff/router_port.toml``, 9 minutes) and ended in SIGNOFF
FAIL. The checks that failed are listed below; every other check passed,
among them equiv, rtl, gatesim, drc, crossings, corners, sdc, constrained
and exceptions.

============  ===========================================================
Check         Miss
============  ===========================================================
routing       3 M3 shorts between neighbouring bottom-edge pins
lvs           the same 3 shorts
slack         setup -5.9 ps at SS in ``func``, ``sw_tx_flit[71]`` to
              ``link_out_crc[4]``, 3 of 3,470 endpoints
clocks        clock slew 98.8 ps at TT (limit 60) on 13 register clock
              pins behind the small clock gates, in both modes
electrical    8 ``scan_out`` ports driven by flip-flops with no buffer
structure     4 constant outputs and 3 unread inputs (flit bits 268 to
              270) without reasons under ``[[allow]]``
ir            static drop 1.28% (VDD) and 1.12% (VSS) against 0.5%,
              at a buffer macro
mutants       25 of 30 in the port's own draw (bar 85%)
record        no row yet in ``runs/signoff.csv``
============  ===========================================================

Hold met at every corner (+9.4 ps at FF), and the workload's power was
44.7 mW. The run was then repeated with ``--record`` to write the port's
row of ``runs/signoff.csv``.
