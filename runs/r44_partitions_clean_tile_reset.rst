..
   ===========================================================================
   r44_partitions_clean_tile_reset.rst : partitions clean, tile reset placed
   ===========================================================================

=====================================================
Run r44: Partitions Clean, Tile Reset Synchronizer
=====================================================

The port (4 threads) and the switch (8 threads) were laid out by make from
run r43's synthesis with three changes to the scripts, each traced on run
r43's databases. Both partitions were then signed off, and the tile was
laid out over their views. Slack through the SRAM macros is an estimate,
since both have a typical view only.

1. Partitions
=============

1.1 Causes and fixes
--------------------

- Clock slew and port skew of the switch's local input. Placement left the
  clock gate of ``u_local_input.gen_entry[63]`` at (55.0, 74.3) um and its
  13 registers near (8, 42) um, so its output wire was about 85 um long
  (137.6 ps of slew at TT). The balance could not bring the late entry
  banks back (port skew 76.1 ps). The clock balance now moves a small
  bank's gate to its registers' centre when it stands more than 12 um
  away::

      [INFO FLW-0949] 6 gated banks wider than 36.0 um split over leaf buffers; 44 gates more than 12.0 um from their banks moved to them.

- Pin-row shorts. The top edge's ``pn`` and ``pe`` groups took every M3
  track and kept one short each run (``pe_flit[236]`` to
  ``pe_tx_flit[123]`` in run r43). They are spread a quarter wider, as
  ``pw`` and ``ps`` have been since runs r24 and r41.
- Slew. Sign-off found 8 pins over 0.32 ns at SS in run r43 (a BUFx6f on
  60 loads) where the final stage's repair saw one driver over. That
  repair now picks drivers against 304 ps.

1.2 Results
-----------

The table gives sign-off's figures (``signoff run``, whole).

==========================  ===============  ===============  ===============  ===============
Figure                      Port, r43        Port, r44        Switch, r43      Switch, r44
==========================  ===============  ===============  ===============  ===============
Setup WNS at SS             +11.1 ps         +9.0 ps          +8.7 ps          +1.2 ps
Hold WNS at FF              +9.7 ps          +11.6 ps         +3.8 ps          +8.6 ps
Port skew at SS             14.9 ps          8.1 ps           76.1 ps          16.4 ps
Clock slew at TT            37.2 ps          36.2 ps          137.6 ps         44.2 ps
Routing markers             0                0                2                0
Cells, routed               13,574           13,774           39,679           38,979
==========================  ===============  ===============  ===============  ===============

Both runs end SIGNOFF OPEN with only the ``tool:`` rows open: ``design``
(``bench/parameters``), and the gate-level builds of ``gatesim``,
``mutants``, ``power`` and ``ir``, which cannot bind the tile's
``NUM_VCS`` pass-through to a netlist. Routing, LVS, DRC on the windows
drawn, equivalence, crossings, clocks, slack and slew passed at both
levels. ``signoff run --record`` wrote both partitions' figures to
``runs/signoff.csv``, without power. The switch's final stage saw -61.3
ps of setup at SS on the routed database before its swaps (587 cells to
SLVT), and the flow's final report read -6.2 ps where sign-off read +1.2
ps.

The new ``scripts/partition_gatesim.sh`` (``make check-gatesim-router_port``
and ``check-gatesim-router_switch``) ran the tile bench over each
partition's synthesis and final netlists, 12 runs from a random start and
12 from all ones::

    gatesim router_port: PASS (synth PASS, 24 of 24 runs passed, build 78 s, runs 14 s; final PASS, 24 of 24 runs passed, build 110 s, runs 22 s)
    gatesim router_switch: PASS (synth PASS, 24 of 24 runs passed, build 192 s, runs 23 s; final PASS, 24 of 24 runs passed, build 183 s, runs 18 s)

2. Tile
=======

2.1 Trial on run r43's views
----------------------------

A trial in a copy of the project, on run r43's views and 3 threads, reached
the tree at -138.3 ps of setup at SS. Of the 20 endpoints short of setup,
the five worst started at the fabric reset synchronizer::

    1 -143.201843 u_fabric_reset.stage2$_DFF_P_/QN -> u_switch/fabric_rst_n
    1 -98.417053 u_fabric_reset.stage2$_DFF_P_/QN -> u_port_s/fabric_rst_n
    1 -72.698296 u_fabric_reset_echo.stage2$_DFF_P_/QN -> g_link[*].u_rx_fifo.g_pointer_sync[*].u_write_to_read.stage1$_SDFF_PN0_/D

The synchronizer stood at (4.3, 117.5) um beside the reset port, and the
switch's reset pin is on its east edge (186.8, 128.3 um). No horizontal wire
crosses the switch, so the path runs round it, about 270 um. The trial's
global route ended at -366.5 ps of setup at SS after repair, with the
registers spread over 166.0 ps at SS and 35 overflowing edges at the
switch's east pins.

2.2 Fix
-------

The synchronizer's last stage and its inverter now go to the middle of the
channel below the switch, under the centre of the partitions' reset pins
(112.9, 81.7 um), whence M7 crosses the switch northwards. A first run by
make moved them alone and reached the tree at -198.5 ps: 24 buffers that
synthesis had put after the inverter stayed where the placer had spread
them, and the reset to the switch ran through 568 ps of them. They are now
removed as well, and the resizer buffers the reset from its new place::

    [INFO FLW-0995] Fabric reset synchronizer: 2 cells to (112.9, 81.7) um, 24 buffers after it removed.
    FIGURES 4_cts: slow     setup WNS     -4.0  TNS      -12.4  hold WNS     33.0  TNS        0.0

2.3 Global route
----------------

The tile's global route by make (8 threads) then lost what the tree had
gained. The route took 31 minutes with up to 25 overflowing edges at the
switch's east pins, where the abstract leaves no horizontal capacity. The
first route spread the registers over 403.7 ps at SS, and routing the clock
nets again brought that back to 115.9 ps (70.1 ps in run r42)::

    [INFO FLW-0972] Global route: 1457 registers clocked from 445.2 to 848.8 ps at SS, spread 403.7 ps.
    [INFO FLW-0972] Signal nets routed again: 1457 registers clocked from 434.2 to 550.0 ps at SS, spread 115.9 ps.
    [INFO FLW-0960] global route: setup -418.5 ps, hold -34.5 ps, 19682 instances.
    [INFO FLW-0960] after repair_design: setup -739.1 ps, hold -43.8 ps, 20032 instances.

Setup repair went through -254.6 ps on ``u_switch/ctl_link_up[2]`` and
ended at -645.6 ps after the hook's legalization. The link managers stand
in their fences at the tile's edges, and the switch's control pins on its
east edge are reached only through the east channel. The same database
timed with placement parasitics reads -76.3 ps, so about 570 ps come from
the routed wires. The worst paths by placement parasitics start at the
sideband reset's copy in the fabric domain (``u_sb_reset_to_fabric``) and
end at the link FIFOs' pointer synchronizers. The routed paths were not
traced further.

Make then took the tile to its final stage. Detailed routing left 238
markers after 9 rounds (178 in run r42)::

    FIGURES 6_final: slow     setup WNS   -599.4  TNS    -6894.0  hold WNS    -21.9  TNS      -57.7
    FIGURES 6_final: fast     setup WNS     26.1  TNS        0.0  hold WNS    -41.9  TNS     -121.9
    FIGURES 6_final: slow     clock mean  441.5  min  402.9  max  517.3  spread  114.4 ps over 1457 registers

A sign-off run of the timing group alone (``signoff run --only timing``) on
that database read::

    slack fail setup/func/SS -0.59935 ns (at least 0), u_engine.turn_slot0_q[10]$_DFF_P_/QN to ctl_turn_old[10]$_SDFF_PN0_/D; 116 of 7947 endpoints miss, by 6.885 ns in all
    slack fail hold/func/FF -0.041893 ns (at least 0), g_link[1].u_sideband.wait_count[2]$_SDFFE_PP0P_/QN to u_sideband_config.hb_last_count[8]$_SDFFE_PN0P_/SI; 5 of 7942 endpoints miss, by 0.1169 ns in all
    electrical fail slew/func/SS 235 pins over; worst _11604_/A2 1.536 ns (at most 0.32), _17140_/A2 1.288 ns (at most 0.32)
    clocks fail port_skew/func/SS/fabric_clk 0.075752 ns (at most 0.04545), crc_error_seen[3]$_SDFF_PN0_/CLK at 0.5173, mean 0.4415; 3 of 297 port registers over

Slews of up to 1.5 ns at SS on 235 pins point at nets that the route hook's
repair left unbuffered or whose buffers its legalization moved away; they
were not traced. The tile's whole sign-off was not run, so its pending rows
keep run r27's figures beside these.

3. Not done
===========

- The switch's tree reached 285.1 ps of insertion at SS with its root stage
  at its shortest, against 252 ps for both partitions (port 253.5 ps). The
  tile's tree balances the partitions' pins, so the switch's registers are
  clocked about 32 ps after the port's. Without the stage the tree read
  248.9 ps, so the balance now takes its root stages out again when they
  land further from the figure than none. Run again on run r44's placed
  switch in a scratch folder (tree stage only), it reported::

      [INFO FLW-0952] 1 root stages, segments at 0.03 of 50 um, insertion delay 285.1 ps at SS.
      [INFO FLW-0953] Root stages taken out, insertion delay 258.5 ps at SS.

  The partitions were not laid out again with it.
- The partitions' mutants, power and static drop did not run (``tool:``
  rows), and no own check stands in for them.
- A trial that moved the local port's 554 buffers with their pins in the
  ECO, on the trial's placed tile, changed 554 of 18,229 instances (3.04%)
  and routed both nets of each buffer again: 1,108 nets, against the ECO
  revision's limit of 774. The move was not kept.
