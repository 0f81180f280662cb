..
   ===========================================================================
   r26_switch_eco_trial.rst : an ECO route of the switch's markers, a trial
   ===========================================================================

=================================================
Run r26: ECO Route of the Switch's Markers, Trial
=================================================

The switch of run r24 ended its 20 detailed-route rounds at 33 markers (8 at
the ``pw`` pin group, 25 in the channel between the facing register files).
A script in a copy of the project read the routed database before fill
(``5_2_route.odb``), destroyed the wires of the nets at the markers and of
every net with a pin within a set distance of one, routed those nets again
globally (incremental, the switch's layer adjustments) and ran the detailed
router on the database for up to 20 rounds, on 3 threads. It is not part
of the flow.

==========  ===========  ====================================================
Distance    Nets         Outcome
==========  ===========  ====================================================
1.0 um      915          round 0 reached 6,022 markers at 90%, then the
                         router stopped with DRT-1231: the scan-enable pin of
                         ``u_local_input.gen_entry[18].entry[7]`` has no
                         access point (its net was not among those rerouted);
                         about 22 min
0.5 um      398          round 0 reached 3,875 markers at 90%, then the same
                         DRT-1231 on the same pin; about 22 min
==========  ===========  ====================================================

The retry that was meant to destroy that instance's nets and route again
read the router's message from a log that was not yet written, and stopped.
What it showed: an ECO route here first has to give the named pin's
instance room (its nets destroyed too), and with a few hundred nets ripped
the first round already costs about as much as a round of the full route.
