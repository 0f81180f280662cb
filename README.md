# Kemmerer-RTR mesh router tile

Kemmerer-RTR is a five-port, credit-based, fault-tolerant mesh router tile for
ASAP7 at 1.1 GHz. Four ports join the neighbours of a 6x6 mesh and the fifth
the compute tile's network interface. Each port moves one 272-bit flit per cycle
on two virtual channels, 1.408 Tb/s of payload for the tile, and a head flit
crosses it in seven cycles. On a link failure the tile and its neighbours
rebuild their route tables by distance-vector exchange over 16-bit sidebands
and change routing epoch without draining traffic. The tile is built in three
levels: `router_port` (placed four times), `router_switch` and the top,
`router_tile`.

![Routed port partition, run r44](doc/images/router_port.png)

![Routed switch partition, run r44](doc/images/router_switch.png)

![Tile built by make to GDS over the final partitions (run r27)](doc/images/router_tile.png)

**Status: no level is signed off on the committed scripts.** This round
mended eight RTL faults found at the tile's ports (CRC errors while UP,
packets cut at an output, short drops of `local_in_up`, `NUM_VCS` passed to
the partitions, the engine's turn matrix, its count of `TABLES_READY`, its
neighbour set during the rounds, and link events of a link that times out
before UP), each with a bench check that failed before the mend. The
macros' derate now reaches their setup and hold checks. Both macros have a
typical timing view only, so every slack and power figure of a path
through a macro is an estimate (Kemmerer-RTR Mesh Router Tile, section 2).

- `router_port` and `router_switch` were laid out again by make (run r44)
  and their `signoff run` ends OPEN with only `tool:` rows open. The port
  reads setup +9.0 ps at SS, hold +11.6 ps at FF, port skew 8.1 ps and
  clock slew 36.2 ps at TT; the switch +1.2 ps, +8.6 ps, 16.4 ps and 44.2
  ps (estimates where a path crosses a macro). Routing, LVS, DRC on the
  windows drawn, equivalence, crossings, clocks, slack and slew pass at
  both. The open rows are `design` (`bench/parameters`) and sign-off's
  gate-level builds (`gatesim`, `mutants`, `power`, `ir`), which put the
  partition's netlist under the tile's instances with their `NUM_VCS`
  pass-through, which a netlist has no parameter for. The own gate-level
  check stands in for `gatesim` (see Own checks); nothing stands in for
  the partitions' mutants, power and drop. Run r41, on the RTL before the
  mends, had SIGNOFF PASS at the port. The clock balance's change that
  takes out a root stage which overshoots (switch insertion 285.1 ps
  against 252 ps in run r44) came after run r44 and was run at the
  switch's tree stage alone.
- `router_tile` figures are run r27's. Its grid (run r31), clock trunk (runs
  r33 and r37), port buffers and fences (run r35) were tried in copies of
  the project, the last on run r32's partition views (run r37), where the
  tile went through its clock tree (partition pins 5.8 ps apart, setup
  -19.4 ps) and, with a fence for the switch's east-pin registers, its
  global route (no overflow). On the committed scripts and run r36's
  views, make took the tile to its clock tree (run r38: partition pins
  within 0.2 ps, registers spread over 39.9 ps at SS, setup -54.2 ps at
  SS, hold +15.1 ps at FF). Its global route then spread the top's
  registers over 124.9 ps at SS, since rip-up pushed clock nets out of
  crowded channels (the north registers' feed ran round the die's top
  edge on M2). With the clock nets routed again after the route, the
  spread was 66.9 ps and hold positive at both corners (run r40, in a
  copy), and 70.1 ps with hold -15.0 ps at FF by make. With the route
  hook's repair buffers kept near the place repair chose them, make took
  the tile, in a copy on run r39's switch views, through its global route
  at -10.0 ps of setup at SS (run r42), its detailed route to 178 markers
  and its final stage to -71.5 ps of setup at SS and -10.3 ps of hold at
  FF; it was not signed off, nor laid out on run r41's views. One DRC
  rule there, M4.W.3, is a `tool:` row (see Own checks). On run r44's
  views, with the fabric reset synchronizer placed in the channel below
  the switch, make took the tile through its tree at -4.0 ps of setup at
  SS. Its global route lost that again (-418.5 ps before repair, the
  registers spread over 115.9 ps at SS), and its final stage read -599.4
  ps of setup at SS and -41.9 ps of hold at FF with 238 routing markers.
  Sign-off's timing group alone read the same slack, and slew up to
  1.536 ns at SS on 235 pins; the whole sign-off was not run.

RTL freeze is declared with the outlines of the specification, section 9
(port 85.05 x 66.69 um, switch 163.80 x 77.22 um, tile 210.114 x 245.7 um).
The changes since came from reports: the tile's joining of the partitions'
scan chains (run r15), and the STATUS copies and the link event register
(run r27).

`make signoff` rebuilds every level from a clean checkout: in run r28 it
laid out the three levels to GDS and views in a fresh clone, signed each
off in both modes and ran the checks across the levels, with the figures
of runs r18, r24 and r27. The scripts committed since have not been through
it.

The tile's global route has no overflow in either pin plan when placed (run
r14) and in the base plan after its clock tree and repair (runs r22, r23,
r25 and r27, 50 rounds of rip-up), so review item R2 is met. After that
route the tile's clock still spreads, from 64.9 ps after the tree to
203.2 ps at SS in run r27 with no clock cell moved (357.5 ps in run r25,
whose legalization moved them): the clock nets' routes are longer than the
tree builder's estimate for some leaves.

## Targets and results

The table compares the specification's targets with the figures measured so
far. Each figure names the run that made it (see `runs/`). Runs r18, r24
and r27 are the port, the switch and the tile as built by make; run r27
used the tile flow of commit "Tile stage hashes no longer hold the thread
count", and run r28 rebuilt all three from a clean clone with the same
figures.
Runs r19 to r23 come from the commits that carry their records or from
trials in a copy of the project, and run r15 from the plan before run
r14.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, workload run | >= 1.4 Tb/s | 1.4081 Tb/s | bench `test=workload` |
| Head latency, empty buffers | <= 7 cycles | 7 cycles | bench `test=latency` |
| Port partition cells (planned 21,000) | <= 63,000 (1.5 x lock) | 8,872 at synthesis, 13,774 routed | r44 |
| Switch partition cells (planned 22,000) | <= 66,000 (1.5 x lock) | 32,637 at synthesis, 38,979 routed | r44 |
| Tile cells, four ports, switch and top (estimate 116,000) | - | 106,466 routed (4 x 13,099 + 40,355 + 13,715) | r18, r24, r27 |
| Placed WNS at SS, func | >= -45 ps (trial) | port -1.0 ps, switch -11.8 ps (ideal clocks), tile -14.7 ps (base) and -13.4 ps (ECO) | r13, r19, r14 |
| Setup WNS at SS, sign-off (estimates through the macros) | >= 0 | port +9.0 ps; switch +1.2 ps, outputs included; tile -89.0 ps | r44, r44, r27 |
| Hold WNS, sign-off (estimates through the macros) | >= 0 | port +11.6 ps at FF; switch +8.6 ps at FF; tile -67.9 ps at SS, -75.5 ps at FF | r44, r44, r27 |
| Port skew at SS | <= 45.5 ps | port 8.1 ps; switch 16.4 ps; tile 71.6 ps | r44, r44, r27 |
| Utilization, port / switch | 56% / 48% | 62.9% / 54.7% with macros, routed (flow's report) | r44 |
| SLVT share | <= 32% of cells | port 17.0%, switch 19.2% (flow's report), tile 12.1% | r44, r44, r27 |
| Top global route, base / ECO pin plan | no overflow (R2) | 0 / 0 placed; 0 / not run after the tree and repair | r14, r22, r23, r25, r27 |
| Detailed routing | no open or short | port clean; switch clean; tile 541 after 9 (178 in a copy on run r39's views) | r44, r44, r27 (r42) |
| DRC (kit deck) | clean | port and switch clean in the windows drawn; tile 854 markers in 13 rules, 765 of them M4.W.3 on the partitions' memories (`tool:` row) | r44, r44, r27 |
| Static IR drop, partition | <= 0.5% per rail | port 0.28%; switch 0.38% (worst rail) | r41 |
| Static IR drop, top | <= 2.5% per rail | 3.82% VDD, 3.55% VSS; 2.17% and 2.02% on run r27's database with the committed grid | r27, r31 |
| Clock slew at TT | <= 60 ps | port 36.2 ps; switch 44.2 ps; tile 219.1 ps | r44, r44, r27 |
| Mutants caught (all / control) | >= 26 of 30 / >= 14 of 20 | tile 26 / 20; port 28 / 20, switch 28 / 20 in run r32, not built in runs r43 and r44 (`tool:` rows) | CI bench, r32 |
| Line and branch coverage | >= 90% | 99.0% / 97.7% | CI bench |
| Power, workload (estimates) | - | port 45.3 mW, switch 58.9 mW, tile 246.0 mW; not measured in runs r43 and r44 | r41, r41, r27 |
| Fabric skew across the hierarchy | <= 100 ps | 411.8 ps at SS (tile over the routed partitions) | r25 |
| Partition clock spread at SS (specification, section 7.1) | <= 40 ps | port 27.4 ps routed; switch 30.4 ps routed | r44 |
| Partition insertion at SS, pin undriven | one target, 252 ps | port 253.5 ps, switch 285.1 ps at the tree stage (one root stage at its shortest); 258.5 ps with the stage taken out, tree stage alone | r44 |
| Static IR drop (top + partition) | <= 3% per rail | 4.21% VDD, 4.18% VSS (tile + switch) | r18, r24, r25 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `tb/` | Tile testbench (twelve runs), the four-state reset check and the proofs behind unreachable mutants (`tb/formal/`) |
| `model/` | Reference model (`router_model.py`), macro simulation models, Murphi protocol models |
| `constraints/` | SDC per level, both modes |
| `flow/` | ORFS-based flow per level: settings, floorplan, pins, power grid, scan, clock tree, routing, final stages |
| `signoff/` | Sign-off configurations, locked limits, design descriptions, pending list |
| `eco/` | ECO revision: tile pin move, routing of the moved nets, make targets |
| `doc/` | Specification, interface, integration notes, review record, protocol models |
| `runs/` | Run table and records |
| `scripts/` | CI, four-state check, floorplan check, checks across the levels |
| `tests/` | Bad inputs of the project's own checks |

## Use

The project needs the installed tools: the `signoff` sign-off command,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform,
OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog, KLayout for the pictures
and, for `make model`, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks at every level (bench, coverage and mutants at the tile), reset check, bad inputs of the own checks, switch flow through global placement with the floorplan check, early sign-off of every level, the ECO revision's configurations read |
| `make bench` | The tile testbench through `signoff` |
| `make xcheck` | Four-state reset simulation in Icarus |
| `make formal` | Proofs behind the tile's unreachable mutants (SymbiYosys); part of `make ci` |
| `make model` | Murphi protocol models (outside CI) |
| `make place-router_port` | Synthesis, floorplan and placement of a level (likewise `cts-`, `grt-`, `route-`, `final-`, and `views-` for the partitions) |
| `make eco-router_tile` | Trial ECO round on the routed tile (slew, setup, hold at registers, routed again); not yet used by `final-router_tile` |
| `make study-router_tile` | Top-level global route study of the base pin plan (`study-router_tile-eco` for the ECO plan) |
| `make checks` | Checks across the levels on the sign-off outputs: scan shift, flat timing, skew, utilization, channels, SLVT share, IR sum, and the tile's M4.W.3 markers on the partitions' memories |
| `make check-bad-cases` | Each of those checks on its bad input, where it must fail |
| `make eco-final` | ECO revision on the base's final databases: the local port moved to the east half of the south edge, its 554 nets and the S link nets in their way routed again with every other wire held, the partitions unchanged; outputs in `build/LEVEL/eco` |
| `make handoff` | Hand-off views of every level from its final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode; outputs in `build/handoff/base/LEVEL` (`handoff-eco` for the ECO revision, `handoff-LEVEL` and `handoff-eco-LEVEL` for one level) |
| `make handoff-pin-order` | The tile pin orders of both revisions from their final databases, into `doc/pin_order.rst` |
| `make check-eco-changes` | Instances that the ECO added, resized or moved, at most 3% of each partition's and 10% of the tile's |
| `make signoff` | Full rebuild and sign-off of every level (`scripts/signoff.sh`), then the checks across the levels, then the ECO revision built and signed off (`signoff/*_eco.toml`) with its change count; the port builds on `PORT_CORES` threads (4) beside the switch, and the switch and tile on `NUM_CORES` (8) |

`build/` is the work folder and is not committed.

## Own checks

`signoff` judges each level on its own. The checks across the levels are the
project's scripts in `scripts/` (`make checks`), each seen to fail on its bad
input in `tests/cases/` at every CI run. On the routed levels of runs r18
(port), r24 (switch) and r27 (tile): scan shift passes at every level (the
tile's 56 chains through all three levels), utilization, channels (widest
10.000 um) and SLVT share (tile 12.1%) pass, and flat timing (setup
-116.2 ps at SS, hold -67.9 ps at SS and -75.5 ps at FF, shift hold
-52.0 ps at FF), fabric skew (247.8 ps at SS) and the IR sum (4.21% VDD, 4.18%
VSS) fail. None of these are sign-off figures.

The ECO revision adds one check of its own: `scripts/eco_changes.tcl`
(`make check-eco-changes`) counts the instances that the ECO added,
removed, resized or moved between the base's and the revision's final
databases, fill aside, and fails above 3% of a partition's or 10% of the
tile's. Its bad input is `tests/cases/eco_changes_bad`.

`scripts/partition_gatesim.sh` (`make check-gatesim-router_port`,
`check-gatesim-router_switch`) stands in for sign-off's gate-level
simulation of the partitions, which does not build (`tool:` rows). It runs
the tile bench's 12 runs over a partition's synthesis netlist and over the
netlist written from its final database, each from a random start and
from all ones, with cell models from the kit's Liberty and
`model/cells/asap7_cells.v` for the clock gates and physical cells. A build
copy of the tile drops the `NUM_VCS` pass-through, after checking that the
tile's and the partition's defaults are both 2. Both partitions of run r44
pass (48 runs each). It is zero-delay and two-state, and holds `scan_en`
low. Its bad inputs (an inverted link flit bit in the port's netlist, a
tile whose `NUM_VCS` default is 3, a missing netlist) are in
`tests/cases/partition_gatesim_bad`.

One check stands in for a sign-off rule where the command cannot serve the
design: at the tile, `signoff` draws no pins for the 30 memories inside the
partitions, so the partitions' supply vias on their M4 pin bars break
M4.W.3 there (765 markers in run r27, 732 in run r25) while the same GDS
passes each partition's run. That item stands in `signoff/pending` as a
`tool:` row, and `scripts/nested_pins.py` (`make check-nested-pins`) checks
that every such marker lies on a supply pin of a memory inside a
partition; it passes on the markers of runs r25, r27 and r28, and on the
797 of run r30's first ECO round. Run r30 tried the command again on run
r27's GDS and met the same 765 markers, and so did run r38. On the GDS
of run r42 it gave 747, each on such a pin.

Four of the tile's 30 drawn mutants survive the bench, and `make formal`
proves what it can of them. The request synchronizer of the heartbeat
settings needs no reset of its own: with both resets held for the 40 ns of
the Tile Interface, section 6, and at least four `fabric_clk` edges in each
`sb_clk` period, the settings that reach the sidebands are the same
without it (`request_sync_reset.sby`, abc pdr, from a start of zeros). Two
survivors act only when a mesh input is granted its own output (output
N's input arbiter and the S to S path of the crossbar). `no_uturn.sby`
proves that the engine never computes a table entry that allows this, and
the bench fails any flit that leaves on the link it came in on. A table
word that the engine has not written since power-up can still allow it,
and a head reads such a word when its destination is at or above
`DEST_COUNT` (Tile Interface, section 2.5). The last survivor, the fabric-side reset of
the settings request, delays the programmed heartbeat settings by two to
three `sb_clk` cycles after a sideband reset, which no bound in the
specification covers. Each proof was seen to fail once on a broken
assumption (resets of one edge, a copy with its clock stuck, no zero start,
and an input N that offers output E), and those variants are not kept.

## Open items

- `NUM_VCS` passed to the partitions: sign-off's gate-level builds of a
  partition keep the tile's parameter pass-through on the partition's
  netlist, so the partitions' gate simulation, mutants, power and drop do
  not run, and its `bench/parameters` item counts the pass-through as an
  override (`tool:` rows). `scripts/partition_gatesim.sh` stands in for the
  gate simulation only. `scripts/partition_params.py` (CI) holds the
  pass-through to `NUM_VCS` alone with equal defaults, and
  `scripts/vcs3.sh` (CI) runs the 3-VC tile's reset word and credits.
  Tile synthesis names the derived partitions after their masters
  (`flow/router_tile/partition_cells.sh`); the netlist equals the one
  without the pass-through.
- The tile was laid out on the mended RTL to its final stage (run r44,
  setup -599.4 ps at SS, 238 markers) and not signed off. Its sign-off
  figures stay run r27's.
- The ECO revision moves the local port's pins and not their 554
  buffers (`signoff/pending`, `eco-local-buffers`). Moving them with their
  pins would route 1,108 nets again, against the ECO revision's own goal
  of 774 rerouted nets (trial of run r44 on a placed tile).
- The engine: a link that comes UP after one end has retired an epoch,
  while the other end is one epoch behind, still hangs both engines, as
  it did before this round's mend (a three-tile simulation outside the
  bench). The changeover now waits while a link that left DOWN trains,
  up to `TRAIN_TIMEOUT`, and 15 cycles after it comes UP, a margin over
  about 7 cycles measured in that simulation. `turn_old` includes the
  U-turn bits, so two neighbours with U-turns allowed in the old matrix
  would each wait for the other's marker (not simulated).
- The tile on the new views (runs r37 and r40, on its tree database of run
  r38): its global route ends with no overflow, and with the clock nets
  routed again after it the registers spread over 66.9 ps at SS (39.9 ps
  after the tree), hold is +1.7 ps at FF and setup -144.0 ps at SS in the
  copy (70.1 ps, -15.0 ps and -184.2 ps by make). The
  east chain still runs partly on M2 and M3, and the partitions' clock
  branches route as leaf nets outside the clock's layers. The long top
  nets go round the partitions through the 10 um channels and the die's
  edges, largely on M2 and M3, which the tree stage's estimate does not
  see (run r42). With the route hook's fence joins limited to buffers
  within 5 um of their fence, the global route ends at -10.0 ps of setup
  at SS by make (-184.2 ps in run r40), and the routed tile at -71.5 ps
  with 178 markers at the partitions' edges and in the edge strips. Clock
  slew reached 84.9 ps at TT at a south leaf at the tree stage.
- The ECO round of `flow/common/eco.tcl` (run r29 on the switch, run r30
  on the tile) routes every signal net again, globally and in detail,
  since the detailed router lays every net along its guides again, also
  over the wires that it keeps.
- The tile's ECO round (`make eco-router_tile`, run r30) is a trial
  stage: `final-router_tile` does not use it yet. It repairs slew, setup
  (-89.0 ps to -55.3 ps before routing) and hold at the registers (578
  buffers), drops the fences for legalization and routes the whole tile
  again from a whole global route on the partitions' routing views. Its
  first routed round, with 16 clock nets split, was signed off in run
  r30: 22 routing markers (541 in run r27), 7 LVS shorts (49), one output
  port missing hold at FF (644), clock slew 181.8 ps at TT on 8 pins (219.1
  ps on 82); but setup -258.6 ps at SS and hold -84.9 ps at FF, both
  through a clock buffer that the split added below a table-write leaf,
  93 pins over the slew limit (76), 74 nets on M8, and four nets near the
  engine, where 278 of the new hold buffers stand, routed up to five
  times their length. Its second round, with the clock nets left
  as they were, stopped at the detailed router on a deprecated argument.
  The stage now moves a slow leaf's far half to a copy of its driver, so
  that no clock gets a level more, and keeps the detailed router off M8
  with a blockage; that version has been run through the global route
  (no overflow) and three detailed rounds (8,019, 2,864 and 2,605
  markers, against 8,011, 2,765 and 2,287 in the first round), not yet
  to a routed database or sign-off.
- The tile (run r27): the clock spreads from 64.9 ps after the tree to
  175.1 ps at SS after routing with no clock cell moved, and the tile's flow
  repairs no hold after its tree: hold -67.9 ps at SS and -75.5 ps at FF
  (262 endpoints), port skew 71.6 ps. Setup -89.0 ps at SS, 541 routing
  markers (most at the west column's turn and around the engine) with 49
  shorted groups in LVS, 89 DRC markers at them, clock slew 219.1 ps at TT,
  top-level drop 3.82% and 3.55%.
- Checks across the levels (runs r18, r24, r27): fabric skew 247.8 ps at SS
  against 100 ps, flat timing (setup -116.2 ps, hold -75.5 ps) and the IR
  sum (4.21% and 4.18% against 3%) fail.
- `ctl_crc_error` of the port also carries heads that arrive while the link
  is neither ACKED nor UP (Integration Notes, section 1.1), to avoid a new
  partition pin.
- Specification: the cycle in which a change of the live mask or table valid
  bit takes effect at route select is not stated; the mesh ports apply it one
  cycle later than the local input.
