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

![Tile built by make to GDS over the final partitions (run r25)](doc/images/router_tile.png)

**Status: the port partition is signed off; the switch and the tile are
not.** `router_port` passes its whole `signoff run` in both modes (run r18,
SIGNOFF PASS) on the committed plan. `router_switch` was taken by make to
GDS and views on that plan and its whole `signoff run` is OPEN (run r24):
20 checks pass, among them port skew (29.9 ps), and routing (33 markers),
LVS shorts, DRC, setup (-46.4 ps at SS), clock slew, slew and VSS drop stand
in `signoff/pending`. `router_tile` was built by its own make targets on the
final views of both partitions, and its whole `signoff run` in both modes
(run r25) says FAIL only for a pending row with nothing left under it
(`macros`, which passes again alone with the row removed), so it stands
OPEN: 20 checks pass, among them macros and power, and LVS traces through
the partitions; routing (638 markers), LVS shorts, DRC,
setup (-112.6 ps at SS), hold (-259.7 ps), clock skew and slew, slew,
top-level drop and the switch's level stand in `signoff/pending`. RTL
freeze is declared with the outlines of the specification, section 9 (port 85.05 x 66.69 um, switch 163.80 x 77.22 um, tile 210.114 x
245.7 um); the one change since, the tile's own joining of the partitions'
scan chains, came from the tile's equivalence report of run r15.

The tile's global route has no overflow in either pin plan when placed (run
r14) and in the base plan after its clock tree and repair (runs r22, r23
and r25, 50 rounds of rip-up), so review item R2 is met. After that route
the tile's clock spreads: 175.6 ps at SS without repair (run r23) and
357.5 ps after the repair of run r25, whose legalization moved cells and
whose incremental route took their clock leaves again without the first
route's rounds (setup -108.7 ps, hold -299.9 ps at the route's parasitics).

## Targets and results

The table compares the specification's targets with the figures measured so
far. Each figure names the run that made it (see `runs/`). Runs r18, r24
and r25 are the port, the switch and the tile as built by make; run r25
used the tile flow of commit "Tile tree hook joins the second repair's
buffers to the supplies". Runs r19 to r23 come from the commits that carry
their records or from trials in a copy of the project, and run r15 from the
plan before run r14.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, workload run | >= 1.4 Tb/s | 1.4081 Tb/s | bench `test=workload` |
| Head latency, empty buffers | <= 7 cycles | 7 cycles | bench `test=latency` |
| Port partition cells (planned 21,000) | <= 63,000 (1.5 x lock) | 9,008 at synthesis, 13,099 routed | r18 |
| Switch partition cells (planned 22,000) | <= 66,000 (1.5 x lock) | 32,477 at synthesis, 40,355 routed | r24 |
| Placed WNS at SS, func | >= -45 ps (trial) | port -1.0 ps, switch -11.8 ps (ideal clocks), tile -14.7 ps (base) and -13.4 ps (ECO) | r13, r19, r14 |
| Setup WNS at SS, sign-off | >= 0 | port +14.7 ps; switch -46.4 ps; tile -112.6 ps | r18, r24, r25 |
| Hold WNS, sign-off | >= 0 | port +10.9 ps at FF; switch +7.9 ps at FF; tile -259.7 ps at SS, -257.7 ps at FF | r18, r24, r25 |
| Port skew at SS | <= 45.5 ps | port 39.4 ps; switch 29.9 ps; tile 49.3 ps | r18, r24, r25 |
| Utilization, port / switch | 56% / 48% | 62.4% / 54.8% with macros, routed | r18, r24 |
| SLVT share | <= 32% of cells | port 19.2%, switch 13.0%, tile 14.5% | r18, r24, r25 |
| Top global route, base / ECO pin plan | no overflow (R2) | 0 / 0 placed; 0 / not run after the tree and repair | r14, r22, r23, r25 |
| Detailed routing | no open or short | port clean; switch 33 markers after 20 rounds; tile 638 after 9 | r18, r24, r25 |
| DRC (kit deck) | clean | port clean; switch 2 markers; tile 2,812 markers in 15 rules | r18, r24, r25 |
| Static IR drop, partition | <= 0.5% per rail | port 0.28% VDD, 0.27% VSS; switch VSS 0.63%, VDD passes | r18, r24 |
| Static IR drop, top | <= 2.5% per rail | 3.82% VDD, 3.55% VSS | r25 |
| Clock slew at TT | <= 60 ps | port 41.2 ps; switch 103.5 ps; tile 242.8 ps | r18, r24, r25 |
| Mutants caught (all / control) | >= 26 of 30 / >= 14 of 20 | tile 26 / 18, port 28 / 20, switch 27 / 19 (90% / 95%) | CI bench, r18, r24 |
| Line and branch coverage | >= 90% | 99.0% / 97.5% | CI bench |
| Power, workload | - | port 45.0 mW, switch 58.1 mW, tile 246.1 mW | r18, r24, r25 |
| Fabric skew across the hierarchy | <= 100 ps | 411.8 ps at SS (tile over the routed partitions) | r25 |
| Static IR drop (top + partition) | <= 3% per rail | 4.21% VDD, 4.18% VSS (tile + switch) | r18, r24, r25 |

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
| `make checks` | Checks across the levels on the sign-off outputs: scan shift, flat timing, skew, utilization, channels, SLVT share, IR sum, and the tile's M4.W.3 markers on the partitions' memories |
| `make check-bad-cases` | Each of those checks on its bad input, where it must fail |
| `make signoff` | Full rebuild and sign-off of every level (`scripts/signoff.sh`), then the checks across the levels; the port builds on `PORT_CORES` threads (4) beside the switch, and the switch and tile on `NUM_CORES` (8) |

`build/` is the work folder and is not committed.

## Own checks

`signoff` judges each level on its own. The checks across the levels are the
project's scripts in `scripts/` (`make checks`), each seen to fail on its bad
input in `tests/cases/` at every CI run. On the routed levels of runs r18
(port), r24 (switch) and r25 (tile): scan shift passes at every level (the
tile's 56 chains through all three levels), utilization, channels (widest
10.000 um) and SLVT share pass, and flat timing (setup -181.6 ps, hold
-259.7 ps at SS), fabric skew (411.8 ps at SS) and the IR sum (4.21% VDD,
4.18% VSS) fail. None of these are sign-off figures.

One check stands in for a sign-off rule where the command cannot serve the
design: at the tile, `signoff` draws no pins for the 30 memories inside the
partitions, so the partitions' supply vias on their M4 pin bars break
M4.W.3 there (732 markers in run r25) while the same GDS passes each
partition's run. That item stands in `signoff/pending` as a `tool:` row, and
`scripts/nested_pins.py` (`make check-nested-pins`) checks that every such
marker lies on a supply pin of a memory inside a partition; it passes on
run r25's markers.

## Open items

- The switch (run r24): 33 routing markers at the `pw` pin group and in the
  channel between the facing register files, left for an ECO route; setup
  -46.4 ps at SS on 236 endpoints; clock slew 103.5 ps at TT on 179 pins;
  slew over 0.32 ns on 79 pins; VSS drop 0.63%.
- The tile (run r25): its repair after global route moved cells and routed
  their clock leaves again, which spread the clock to 357.5 ps at SS and
  left hold at -259.7 ps after routing; holding registers and clock cells
  in that legalization kept the spread at 167.0 ps and hold at -84.5 ps in
  a trial (setup -229.0 ps there), not yet in the flow. The detailed router
  may use M8 (70 nets among the straps), and the grid's M6 to M7 via arrays
  east of the switch break V6 spacing (1,986 DRC markers). 638 routing
  markers remain, most in the east column.
- Checks across the levels (runs r18, r24, r25): fabric skew 411.8 ps at SS
  against 100 ps, flat timing (setup -181.6 ps, hold -259.7 ps at SS) and
  the IR sum (4.21% and 4.18% against 3%) fail.
- `make signoff` has not been run end to end from a clean checkout; each
  level's make targets and sign-off have (runs r18, r24, r25).
- An ECO route of the switch's 33 markers was tried in a copy (the nets at
  and near the markers rerouted): the detailed router stopped twice with
  DRT-1231 on a scan-enable pin that was not touched, after about 22
  minutes each on 3 threads. No ECO stage is in the flow yet.
- `ctl_crc_error` of the port also carries heads that arrive while the link
  is neither ACKED nor UP (Integration Notes, section 1.1), to avoid a new
  partition pin.
- Specification: the cycle in which a change of the live mask or table valid
  bit takes effect at route select is not stated; the mesh ports apply it one
  cycle later than the local input.
