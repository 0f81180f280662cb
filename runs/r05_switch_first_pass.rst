..
   ===========================================================================
   r05_switch_first_pass.rst : switch from synthesis into detailed routing
   ===========================================================================

==================================================
Run r05: Switch from Synthesis to Detailed Routing
==================================================

The switch was built from the committed RTL on the settled pin plan, with
its table macros at the west end of the macro row (run r03) and its own
global-route layer adjustments (``make route-router_switch``, 4 threads).
Figures are from the flow's stage reports at SS in ``func``; hold is the
worse of SS and FF.

============  ========  =========  =========  ======  ==========  ===========  ======
Stage         WNS (ps)  TNS (ns)   Hold (ps)  Cells   Area (um2)  Utilization  SLVT
============  ========  =========  =========  ======  ==========  ===========  ======
synthesis                                     32,483  5,613
placement     -3.3      -0.03
clock tree    -11.9     -0.08      +10.9      40,222  5,069       54.1%        13.1%
global route  -48.8     -0.36      +13.8      40,787  5,114       54.5%        13.9%
============  ========  =========  =========  ======  ==========  ===========  ======

Synthesis and placement gave 5,295 scan flip-flops in 16 chains of at most
331. The tree reached the registers at a mean of 294 ps (SS) and 169 ps
(FF). Registers behind the small clock gates come last, so the arrivals
spread over 110 ps at SS. Hold repair added 4,773 buffers at the tree and
99 at global route. In run r03, 2,170 of its 4,985 hold buffers
drove a scan input directly and 1,434 drove another hold buffer.

Global routing first overflowed 50 to 80 GCell edges over the table macros
with M4 and M5 at 0.10 and M6 at 0.05, where only M6 runs across the
macros. With 0.05, 0.05 and 0.00 (``flow/router_switch/global_route.tcl``)
it finished with no overflow and 494,784 um of wire. Repair at global
route left setup at -48.8 ps, which extraction is expected to bring back
by 20 to 45 ps.

Detailed routing took 10 minutes for pin access and 30 for its first
iteration, which left 22,066 markers. The run was stopped in the second
iteration, as it could not end in the time of this pass. The stage stamps
let ``make views-router_switch`` resume at detailed routing.
