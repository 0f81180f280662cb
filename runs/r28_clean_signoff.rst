..
   ===========================================================================
   r28_clean_signoff.rst : make signoff from a clean checkout
   ===========================================================================

==============================================
Run r28: make signoff from a Clean Checkout
==============================================

``make signoff`` ran in a fresh clone of commit "make signoff lays out the
port beside the switch" (``git clone`` of main into an empty folder, no
``build/``), with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set, NUM_CORES = 8 and PORT_CORES = 4. It started at 10:01 UTC.
The clone lies outside the project's folder, so ``signoff`` finds no lock to
compare there and prints ``lock`` as not applicable; every other check ran.

1. Port
=======

Synthesis to views took 89 min on 4 threads. Every stage's figures equal
those of runs r17 and r18, which were laid out from the same inputs:

============  ========  =========  ========  =========
Stage         SS setup  SS hold    FF setup  FF hold
              WNS (ps)  WNS (ps)   WNS (ps)  WNS (ps)
============  ========  =========  ========  =========
Clock tree    +14.9     +21.7      +9.0      -3.2
Global route  +14.3     +33.0      +10.3     +13.0
Final         +14.7     +33.9      +13.6     +10.9
============  ========  =========  ========  =========

Its whole ``signoff run`` (10 min 26 s) then said SIGNOFF PASS: 27 checks
passed, with setup +14.7 ps and hold +10.9 ps, 44.984 mW, as in run r18.

2. Switch
=========

The switch's stages on 8 threads gave the figures of run r24 to the
decimal:

============  ========  =========  ========  =========
Stage         SS setup  SS hold    FF setup  FF hold
              WNS (ps)  WNS (ps)   WNS (ps)  WNS (ps)
============  ========  =========  ========  =========
Clock tree    -20.4     +30.9      +22.6     +2.9
Global route  -17.7     +32.5      +26.8     +14.6
Final         -53.0     +29.5      +14.1     +7.9
============  ========  =========  ========  =========

The detailed router ended after its 20 rounds at 33 markers, as in run r24,
in 3 h 46 min (beside the runs r27 and r29, 16.3 GB at most). Synthesis to
views took 4 h 38 min.

Its whole ``signoff run`` (24 min) said SIGNOFF OPEN with run r24's misses
and figures: setup -46.4 ps, hold +7.9 ps, 58.086 mW, the same 33 routing
markers and 2 DRC markers; 19 checks passed (run r24: 20, with lock).

3. Tile
=======

The tile's layout started at 14:38 UTC, with the tile flow of the cloned
commit (before the changes of run r27), and reached its clock tree stage
(the same balance figures as runs r25 and r27) before this record was
written. The session's end stops it, so the tile's sign-off and the checks
across the levels are not part of this run. Pulled to a later commit, the
clone goes on from there: the partitions' stage inputs are unchanged, so
``make signoff`` lays out only the tile again and signs every level off.
