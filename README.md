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

![Routed port partition, signed off (run r18)](doc/images/router_port.png)

**Status: the port partition is signed off; the switch and the tile are
not.** `router_port` passes its whole `signoff run` in both modes (run r18,
SIGNOFF PASS) on the committed plan. `router_switch` was taken by make to
GDS and views on that plan and its whole `signoff run` is OPEN (run r24):
20 checks pass, among them port skew (29.9 ps), and routing (33 markers),
LVS shorts, DRC, setup (-46.4 ps at SS), clock slew, slew and VSS drop stand
in `signoff/pending`. `router_tile` was last routed and signed off in run
r15 over an older plan; on this plan a trial took it to GDS over the final
partitions, on the switch's global-route views, and its sign-off (all but
drc) lists its misses (run r23); it has not been built by its own make
targets on the final views. RTL freeze is declared with the outlines of the specification,
section 9 (port 85.05 x 66.69 um, switch 163.80 x 77.22 um, tile 210.114 x
245.7 um); the one change since, the tile's own joining of the partitions'
scan chains, came from the tile's equivalence report of run r15.

The tile's global route has no overflow in either pin plan when placed (run
r14) and in the base plan after its clock tree and repair (runs r22 and
r23, 50 rounds of rip-up), so review item R2 is met. After that route the
tile's setup reads -420.3 ps at SS (run r23): detoured data nets that no
repair after global route fixes, and clock gates on the tree builder's
macro tree far from their registers.

## Targets and results

The table compares the specification's targets with the figures measured so
far. Each figure names the run that made it (see `runs/`). Runs r18 and r24
are the port and the switch as built by this commit's flow; runs r19 to r23
come from the commits that carry their records or from trials in a copy of
the project, and run r15 from the plan before run r14.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, workload run | >= 1.4 Tb/s | 1.4081 Tb/s | bench `test=workload` |
| Head latency, empty buffers | <= 7 cycles | 7 cycles | bench `test=latency` |
| Port partition cells (planned 21,000) | <= 63,000 (1.5 x lock) | 9,008 at synthesis, 13,099 routed | r18 |
| Switch partition cells (planned 22,000) | <= 66,000 (1.5 x lock) | 32,477 at synthesis, 40,355 routed | r24 |
| Placed WNS at SS, func | >= -45 ps (trial) | port -1.0 ps, switch -11.8 ps (ideal clocks), tile -14.7 ps (base) and -13.4 ps (ECO) | r13, r19, r14 |
| Setup WNS at SS, sign-off | >= 0 | port +14.7 ps; switch -46.4 ps; tile -348.7 ps (trial) | r18, r24, r23 |
| Hold WNS, sign-off | >= 0 | port +10.9 ps at FF; switch +7.9 ps at FF; tile -95.4 ps at FF (trial) | r18, r24, r23 |
| Port skew at SS | <= 45.5 ps | port 39.4 ps; switch 29.9 ps | r18, r24 |
| Utilization, port / switch | 56% / 48% | 62.4% / 54.8% with macros, routed | r18, r24 |
| SLVT share | <= 32% of cells | port 19.2%, switch 13.0%, tile 11.8% | r18, r24, r23 |
| Top global route, base / ECO pin plan | no overflow (R2) | 0 / 0 placed; 0 / not run after the tree and repair | r14, r22, r23 |
| Detailed routing | no open or short | port clean; switch 33 markers after 20 rounds; tile 627 after 4 (trial) | r18, r24, r23 |
| DRC (kit deck) | clean | port clean; switch 2 markers; tile 6,664 markers in 24 rules (old plan) | r18, r24, r15 |
| Static IR drop, partition | <= 0.5% per rail | port 0.28% VDD, 0.27% VSS; switch VSS 0.63%, VDD passes | r18, r24 |
| Static IR drop, top | <= 2.5% per rail | 3.82% VDD, 3.55% VSS (trial, widened grid) | r23 |
| Clock slew at TT | <= 60 ps | port 41.2 ps; switch 103.5 ps | r18, r24 |
| Mutants caught (all / control) | >= 26 of 30 / >= 14 of 20 | tile 26 / 18, port 28 / 20, switch 27 / 19 (90% / 95%) | CI bench, r18, r24 |
| Line and branch coverage | >= 90% | 99.0% / 97.5% | CI bench |
| Power, workload | - | port 45.0 mW, switch 58.1 mW, tile 246.2 mW | r18, r24, r23 |
| Fabric skew across the hierarchy | <= 100 ps | 210.4 ps at SS (tile trial over the routed partitions) | r23 |
| Static IR drop (top + partition) | <= 3% per rail | not run | - |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `tb/` | Tile testbench (twelve runs) and the four-state reset check |
| `model/` | Reference model (`router_model.py`), macro simulation models, Murphi protocol models |
| `constraints/` | SDC per level, both modes |
| `flow/` | ORFS-based flow per level: settings, floorplan, pins, power grid, scan, clock tree, routing, final stages |
| `signoff/` | Sign-off configurations, locked limits, design descriptions, pending list |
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
| `make ci` | The test command: function checks at every level (bench, coverage and mutants at the tile), reset check, bad inputs of the own checks, switch flow through global placement with the floorplan check, early sign-off of every level |
| `make bench` | The tile testbench through `signoff` |
| `make xcheck` | Four-state reset simulation in Icarus |
| `make model` | Murphi protocol models (outside CI) |
| `make place-router_port` | Synthesis, floorplan and placement of a level (likewise `cts-`, `grt-`, `route-`, `final-`, and `views-` for the partitions) |
| `make study-router_tile` | Top-level global route study of the base pin plan (`study-router_tile-eco` for the ECO plan) |
| `make checks` | Checks across the levels on the sign-off outputs: scan shift, flat timing, skew, utilization, channels, SLVT share, IR sum |
| `make check-bad-cases` | Each of those checks on its bad input, where it must fail |
| `make signoff` | Full rebuild and sign-off of every level (`scripts/signoff.sh`), then the checks across the levels |

`build/` is the work folder and is not committed.

## Own checks

`signoff` judges each level on its own. The checks across the levels are the
project's scripts in `scripts/` (`make checks`), each seen to fail on its bad
input in `tests/cases/` at every CI run. On routed data: the port's scan
shift passes (run r18, 8 chains) and the switch's (run r24, 16 chains);
over the port of run r18, the switch of run r24 and the tile trial of run
r23, utilization and SLVT share pass, and channels (10.002 um), fabric skew
(210.4 ps at SS) and flat timing (setup -348.7 ps, hold -95.4 ps) fail.
None of these are sign-off figures.

## Open items

- The switch (run r24): 33 routing markers at the `pw` pin group and in the
  channel between the facing register files, left for an ECO route; setup
  -46.4 ps at SS on 236 endpoints; clock slew 103.5 ps at TT on 179 pins;
  slew over 0.32 ns on 79 pins; VSS drop 0.63%.
- The tile: not yet laid out by make on the final partitions. The trial of
  run r23 shows what its route after the tree needs: a repair at global
  route that ends in time (the stock one ran an hour on 1,535 hold
  endpoints), and clock gates hung near their registers. The widened M8 and
  M9 straps, the tile's own scan joining and the zero-overflow settings are
  in the flow but not yet in a routed tile.
- Checks across the levels on the sign-off folders of runs r18, r24 and the
  trial r23: utilization and SLVT share pass; the channels between the N and
  E ports and the switch are 10.002 um against 10 um; the IR sum script
  takes an `ir` check that is open as not run, so it gave no sum; fabric
  skew across the hierarchy is 210.4 ps at SS against 100 ps, and flat
  timing misses setup by 348.7 ps at SS and hold by 95.4 ps at FF (run r23).
- The tile is laid out with routing views of the partitions that leave out
  their M6 obstruction, so sign-off's `macros` check fails and `lvs` cannot
  trace the partitions' cells (run r23).
- `make signoff` has not been run end to end from a clean checkout, and the
  checks across the levels have not run on routed data of all three levels.
- `ctl_crc_error` of the port also carries heads that arrive while the link
  is neither ACKED nor UP (Integration Notes, section 1.1), to avoid a new
  partition pin.
- Specification: the cycle in which a change of the live mask or table valid
  bit takes effect at route select is not stated; the mesh ports apply it one
  cycle later than the local input.
