..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

========================
Kemmerer-RTR Run Table
========================

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) in
``func``, with scan flip-flops, clock gates, 5% OCV and 27 ps of setup
uncertainty. Slack is from the ORFS report of the stage named. Figures not
measured at a stage are left empty. Hold is not judged before the clock tree.
Area at synthesis includes the six macros (1,638.5 um2 in a port, as much in
the switch); later stages give the standard-cell area and the utilization of
the core, macros included. Overflow counts GCell edges after global routing,
DRC the detailed router's markers. Run r06 comes before r04 in time.
Both SRAM macros have a typical timing view only, so every slack and power
figure of a path through a macro, in this table and in the run records, is
an estimate (Kemmerer-RTR Mesh Router Tile, section 2). Runs before r43 derated
the macros' delays only, and checked their inputs at the library's 50 ps of
setup and hold in place of 55 ps.

====  =============  ==========  ========  ========  =========  ========  ======  =============  ====================
Run   Level          Stage       WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Area (um2)     Note
====  =============  ==========  ========  ========  =========  ========  ======  =============  ====================
r01   router_port    synthesis                                                    2,922          9,325 cells
r01   router_switch  synthesis                                                    5,531          31,800 cells
r02   router_port    placement   -137.5    -87.5                                  3,379 (61%)    trial floorplan
r02   router_switch  placement   -100.2    -6.5                                   6,308 (51%)    trial floorplan
r03   router_switch  clock tree  -21.8     -0.15     +7.2                         5,138 (54.7%)  tables at east end
r03   router_switch  global rte                                 1,403                            stopped
r06   router_port    placement   +1.6      0.00                                                  RTL timing fixes
r04   router_port    synthesis                                                    2,905          9,014 cells
r04   router_port    placement   -0.8      -0.001
r04   router_port    clock tree  +2.6      0.00      +6.6                         1,670 (60.0%)  12,388 cells
r04   router_port    global rte  -0.1      -0.0001   +15.0      0                 1,703 (60.7%)  12,840 cells
r04   router_port    detail rte                                           5                      stopped at 5 markers
r07   router_port    final       -4.0      -0.004    +9.4       0         3       1,703 (60.7%)  GDS and views
r13   router_port    placement   -1.0      -0.002                                                second pass
r13   router_port    clock tree  +12.3     0.00      +6.6                         1,680 (60.2%)  12,439 cells
r13   router_port    global rte  +16.0     0.00      +15.0      0                 1,695 (60.5%)  12,629 cells
r13   router_port    detail rte                                           106                    pins 0.48 um, stopped
r13   router_port    final       +17.5     0.00      +11.7      0         4       1,695 (60.5%)  pins 0.288 um
r05   router_switch  synthesis                                                    5,613          32,483 cells
r05   router_switch  placement   -3.3      -0.027
r05   router_switch  clock tree  -11.9     -0.08     +10.9                        5,069 (54.1%)  40,222 cells
r05   router_switch  global rte  -48.8     -0.36     +13.8      0                 5,114 (54.5%)  40,787 cells
r05   router_switch  detail rte                                           22,066                 iteration 0, stopped
r16   router_switch  detail rte                                           1,587                  10 rounds, from r05
r16   router_switch  final       -80.0     -4.20     +9.4                 1,587   5,114 (54.5%)  GDS and views
r10   router_tile    global rte  -49.2                          10,654                           base, study step 2
r10   router_tile    global rte  -47.7                          11,379                           ECO, study step 2
r10   router_tile    global rte  -49.1                          10,147                           base, study step 8
r10   router_tile    global rte  -59.7                          9,952                            ECO, study step 8
r12   router_tile    placement   -161.1    -0.86                                  1,994 (73%)    first pass
r12   router_tile    clock tree  -127.8    -10.02    -169.0                       1,994 (73%)    setup repair only
r12   router_tile    global rte                                 11,954                           clock rules off
r15   router_tile    placement   -156.6    -1.11                                                 port views of r07
r15   router_tile    clock tree  -143.6    -1.16     +15.0                        2,110 (73.4%)  17,285 cells
r15   router_tile    global rte  -695.2    -32.90    -172.3     10,893                           clock rules off
r15   router_tile    detail rte                                           5,912                  two rounds, 3,119 on M8
r15   router_tile    final       -584.8    -23.58    -143.0     10,893    5,912   2,110 (73.4%)  GDS, r07 and r16
r14   router_tile    global rte  -23.8                          207                              base, study step 16
r14   router_tile    global rte  -43.3                          212                              ECO, study step 16
r17   router_port    clock tree  +14.9     0.00      -3.2                         1,704 (60.7%)  r14 pins, new grid
r17   router_port    global rte  +14.3     0.00      +13.0      0                 1,749 (61.5%)  13,099 cells
r17   router_switch  clock tree  -37.4     -1.34     +9.4                         5,116 (54.5%)  r14 pins, new grid
r17   router_switch  global rte  -49.6     -3.94     +14.8      0                 5,143 (54.7%)  40,412 cells
r17   router_port    detail rte                                           0                      round 17 of 20
r18   router_port    final       +14.7     0.00      +10.9      0         0       1,749 (62.4%)  SIGNOFF PASS
r19   router_switch  clock tree  -22.6     -1.37     +12.4                        5,110 (54.5%)  fences at the pins
r19   router_switch  global rte                                 704                              stopped, see record
r19   router_switch  clock tree  -8.3      -0.02     +2.9                         5,101 (54.4%)  fences 12 um back
r19   router_switch  global rte  -6.3      -0.007    +12.7      0                 5,119 (54.5%)  40,744 cells
r19   router_switch  detail rte                                           94                     round 14, stopped
r20   router_tile    clock tree  -96.3     -0.62     +4.5                         1,848 (72.9%)  trial, r14 step 22
r20   router_tile    global rte  -1,111.5  -110.40   -107.5     2,020                            trial, after the tree
r22   router_tile    clock tree  +0.2      0.00      +15.0                        1,851 (72.9%)  fences, r14 step 22
r22   router_tile    global rte  -204.6    -17.85    -43.1      1,801                            15 rounds of rip-up
r22   router_tile    global rte                                 0                                50 rounds, study script
r23   router_tile    clock tree  0.0       0.00      +15.0                        1,860 (72.9%)  trial, session 5
r23   router_tile    global rte  -420.3    -43.59    -96.9      0                                trial, no repair
r23   router_tile    detail rte                                           814                    4 rounds (trial)
r23   router_tile    final       -348.7    -37.26    -95.4      0         627     1,860 (73.1%)  GDS, sign-off less drc
r24   router_switch  clock tree  -20.4     -0.04     +2.9                         5,061 (54.1%)  balance step
r24   router_switch  global rte  -17.7     -0.03     +14.6      0                 5,086 (54.3%)  40,355 cells
r24   router_switch  final       -46.4     -2.65     +7.9       0         33      5,086 (54.3%)  sign-off figures
r25   router_tile    clock tree  -2.6      -0.004    +21.3                        1,856 (72.9%)  make, final views
r25   router_tile    global rte  -108.7    -2.49     -299.9     0                 1,916 (73.0%)  bounded repair
r25   router_tile    detail rte                                           638                    9 rounds (0 to 8)
r25   router_tile    final       -112.6    -4.61     -259.7     0         638     1,916 (73.0%)  GDS, own merge
r26   router_switch  detail rte                                                                  ECO trial, DRT-1231
r27   router_tile    clock tree  -2.6      -0.004    +21.3                        1,856 (72.9%)  as r25
r27   router_tile    global rte  -96.3     -1.04     -106.7     0                 1,904 (73.0%)  clock cells held
r27   router_tile    detail rte                                           541                    9 rounds (0 to 8)
r27   router_tile    final       -89.0     -2.54     -67.9      0         541     1,904 (73.0%)  M7 top, SRAM stacks
r28   router_port    final       +14.7     0.00      +10.9      0         0       1,749 (62.4%)  clean clone, PASS
r28   router_switch  global rte  -17.7     -0.03     +14.6      0                 5,086 (54.3%)  clean clone, as r24
r28   router_switch  final       -53.0     -8.17     +7.9       0         33      5,086 (54.3%)  clean clone, as r24
r28   router_tile    final       -89.0     -2.54     -67.9      0         541     1,904 (73.0%)  clean clone, as r27
r29   router_switch  detail rte                                                                  ECO trial, stopped
r30   router_tile    eco edit    -55.3               +3.0                                        578 hold buffers, trial
r30   router_tile    detail rte                                           24,185                 trial 6, round 0
r30   router_tile    global rte                                 0                                trial 8, routing views
r30   router_tile    detail rte                                           8,011                  trial 8, round 0
r30   router_tile    detail rte                                           2,765                  trial 8, round 1
r30   router_tile    detail rte                                           22                     ECO round 1, 21 rounds
r30   router_tile    final       -258.6    -11.61    -44.0      0         22      1,956 (73.1%)  ECO round 1
r30   router_tile    eco edit    -55.3               -52.1                                       ECO round 2, DRT-0509
r30   router_tile    global rte  -55.3               -52.1      0                                trial 9, driver copies
r30   router_tile    detail rte                                           2,605                  trial 9, round 2, ended
r31   router_tile    grid trial                                                                  IR 2.17% / 2.02% (top)
r32   router_port    clock tree  +14.5     0.00      +14.3                        1,769 (61.8%)  insertion 237 ps
r32   router_port    global rte  +11.1     0.00      +14.7      0                 1,811 (62.6%)  13,739 cells
r32   router_port    final       +2.2      0.00      +9.9       0         0       1,811 (62.6%)  SIGNOFF PASS
r32   router_switch  clock tree  +9.3      0.00      +2.4                         5,113 (54.5%)  new row, allocator fence
r32   router_switch  global rte  -20.7     -0.06     +10.4      0                 5,178 (55.0%)  40,375 cells
r32   router_switch  detail rte                                           2,739                  round 9, stopped
r33   router_tile    clock tree  -11.8     -0.06     +8.0                                        trunk, old views
r34   router_tile    eco route                                            19                     ECO pins, r27 copy
r35   router_tile    placement   -78.6     -0.24                                                 port buffers, fences
r35   router_tile    global rte                                 0                                route study, no tree
r36   router_switch  clock tree  +9.4      0.00      -12.2                        5,087 (54.3%)  HB4xp67 hold cells
r36   router_switch  global rte  -11.5     -0.02     +8.7       0                 5,150 (54.8%)  77 SI delay cells
r36   router_switch  detail rte                                           4                      20 rounds, 2 h 12 min
r36   router_switch  final       -31.7     -0.49     +5.1       0         4       5,150 (54.8%)  SIGNOFF OPEN
r36   router_port    final       +1.4      0.00      +9.9       0         0       1,811 (62.6%)  as r32, SIGNOFF PASS
r37   router_tile    placement   -15.2     -0.09     -11.0                                       r32 views, copy
r37   router_tile    clock tree  -19.4     -0.27     +15.0                                       trunk fixes, 16,639 cells
r37   router_tile    global rte                                 500                              12 rounds, GRT-0229
r37   router_tile    global rte  -55.0     -1.75     -58.4      0                                settings fence, copy
r38   router_tile    clock tree  -54.2     -0.79     +15.1                        2,250 (73.6%)  make, r36 views
r39   router_switch  final       -3.6      -0.01     +5.1       0         4       5,150 (54.8%)  104 SLVT swaps, make
r39   router_switch  repair rte                                           33                     sized and moved, trial
r39   router_switch  repair rte                                           4                      marker nets, trial
r39   router_switch  repair rte                                           7                      via stacks out, trial
r40   router_tile    global rte  -300.5    -11.86    -69.1      0                 2,274 (73.7%)  make, r38 tree
r40   router_tile    global rte  -144.0    -6.02     +1.7       0                 2,276 (73.7%)  clock routed again, copy
r40   router_tile    global rte  -184.2    -8.25     -15.0      0                 2,273 (73.7%)  same fix, make
r41   router_switch  clock tree                                                                  insertion 251.6 ps
r41   router_switch  global rte  -14.0     -0.06     +4.2       0                 5,241 (55.5%)  628 output cells sized
r41   router_switch  detail rte                                           2                      20 rounds, pn/pe pins
r41   router_switch  final       +3.4      0.00      -4.3       0         2       5,241 (55.5%)  385 SLVT, 9 slower twins
r41   router_port    global rte  +8.4      0.00      +14.6      0                 1,816 (62.7%)  2 root stages, 252 ps
r41   router_port    final       +15.1     0.00      +9.6       0         0       1,816 (62.7%)  29 SLVT, SIGNOFF PASS
r42   router_tile    global rte  -10.0     -0.12     -15.0      0                 2,273 (73.7%)  fence reach 5 um, r42a
r42   router_tile    global rte  -10.0     -0.12     -15.0      0                 2,273 (73.7%)  same, make (r42c)
r42   router_tile    detail rte                                           178                    9 rounds, make (r42d)
r42   router_tile    final       -71.5     -2.04     -10.3      0         178     2,273 (73.7%)  make (r42e), no sign-off
r43   router_port    final       +13.4     0.00      +10.4                0       1,792 (63.1%)  mended RTL; sign-off
r43   router_switch  detail rte                                           2                      mended RTL, pe pin row
r44   router_port    global rte  +0.4      0.00      +13.2      0                 1,827 (62.9%)  25 clock gates moved
r44   router_port    final       +10.4     0.00      +11.6      0         0       1,827 (62.9%)  sign-off OPEN, tool rows
r44   router_switch  global rte  +9.4      0.00      +10.0      0                 5,138 (54.7%)  44 gates, pn/pe spread
r44   router_switch  final       -6.2      -0.01     +5.5       0         0       5,138 (54.7%)  sign-off OPEN, tool rows
r44   router_tile    clock tree  -138.3    -0.73     +15.0                                       r43 views, copy
r44   router_tile    global rte  -366.5    -4.73     -40.1      35                               same copy, reset path
r44   router_tile    clock tree  -198.5    -0.69     +15.0                        2,306 (73.8%)  reset stage moved
r44   router_tile    clock tree  -4.0      -0.01     +15.0                        2,294 (73.7%)  reset buffers out
r44   router_tile    global rte  -645.6    -5.57     -43.8      25                2,405 (74.0%)  make, r44 views
r44   router_tile    detail rte                                           238                    9 rounds, make
r44   router_tile    final       -599.4    -6.89     -41.9      25        238     2,405 (74.0%)  make, no sign-off
r45   router_port    global rte  +0.4      0.00      +13.2      0                 1,827 (62.9%)  as r44, r44 placement
r45   router_port    final       +10.4     0.00      +11.6      0         0       1,827 (62.9%)  sign-off OPEN, tool rows
r45   router_switch  clock tree  +8.4      0.00      -22.4                        5,131 (54.6%)  root stage taken out
r45   router_switch  global rte  +13.9     0.00      +10.0      0                 5,131 (54.6%)
r45   router_switch  final       -4.3      -0.01     +8.2       0         0       5,131 (54.6%)  sign-off OPEN, tool rows
r45   router_tile    clock tree  -3.8      -0.00     +15.0                        2,311 (73.8%)  mended RTL, r45 views
r45   router_tile    global rte  -336.8                -21.7                                       before the hook's repair
r45   router_tile    global rte  -174.0    -4.41     -21.7                        2,383 (73.9%)  after the hook's repair
r45   router_tile    detail rte                                           186                    make
r45   router_tile    final       -117.6    -1.85     -46.7                186     2,383 (73.9%)  swaps only, no sign-off
r46   router_port    final       +10.4     0.00      +11.6      0         0       1,827 (62.9%)  from synthesis, PASS
r46   router_switch  clock tree  -2.7      -0.00     -14.1                        5,218 (55.3%)  from synthesis
r46   router_switch  global rte  -100.6    -0.30     +6.0       0                 5,304 (56.0%)
r46   router_switch  detail rte                                           794                    18 rounds, stopped
r46   router_tile    clock tree  -22.1     -0.13     +15.0                        2,320 (73.8%)  trial, r45 switch views
r46   router_tile    global rte  -102.1    -2.10     -8.6       0                 2,369 (73.9%)  trial, after the repair
r46   router_tile    detail rte                                           228                    trial
r46   router_tile    final       -74.5     -0.56     -14.4                228     2,369 (73.9%)  trial, swaps only
r47   router_switch  clock tree  +15.0     0.00      -17.1                        5,190 (55.1%)  strip straps cut
r47   router_switch  global rte  -19.1     -0.06     +3.5       0                 5,252 (55.6%)
r47   router_switch  detail rte                                           0                      17 rounds, 54 min
r47   router_switch  final       +2.6      0.00      +5.8       0         0       5,252 (55.6%)  SLVT twins kept, make
r47   router_tile    clock tree  -56.6     -0.30     +15.0                        2,341 (73.8%)  trial, r45 switch views
r47   router_tile    global rte  -233.9    -1.22     -49.9      44                2,436 (74.0%)  trial, after the repair
r47   router_tile    clock tree  -37.3     -0.24     +15.0                        2,337 (73.8%)  make, r47 partitions
r48   router_port    final       +10.4     0.00      +11.6                                            make, no change
r48   router_switch  final       +4.3      0.00      +6.1                                             make, no change
r48   router_tile    clock tree  -37.4     -0.25     +15.0                        2,337 (73.8%)  make, r48 partitions
r48   router_tile    global rte  -168.7    -9.92     +0.7       31                2,435 (74.0%)  make, after the repair
r48   router_tile    final       -157.7    -2.68     -2.5                 162     2,435 (74.0%)  make, 25 deck markers
====  =============  ==========  ========  ========  =========  ========  ======  =============  ====================
