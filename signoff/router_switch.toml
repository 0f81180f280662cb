# ============================================================================
# router_switch.toml : sign-off configuration of the switch partition
# ============================================================================
include = "signoff/router_switch.limits.toml"
design  = "signoff/designs/router_switch.json"

[files]
synth = "build/router_switch/out/synth.v"
odb   = "build/router_switch/out/final.odb"
gds   = "build/router_switch/out/final.gds"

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
sdc  = ["constraints/router_switch.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/router_switch.sdc"]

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
names  = ["local_out_flit[268]", "local_out_flit[269]", "local_out_flit[270]"]
reason = "the local port carries no epoch marker, so mark (bits 270:268) is driven as 0 towards the NI (Tile Interface, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["ctl_turn_old[20]", "ctl_turn_old[21]", "ctl_turn_old[22]", "ctl_turn_old[23]", "ctl_turn_old[24]"]
reason = "the row of the old turn matrix for the local input; the local input sends no epoch marker, so the marker tracking of the outputs reads only the four mesh rows"

[[allow]]
what   = "unread_input"
names  = ["local_in_flit[268]", "local_in_flit[269]", "local_in_flit[270]"]
reason = "mark (bits 270:268) of the local port is ignored on input (Tile Interface, section 2.1)"

# ----------------------------------------------------------------------------
# Partition port budgets (specification, section 8)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["local_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = ["local_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["pn_route_*", "pe_route_*", "ps_route_*", "pw_route_*"]
modes     = ["func"]
input_ns  = [0.0, 0.582]

[[timing.port]]
name      = ["pn_flit*", "pe_flit*", "ps_flit*", "pw_flit*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]

[[timing.port]]
name      = ["pn_arrive_*", "pe_arrive_*", "ps_arrive_*", "pw_arrive_*", "pn_credit*", "pe_credit*", "ps_credit*", "pw_credit*", "pn_mark*", "pe_mark*", "ps_mark*", "pw_mark*", "ctl_*", "fabric_rst_n", "scan_en", "test_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.315]

[[timing.port]]
name      = ["pn_tx_*", "pe_tx_*", "ps_tx_*", "pw_tx_*"]
modes     = ["func"]
output_ns = [0.0, 0.732]

[[timing.port]]
name      = ["pn_grant_*", "pe_grant_*", "ps_grant_*", "pw_grant_*", "ctl_*", "scan_out*"]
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
