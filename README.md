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

![Placed tile top with its five partitions](doc/images/router_tile_place.png)

**Status: not signed off.** This is the first full layout pass. Every level
is placed at 1.1 GHz on the settled plan. The port partition has reached GDS
and its views, and its first whole `signoff run` is recorded (SIGNOFF FAIL,
misses listed by check in `signoff/pending`). The switch is through its clock
tree and global routing with no overflow, but its detailed routing is not
finished. The top has its clock tree and a global route that still overflows
in both pin revisions (review item R2). RTL freeze is not declared, because
the switch and the top have not reached GDS. The testbench passes all twelve
runs, and mutants and coverage pass at the tile. What is still open stands in
`signoff/pending` and at the end of this file.

![Routed port partition](doc/images/router_port.png)

## Targets and results

The table compares the specification's targets with the figures measured so
far. Each figure names the run that made it (see `runs/`), on the RTL of the
commit that carries this file.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, workload run | >= 1.4 Tb/s | 1.4081 Tb/s | bench `test=workload` |
| Head latency, empty buffers | <= 7 cycles | 7 cycles | bench `test=latency` |
| Port partition cells (planned 21,000) | <= 63,000 (1.5 x lock) | 9,014 at synthesis, 12,840 at global route | r04 |
| Switch partition cells (planned 22,000) | <= 66,000 (1.5 x lock) | 32,483 at synthesis, 40,787 at global route | r05 |
| Port WNS at SS, func | >= -45 ps placed (trial); >= 0 routed | -0.8 ps placed, -0.1 ps global route, -5.9 ps routed (signoff, 3 endpoints) | r04, r07 |
| Port hold WNS, routed | >= 0 | +9.4 ps at FF | r07 |
| Switch WNS at SS, func | >= -45 ps placed (trial) | -3.3 ps placed, -11.9 ps clock tree, -48.8 ps global route | r05 |
| Tile WNS at SS, func | >= -45 ps placed (trial) | -161.1 ps placed, -127.8 ps clock tree (hold -169.0 ps) | r12 |
| Utilization, port / switch | 56% / 48% | 55.9% / 48% at synthesis, 60.7% / 54.5% at global route | r04, r05 |
| SLVT share | <= 32% of cells | port 17.8%, switch 13.9% at global route | r04, r05 |
| Top global route, base / ECO pin plan | no overflow (R2) | 10,147 / 9,952 GCell edges | r10 |
| Mutants caught (all / control) | >= 26 of 30 / >= 14 of 20 | 26 of 30 / 18 of 20 | CI bench |
| Line and branch coverage | >= 90% | 99.0% / 97.5% | CI bench |
| Detailed routing | no open or short | port 3 M3 shorts between bottom-edge pins; switch not finished | r07, r05 |
| DRC (kit deck) | clean | port clean | r07 |
| Static IR drop, partition | <= 0.5% per rail | port 1.28% (VDD), 1.12% (VSS) | r07 |
| Port power, workload | - | 44.7 mW | r07 |
| Setup and hold, all modes and corners, routed | >= 0 | not run | - |
| Fabric skew across the hierarchy | <= 100 ps | not run on routed data | - |
| Static IR drop (top + partition) | <= 3% per rail | not run (no top) | - |
| LVS | clean | port: the 3 shorts | r07 |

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
| `make place-router_port` | Synthesis, floorplan and placement of a level (likewise `cts-`, `grt-`, `route-`, `final-`, `views-` for the partitions) |
| `make study-router_tile` | Top-level global route study of the base pin plan (`study-router_tile-eco` for the ECO plan) |
| `make checks` | Checks across the levels on the sign-off outputs: scan shift, flat timing, skew, utilization, channels, SLVT share, IR sum |
| `make check-bad-cases` | Each of those checks on its bad input, where it must fail |
| `make signoff` | Full rebuild and sign-off of every level (`scripts/signoff.sh`; the top's final stages are not written yet) |

`build/` is the work folder and is not committed.

## Own checks

`signoff` judges each level on its own. The checks across the levels are the
project's scripts in `scripts/` (`make checks`), each seen to fail on its bad
input in `tests/cases/` at every CI run. On the clock-tree databases with
estimated parasitics they gave these figures, which are not sign-off figures:
flat fabric skew 335.5 ps at SS and 240.6 ps at FF, flat setup -145.3 ps and
hold -207.5 ps in `func` (the top had no hold repair), scan shift through all
56 chains of the placed tile passing, utilization 60.9% (port) and 54.7%
(switch), SLVT share under 19% at every level. The north and south channels
of the tile measure 10.002 and 9.998 um.

## Open items

- The top's global route overflows in both pin revisions after the plan's
  fallback (run r10). The partition outlines and pins are settled. No pin plan
  of the top alone met both the overflow and the 60% channel limits: the
  corners of the south channel and the north strip beside the central regions
  need more room, which changes the tile plan.
- The port's first whole sign-off (run r07) fails routing and LVS on three
  M3 shorts between neighbouring bottom-edge pins (the pin plan uses every M3
  track), setup by 5.9 ps on three CRC endpoints, clock slew behind the small
  clock gates (98.8 ps against 60 ps at TT), buffers on the scan outputs, the
  reasons for its constant outputs and unread inputs, IR drop (1.28% against
  0.5%) and its own mutant draw (25 of 30). The switch was stopped after its
  first detailed-routing iteration for time; fill, GDS, views and its
  sign-off follow.
- The top's clock tree clocks its own registers 322 to 522 ps after the root,
  against 107 to 358 ps inside the partitions, so hold at the top fails by up
  to 169 ps (run r12). The top's registers need a branch of their own matched
  to the partitions' insertion.
- The top's structure check lists 21 constant outputs and 60 unread inputs
  (for example `ahb_hresp` and the low bits of `ahb_haddr`), which need their
  reasons under `[[allow]]`.
- Four mutants survive: two need a U-turn, which no table allows (an arbiter
  order term of output N and the crossbar select of S to S), and two are
  synchronizer resets that any legal reset also clears. Two control mutants in
  the engine's message handshakes survive; the interface does not fix when a
  held message is taken.
- `ctl_crc_error` of the port also carries heads that arrive while the link is
  neither ACKED nor UP (Integration Notes, section 1.1), to avoid a new
  partition pin.
- Specification: the cycle in which a change of the live mask or table valid
  bit takes effect at route select is not stated; the mesh ports apply it one
  cycle later than the local input.
