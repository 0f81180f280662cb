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

![Routed port partition, run r46](doc/images/router_port.png)

![Routed switch partition, run r47](doc/images/router_switch.png)

![Tile of run r48 at its final stage, laid out by make over run r48's partitions (make image-router_tile)](doc/images/router_tile.png)

**Status: `router_port` and `router_switch` are signed off (SIGNOFF PASS,
run r48, each laid out again by make on the RTL of run r47); `router_tile`
is not signed off on the current RTL.**

- RTL: the epoch changeover no longer waits for the markers of a neighbour
  held apart, whose old heads are discarded, and a DOWN output waits for
  its old flits and its inputs' markers like any other output
  (Kemmerer-RTR Tile Interface, sections 3.3 and 4.4). The partitions are
  instantiated without parameters (`ROUTER_NUM_VCS`), and each link takes
  a registered copy of the cross-tile resets and of the training registers
  (`TRAIN_TIMEOUT`, `RETRAIN_LIMIT`, `RETRAIN_WINDOW`), so a write to those
  reaches the links one `fabric_clk` edge later. The tile bench passes its 16
  items, coverage (99.1% of lines, 97.5% of branches) and the tile's
  mutants pass, and the message model holds the rules (CI). Both SRAM
  macros have a typical view only, so every slack and power figure of a
  path through a macro is an estimate (Kemmerer-RTR Mesh Router Tile,
  section 2).
- `router_port` (run r46, laid out by make): SIGNOFF PASS, figures
  recorded in `runs/signoff.csv`. Sign-off's own gate-level builds now run:
  gate simulation 24 of 24, mutants 28 of 30 and 20 of 20, power 45.5 mW,
  static drop 0.28%.
- `router_switch` (run r47, laid out by make from its floorplan, with the
  extra supply straps between its macros cut to their strips): SIGNOFF
  PASS, figures recorded in `runs/signoff.csv`. Setup +4.6 ps at SS, hold
  +4.2 ps at FF, gate simulation 24 of 24, mutants 27 of 30 and 20 of 20,
  power 58.9 mW, static drop 0.49% on VDD (limit 0.5%). Detailed routing
  ended clean after 17 rounds; run r46 had stopped at 794 violations.
- `router_tile`: not signed off. Make had laid it out over the signed-off
  partitions up to its clock tree when the run was recorded (run r47):
  -37.3 ps at SS and +15.0 ps hold at FF there, by the flow's report. A
  trial over run r45's switch views read -233.9 ps at SS after the
  global-route repair, with 44 overflowing edges and the west link's
  registers clocked 47 ps after the others (run r46's trial: -102.1 ps).
  In run r46's trial the final stage read -74.5 ps at SS and -14.4 ps hold
  at FF by the flow's report, 228 routing markers and 70 drivers over the
  slew limit. Its pending rows keep run r27's figures.
- The ECO revision was not built again: its last build and sign-off are
  those of runs r34 and r30 on earlier bases.

RTL freeze is declared with the outlines of the specification, section 9
(port 85.05 x 66.69 um, switch 163.80 x 77.22 um, tile 210.114 x 245.7 um).

## Targets and results

The table compares the specification's targets with the figures measured so
far. Each figure names the run that made it (see `runs/`); run r46 is the
latest layout of the port by make, run r47 that of the switch, and run r45
that of the tile.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, workload run | >= 1.4 Tb/s | 1.4081 Tb/s | bench `test=workload` |
| Head latency, empty buffers | <= 7 cycles | 7 cycles | bench `test=latency` |
| Port partition cells (planned 21,000) | <= 63,000 (1.5 x lock) | 8,872 at synthesis, 13,774 routed | r46 |
| Switch partition cells (planned 22,000) | <= 66,000 (1.5 x lock) | 32,705 at synthesis, 39,954 routed | r47 |
| Tile cells, four ports, switch and top (estimate 116,000) | - | 106,466 routed (4 x 13,099 + 40,355 + 13,715) | r18, r24, r27 |
| Placed WNS at SS, func | >= -45 ps (trial) | port -1.0 ps, switch -11.8 ps (ideal clocks), tile -14.7 ps (base) and -13.4 ps (ECO) | r13, r19, r14 |
| Setup WNS at SS, sign-off (estimates through the macros) | >= 0 | port +9.0 ps; switch +4.6 ps, outputs included; tile -89.0 ps (-74.5 ps by the flow, trial r46) | r46, r47, r27 |
| Hold WNS, sign-off (estimates through the macros) | >= 0 | port +11.6 ps at FF; switch +4.2 ps at FF; tile -75.5 ps at FF (-14.4 ps by the flow, trial r46) | r46, r47, r27 |
| Port skew at SS | <= 45.5 ps | port 8.1 ps; switch 25.6 ps; tile 71.6 ps | r46, r47, r27 |
| Utilization, port / switch | 56% / 48% | 63.8% / 56.3% with macros (sign-off) | r46, r47 |
| SLVT share | <= 32% of cells | port 17.0%, switch 16.6%, tile 15.2% (flow's report) | r46, r47, r45 |
| Top global route, base / ECO pin plan | no overflow (R2) | 0 / 0 placed; 0 / not run after the tree and repair | r14, r22, r23, r25, r27 |
| Detailed routing | no open or short | port and switch clean; tile 228 markers after the routing stage (trial) | r46, r47, r46 |
| DRC (kit deck) | clean | port and switch clean in the windows drawn; tile 854 markers in 13 rules, 765 of them M4.W.3 on the partitions' memories (`tool:` row) | r46, r47, r27 |
| Static IR drop, partition | <= 0.5% per rail | sign-off: port 0.28%; switch 0.49% VDD, 0.36% VSS | r46, r47 |
| Static IR drop, top | <= 2.5% per rail | 3.82% VDD, 3.55% VSS; 2.17% and 2.02% on run r27's database with the committed grid | r27, r31 |
| Clock slew at TT | <= 60 ps | port 36.2 ps; switch 39.8 ps; tile 219.1 ps | r46, r47, r27 |
| Mutants caught (all / control) | >= 26 of 30 / >= 14 of 20 | tile 26 of 30 / 20 of 20; port 28 of 30 / 20 of 20, switch 27 of 30 / 20 of 20 (sign-off) | CI bench, r46, r47 |
| Line and branch coverage | >= 90% | 99.1% / 97.5% | CI bench |
| Power, workload (estimates) | - | sign-off: port 45.5 mW, switch 58.9 mW, tile 246.0 mW | r46, r47, r27 |
| Fabric skew across the hierarchy | <= 100 ps | 411.8 ps at SS (tile over the routed partitions) | r25 |
| Partition clock spread at SS (specification, section 7.1) | <= 40 ps | port 27.4 ps; switch 42.4 ps, over the target (sign-off's clock skew) | r46, r47 |
| Partition insertion at SS, pin undriven | one target, 252 ps | port 253.5 ps, switch 258.5 ps at the tree stage | r45 |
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
and the Debian package `rumur` for the protocol models (`.ci/run` installs
it).

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks at every level (bench, coverage, mutants and the planted fault of `signoff/router_tile.toml` at the tile), reset check, the message model's bring-up run and its three counterexamples, bad inputs of the own checks, switch flow through global placement with the floorplan check, early sign-off of every level, the ECO revision's configurations read |
| `make bench` | The tile testbench through `signoff` |
| `make xcheck` | Four-state reset simulation in Icarus |
| `make formal` | Proofs behind the tile's unreachable mutants (SymbiYosys); part of `make ci` |
| `make model` | Murphi protocol models, all runs (`make -C model counterexamples` for every rule's counterexample); a subset runs in CI |
| `make place-router_port` | Synthesis, floorplan and placement of a level (likewise `cts-`, `grt-`, `route-`, `final-`, and `views-` for the partitions) |
| `make eco-router_tile` | Trial ECO round on the routed tile of run r30 (slew, setup, hold at registers, routed again); outside `final-router_tile`, `make signoff` and CI |
| `make study-router_tile` | Top-level global route study of the base pin plan (`study-router_tile-eco` for the ECO plan) |
| `make checks` | Checks across the levels on the sign-off outputs: scan shift, flat timing, skew, utilization, channels, SLVT share, IR sum, the tile's M4.W.3 markers on the partitions' memories and the routing-layer deck on each level's whole GDS |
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
input in `tests/cases/` at every CI run (`make check-bad-cases`). Flat
timing, fabric skew and the IR sum last ran on the routed levels of runs
r18, r24 and r27 and failed there (setup -116.2 ps at SS, hold -75.5 ps at
FF, skew 247.8 ps at SS, IR sum 4.21% VDD); scan shift, utilization,
channels and SLVT share passed. None of these are sign-off figures.

The partitions are instantiated without parameters (`NUM_VCS` comes from
the macro `ROUTER_NUM_VCS`; Kemmerer-RTR Mesh Router Tile, section 1.1), so
sign-off's own gate-level builds of each partition, through the tile bench,
run its gatesim, mutants, power and ir. `scripts/partition_params.py` (CI)
holds the five instances to no override and one default in the three files.

`scripts/eco_changes.tcl` (`make check-eco-changes`) counts the instances
that the ECO added, removed, resized or moved between the base's and the
revision's final databases, fill aside, and fails above 3% of a partition's
or 10% of the tile's.

At the tile, `signoff` draws no pins for the 30 memories inside the
partitions, so the partitions' supply vias on their M4 pin bars break
M4.W.3 there while the same GDS passes each partition's run (`tool:` row).
`scripts/nested_pins.py` (`make check-nested-pins`) checks that every such
marker lies on a supply pin of a memory inside a partition; it passed on the
markers of runs r25, r27, r28, r30 and r42.

Sign-off also runs the project's deck `signoff/decks/routing_layers.drc`
on each level's whole GDS (`[decks] own`, items `own/routing_layers/RULE`).
The kit's deck, which sign-off runs on a sample of windows of a large die,
reads no pin shape (datatype 251) and leaves every polygon with an edge of
36 nm or less out of M2.S.1 and M3.S.1. The own deck takes wires and pin
shapes together and measures M2.S.1 and M3.S.1 (18 nm, edges of any
length), M2.S.6 and M3.S.6 (20 nm corner to corner) and M4.AUX.3 to
M7.AUX.3 (no bend: an inner corner, or an edge off both axes). It does not
measure the tip spacings M2.S.2 to M2.S.5 and M3.S.2 to M3.S.5.
`scripts/routing_drc.py` (`make check-routing-drc`) runs the same deck
outside sign-off, and CI runs it on the GDS cases that
`tests/cases/routing_drc_bad.py` writes: wires at the limits pass, and a
pin 14 nm from a wire stub, two corners 14 nm apart, a wire that ends on a
wider one and a pin 8 nm off its wire each fail. In run r48 the port's and
the switch's final GDS have no marker (`make check-routing-drc-router_port`,
`-router_switch`, and each level's full sign-off run), and the tile's has
25 (`make check-routing-drc-router_tile`): M3.S.1, M4.AUX.3 and M5.AUX.3 at
the S edge's pins near x 91.9 and 102.7 um, M7.AUX.3 at pins of the N and
S edges, M6.AUX.3 by the N edge and at two partition edges, and M2.S.1 and
M3.S.1 at the switch's east edge (`signoff/pending`).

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
`DEST_COUNT` (Tile Interface, section 2.5). The last survivor, the
fabric-side reset of the settings request, delays the programmed heartbeat
settings by two to three `sb_clk` cycles after a sideband reset, which no
bound in the specification covers. Each proof was seen to fail once on a
broken assumption (resets of one edge, a copy with its clock stuck, no zero
start, and an input N that offers output E), and those variants are not
kept.

## Open items

- The switch (run r47): its clock spread at SS, 42.4 ps by sign-off's
  clock skew, is over the specification's 40 ps (section 7.1), which
  sign-off does not judge; its static drop on VDD, 0.49%, is 0.01 points
  under the limit, at an SRAM clock buffer west of the first table macro.
- The tile: not signed off. In run r48 make laid it out over the
  signed-off partitions to its final stage: -157.7 ps of setup at SS and
  -2.5 ps of hold at FF by the flow's report, 31 overflowing edges at
  global route, 162 routing markers after 9 rounds, 83 drivers over the
  slew limit, and 25 markers of the routing-layer deck; the west link's
  registers are again clocked 43 to 45 ps after the others. In run r47's
  trial, with OpenSTA on run r47's switch views, the worst paths ended at
  the switch's `ctl_inject_epoch` and `ctl_link_up[3]` pins with 250 to
  350 ps of last wire; these causes were not studied. In run r45, 40
  engine nets routed around port S, from the corner of the engine's fence
  and the channel south of the switch.
- The ECO revision was not built on a new base. It moves the local port's
  pins and not their 554 buffers (`signoff/pending`, `eco-local-buffers`);
  moving them with their pins would route 1,108 nets again, against the ECO
  revision's own goal of 774 rerouted nets (trial of run r44 on a placed
  tile).
- The engine (Kemmerer-RTR Tile Interface, section 3.3): tiles two or more
  epochs apart whose link comes UP do not end on one epoch; each builds its
  tables without the other, and their markers are not awaited. No model
  run reaches that case, nor a `FAULT` two epochs ahead in IDLE. The turn
  matrices of a mesh must leave no cycle of channel dependencies
  (Tile Interface, section 5); with every turn but the U-turns allowed,
  outputs around a 2x2 block wait on each other's markers and a changeover
  does not end. In the message model a normal bring-up, one end in TRAIN
  while the other is DOWN, can count one `DISTANCE` in `PROTOCOL_ERRORS`
  (Kemmerer-RTR Protocol Models, section 4), and no run reaches a DOWN
  output that comes UP within a changeover while old packets head for it
  (the bench's `down_output` case does). The changeover waits 15 cycles
  after a link comes UP from DOWN, a margin over about 7 cycles measured in
  a three-tile simulation outside the bench; the model has no stale
  received mark, so it does not exercise that wait. Design review D1 (a
  link DOWN in the last CHANGEOVER cycle) is not fixed.
- The bench's neighbours send converged distances, not those of a tile with
  `ROUNDS` = 1, and its `uturn` case fails on the earlier RTL only with a
  neighbour whose marker waits for the tile's. The `apart_marker` case
  sets its neighbour's state directly to have it build an epoch without
  the tile, and checks only that heads of an apart neighbour are discarded
  during a changeover, not before it.
- `make eco-router_tile` (`flow/common/eco.tcl`), the tile's trial ECO round
  of run r30, is not used by `final-router_tile`, `make signoff` or CI; it
  last ran at commit 24e57b4.
- `ctl_crc_error` of the port also carries heads that arrive while the link
  is neither ACKED nor UP (Integration Notes, section 1.1), to avoid a new
  partition pin.
- Specification: the cycle in which a change of the live mask or table valid
  bit takes effect at route select is not stated; the mesh ports apply it one
  cycle later than the local input.
