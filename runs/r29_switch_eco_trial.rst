..
   ===========================================================================
   r29_switch_eco_trial.rst : a scripted ECO round on the routed switch
   ===========================================================================

====================================================
Run r29: A Scripted ECO Round on the Routed Switch
====================================================

An ECO stage between the switch's routing and its final report was written
and tried on the routed database of run r24, in a copy of the project
(4 threads), beside the runs r27 and r28. It did not reach a routed
database, and it is not in the flow. The scripts of the trial are not
committed; this record keeps what they did and found.

1. The round
============

One OpenROAD session read ``5_route.odb``, extracted it with the
platform's OpenRCX rules and timed it at SS and FF: setup -46.4 ps and hold
+5.3 ps, the figures of run r24's sign-off to the decimal. Then:

- Clock leaves. The gates of small banks drive their registers without a
  tree (the flow's clock tree hook), and the local input's entries put up to
  113.1 ps of slew at SS on their 13 registers, which are spread over up to
  40 um. Each gate whose leaf slew at SS exceeded 50 ps got two
  ``BUFx4_ASAP7_75t_L``, each driving the half of its registers on one side
  at their centroid: 35 gates, 70 buffers.
- ``repair_design`` mended 21 slew violations (22 buffers, 7 cells
  resized). Run r24's sign-off counted 79 pins over 0.32 ns at SS; the
  resizer, with no margin, saw fewer.
- Setup repair with a 5 ps margin (1,000 iterations allowed, 1,235 used):
  -46.4 to -38.2 ps, 579 cells resized, 440 of them by threshold voltage
  alone. The worst endpoint then was ``pn_tx_mark[1]``, whose driver
  the resizer could not buffer (RSZ-0075); the nets that the repair changed
  were timed by wire load (EST-0027).
- Hold repair with a 10 ps margin: 53 endpoints, 49 buffers, +10.2 ps.
- Legalization of the 668 new or resized cells with the others locked; 692
  nets to route again (those at new, moved or resized cells, a change of
  threshold voltage alone keeping the footprint, and the 25 signal nets at
  the 33 markers of run r24).

2. Routing
==========

Reading the routed database with the nets at the markers destroyed, the
detailed router stopped during its first round with DRT-1231 ("Pin
u_local_input.gen_entry[18].entry[7]/SE does not have access point") in
both trials of run r26 and in two more here that rerouted only the 25
marker nets, the second with pin access taken from the database
(``-no_pin_access``), each after about 20 minutes on 4 threads. With that cell's six nets destroyed as well, the
first round passed the point and ended; its second round started from 903
markers. That trial was stopped at 50% of the second round (665 markers)
to free memory.

The ECO round in one session held 18.0 GB once routing, beside the two
other detailed routers (tile and clean switch), and left under 1 GB of the
machine's 47 GB: it was stopped. Split in two, an edit session writing the
globally routed database and a routing session reading it, the router's
first round counted 775,401 markers at 30%, against 256 in the one-session
trial at the same point, so that session was stopped too. The cause was not
found; the split session read the same number of guides as the routing
stage (394,476 against 391,533 before the ECO).

3. What stands
==============

The switch's sign-off misses of run r24 stand. What this trial shows:
the flow's own extraction times the routed switch as sign-off does; the
clock leaves of the local input's gates can be split after routing; setup
repair by sizing alone ends near -38 ps; and the named cell's nets must be
routed again with the marker nets.
