# ============================================================================
# router_port_eco.toml : sign-off of the port partition, ECO revision
# ============================================================================
include = ["signoff/router_port.limits.toml", "signoff/router_port_eco.limits.toml"]
design  = "signoff/designs/router_port.json"

[files]
synth = "build/router_port/out/synth.v"
odb   = "build/router_port/eco/final.odb"
gds   = "build/router_port/eco/final.gds"

# ----------------------------------------------------------------------------
# Own deck
# ----------------------------------------------------------------------------
# The kit's deck runs on a sample of windows of a large die, reads no pin
# shape and passes gaps at short edges, so the routing-layer rules also run
# on every wire and pin shape of the whole die.
[decks]
own = ["signoff/decks/routing_layers.drc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/router_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/router_port.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["link_out_flit[270]"]
reason = "mark bit 270 is the marker of VC 2, which the port does not have at NUM_VCS = 2, and mark bits beyond NUM_VCS are sent as 0 (Tile Interface, section 2.1)"

[[allow]]
what   = "constant_output"
names  = ["sw_flit[268]", "sw_flit[269]", "sw_flit[270]"]
reason = "the flit buffer does not store mark (bits 270:268), because every output writes its own marker there (Tile Interface, section 2.1), so the flit goes to the switch with 0 in those bits"

[[allow]]
what   = "unread_input"
names  = ["sw_tx_flit[268]", "sw_tx_flit[269]", "sw_tx_flit[270]"]
reason = "the port writes its output marker from sw_tx_mark into mark (bits 270:268) of every word it sends, so the switch's copy of those bits is not used (Tile Interface, section 2.1)"

# ----------------------------------------------------------------------------
# Partition port budgets (specification, section 8)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["link_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]

[[timing.port]]
name      = ["link_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["sw_tx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.215]

[[timing.port]]
name      = ["sw_grant_*", "ctl_*", "fabric_rst_n", "scan_en", "test_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.315]

[[timing.port]]
name      = ["sw_flit*"]
modes     = ["func"]
output_ns = [0.0, 0.582]

[[timing.port]]
name      = ["sw_route_*"]
modes     = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = ["sw_arrive_*", "sw_credit*", "sw_mark*", "ctl_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.632]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The ECO leaves the partition as the base revision routed it.
[frozen]
start  = "build/router_port/out/final.odb"
keep   = ["netlist", "placement", "clock_tree", "ports", "pins", "outline"]
reason = "the ECO revision moves tile pins and routes the tile's local bus only"

# At most 3% of the base's instances added, resized or moved
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / placed_cells"
max    = 3
