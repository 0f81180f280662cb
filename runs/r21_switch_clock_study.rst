..
   ===========================================================================
   r21_switch_clock_study.rst : balancing the switch's clock tree
   ===========================================================================

===========================================
Run r21: Balancing the Switch's Clock Tree
===========================================

Nearly every switch register is on a port path (4,381 of 5,295), and
sign-off holds each of them within 45.5 ps of the mean clock arrival at
every corner. Run r16 failed that by 87.0 ps at SS, and the switch's tree
spreads over 93 to 141 ps at SS after the tree and at global route (runs r17
and r19). This study found where the spread comes from and wrote a balance
step for the switch's tree, tried at the clock tree stage only. Latencies
were measured as sign-off measures them; on the routed database of run r16
the measure gave 87.8 ps where sign-off gave 87.0.

1. Where the spread comes from
==============================

On the clock tree database of run r19's first floorplan (fences at the pins,
17:24 UTC), offsets from the mean:

==============================================  =========  ======  ==============  ==============
Register class                                  Registers  Groups  SS (ps)         FF (ps)
==============================================  =========  ======  ==============  ==============
Free, behind leaf buffers                       2,568      215     -26.8 to +8.7   -16.7 to +11.2
Large gates (crossbar outputs, rx, tx)          1,895      7       -14.3 to +21.3  -13.7 to +12.4
Small gates (``gen_entry[0..63]``)              832        64      +34.1 to +66.7  +21.7 to +42.0
==============================================  =========  ======  ==============  ==============

Every register outside the window sits behind a small clock gate. The
common hook hangs the small gates on a BUFx12 fed from a leaf's input net,
and that buffer drives 11 to 41 gate pins (56 ps at SS for 32 gates), so a
gated register has one stage more than a free one, and a wide bank two. From
the tree to routing (run r16) the small-gate registers also grew later by up
to 18 ps at SS and 25 ps at FF, while the free ones moved by -11 to +7 ps.

2. Balance step
===============

A level hook of the switch's clock tree stage, run ahead of the common one:

- each small gate joins the net one level above the leaf of its nearest
  register; where more than four meet on one net, they are split by
  location into bunches of at most eight, each on its own BUFx12 fed one
  level higher still;
- every clock gate becomes ICGx5 (the large banks' gates were ICGx1, about
  17 ps slower at SS);
- a register group with a register more than 25 ps early at either corner
  gets BUFx4 delay stages at its gate or leaf buffer; late groups are only
  reported (moving them up their branch loaded the upper net and pulled
  other groups out by up to 54 ps in one trial);
- the SRAMs' clock pins are left to the common hook.

3. Figures at the clock tree stage
==================================

The same placement (run r19's first floorplan), the tree stage run by ORFS
with the repository's settings on one thread:

============================================  ====================  ====================
Figure                                        Current hooks         Balance step
============================================  ====================  ====================
Spread at SS (offsets from the mean)          93.5 (-26.8 / +66.7)  41.9 (-11.8 / +30.0)
Spread at FF                                  58.7 (-16.7 / +42.0)  35.7 (-10.3 / +25.4)
Port registers over 40 / 45.5 ps, SS          62 / 46               0 / 0
Port registers over 40 / 45.5 ps, FF          4 / 0                 0 / 0
Setup WNS / TNS at SS                         -22.6 ps / -1.37 ns   -22.9 ps / -0.37 ns
Hold WNS at SS / FF                           +27.9 / +12.4 ps      +27.3 / +12.3 ps
Hold buffers                                  4,785                 4,300
Clock buffers added for the gates             33                    12 (no delay stages)
============================================  ====================  ====================

On the older floorplan of run r16 the step took SS from -31.6 / +82.0 to
-17.4 / +29.3 ps with no port register outside the window; setup TNS went
from -0.10 to -0.20 ns there, and hold at SS from +23.0 to +16.3 ps.

An estimate at global route (the router run in a scratch session with
congestion left in and no repair after it, so not the flow's stage) gave
-23.3 / +43.9 ps at SS and -23.0 / +39.9 at FF, with 10 port registers past
40 ps and none past 45.5. The latest registers sit under one upper net that
now also feeds all twelve bunch buffers.

4. Not run
==========

The flow's global route, detailed route and sign-off were not run with the
step, so it is not shown to hold 45.5 ps after routing. It was not run on
the switch's final floorplan (fences 12 um back, run r19's third layout).
Two refinements are open: feeding the bunch buffers from more than one
upper net, and balancing once more after global route.
