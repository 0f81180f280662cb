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

The tile's layout started at 14:38 UTC with the tile flow of the cloned
commit and reached its clock tree stage before that session ended, which
stopped it. In the next session the clone was pulled to commit "Run r28:
make signoff from a clean clone rebuilt and signed off both partitions"
(the tile flow of run r27) and ``make signoff`` was started again in it at
15:48 UTC, with the same environment. The partitions' stage inputs were
unchanged, so their layout stages said "inputs unchanged" (0 s), and their
sign-off ran again: port SIGNOFF PASS (27 checks, 6 min 23 s), switch
SIGNOFF OPEN with run r24's misses (19 checks, 22 min 25 s).

The tile was laid out from its floorplan on 8 threads in 2 h 19 min
(8,315 s). Every stage gave the figures of run r27, which ran on 4 and 6
threads:

============  ========  =========  ========  =========  ===============
Stage         SS setup  SS hold    FF setup  FF hold    SS spread over
              WNS (ps)  WNS (ps)   WNS (ps)  WNS (ps)   1,339 regs (ps)
============  ========  =========  ========  =========  ===============
Global route  -96.3     -106.7     +56.2     -99.8      203.2
Final         -89.0     -67.9      +68.6     -75.5      175.1
============  ========  =========  ========  =========  ===============

The detailed router took 1 h 05 min (peak 16.4 GB) and ended its nine
rounds at 541 markers, as in run r27. 13,715 cells, 1,904 um2, 73.0%.

Its whole ``signoff run`` (19 min 5 s) said SIGNOFF OPEN with run r27's
misses and figures: 20 checks passed (run r27: 21, with lock), setup
-89.0 ps, hold -67.9 ps at SS and -75.5 ps at FF, 539 routing markers,
854 DRC markers, drop 3.82% on VDD, 245.99 mW.

4. Checks across the levels
===========================

``scripts/signoff.sh`` then ran every check across the levels on the
clone's sign-off folders:

=================  ======  ================================================
Check              Result  Figures
=================  ======  ================================================
scan shift         PASS    port 8 chains, switch 16, tile 56 (longest 331)
flat timing        FAIL    setup -116.2 ps at SS, hold -67.9 ps at SS and
                           -75.5 ps at FF, shift hold -52.0 ps at FF
skew               FAIL    247.8 ps at SS, 211.8 ps at FF, 226.0 ps at TT
utilization        PASS    switch 54.8% (port as run r18)
channels           PASS    16 channels, widest 10.000 um
SLVT share         PASS    tile 12.1%
IR sum             FAIL    VDD 4.21%, VSS 4.18%
nested pins        PASS    765 M4.W.3 markers, each on a memory's pin
=================  ======  ================================================

5. Outcome
==========

``make signoff`` rebuilt every level from a clean checkout to GDS and
views, signed each off in both modes and ran the checks across the levels,
and ended with "signoff.sh: FAIL (check-flat check-skew check-ir; pending:
signoff-router_switch signoff-router_tile)". Every figure equals those of
runs r18, r24 and r27, made in the project's own build folder: the flow
rebuilds the same layouts from committed files at another thread count.
