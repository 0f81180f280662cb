..
   ===========================================================================
   r04_port_first_pass.rst : port from synthesis into detailed routing
   ===========================================================================

================================================
Run r04: Port from Synthesis to Detailed Routing
================================================

The port was built from the committed RTL, with its placed-timing fixes and
the protocol change, on the settled outline of 85.05 x 66.69 um (``make
final-router_port``, 3 threads). Figures are from the flow's stage reports at
SS in ``func``; hold is the worse of SS and FF.

============  ========  ========  =========  ======  ==========  ===========  ======
Stage         WNS (ps)  TNS (ns)  Hold (ps)  Cells   Area (um2)  Utilization  SLVT
============  ========  ========  =========  ======  ==========  ===========  ======
synthesis                                    9,014   2,905
placement     -0.8      -0.001
clock tree    +2.6      0.00      +6.6       12,388  1,670       60.0%        18.1%
global route  -0.1      -0.0001   +15.0      12,840  1,703       60.7%        17.8%
============  ========  ========  =========  ======  ==========  ===========  ======

The tree reached the 1,505 registers at a mean of 188 ps at SS and 110 ps
at FF after global routing, spread over 94 and 69 ps. The free registers
come first and those behind the 64 small clock gates last. Hold repair
added 291 buffers at the tree and 421 at global route. Global routing had
no overflow.

Detailed routing went from 2,960 markers to 5 in nine iterations (about
40 minutes) and then stayed at 5, so the run was stopped. The markers that
remain are shorts and spacing between neighbouring pins of the bottom edge
on M3 (``link_out_flit``, ``sw_tx_flit``, ``sw_flit``), where the pin plan
puts a pin on every M3 track. A first attempt had also kept three markers
of the clock root's double spacing against those pins, which the flow now
removes before detailed routing. Fill, the GDS, the views and sign-off
were not reached.
