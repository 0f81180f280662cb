# ============================================================================
# router_tile.toml : sign-off configuration of the tile top
# ============================================================================
include = "signoff/router_tile.limits.toml"
design  = "signoff/designs/router_tile.json"

[files]
synth = "build/router_tile/out/synth.v"
odb   = "${tile_odb}"
gds   = "build/router_tile/out/final.gds"

# ----------------------------------------------------------------------------
# Own deck
# ----------------------------------------------------------------------------
# The kit's deck runs on a sample of windows of a large die, reads no pin
# shape and passes gaps at short edges, so the routing-layer rules also run
# on every wire and pin shape of the whole die.
[decks]
own = ["signoff/decks/routing_layers.drc"]

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name = "router_port"
lef  = "${port_views}.lef"
gds  = "${port_gds}"
lib  = { slow = "${port_views}_slow.lib", fast = "${port_views}_fast.lib", typical = "${port_views}_typical.lib" }

[[macro]]
name = "router_switch"
lef  = "${switch_views}.lef"
gds  = "${switch_gds}"
lib  = { slow = "${switch_views}_slow.lib", fast = "${switch_views}_fast.lib", typical = "${switch_views}_typical.lib" }

# The views and layouts the tile was laid out over, and its database; -D
# points them elsewhere
[vars]
port_views   = "build/router_port/out/router_port"
switch_views = "build/router_switch/out/router_switch"
port_gds     = "build/router_port/out/final.gds"
switch_gds   = "build/router_switch/out/final.gds"
tile_odb     = "build/router_tile/out/final.odb"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/router_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/router_tile.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Scan ports move only in shift, whose budget the limits give. In func the
# chains are held by scan_en, and the SDC gives them a nominal 100 ps.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[48]", "scan_in[49]", "scan_in[50]", "scan_in[51]",
          "scan_in[52]", "scan_in[53]", "scan_in[54]", "scan_in[55]",
          "scan_out[48]", "scan_out[49]", "scan_out[50]", "scan_out[51]",
          "scan_out[52]", "scan_out[53]", "scan_out[54]", "scan_out[55]"]
stage  = "layout"
reason = "the top's own flip-flops are swapped for scan flip-flops and stitched into chains 48 to 55 after synthesis, while the RTL joins the partitions' chains 0 to 47"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "every AHB transfer completes with OKAY, so the response is tied to 0 (Tile Interface, section 1.5)"

[[allow]]
what   = "constant_output"
names  = ["n_sb_out_data[15]", "n_sb_out_data[11]", "n_sb_out_data[10]", "n_sb_out_data[9]", "n_sb_out_data[8]",
          "e_sb_out_data[15]", "e_sb_out_data[11]", "e_sb_out_data[10]", "e_sb_out_data[9]", "e_sb_out_data[8]",
          "s_sb_out_data[15]", "s_sb_out_data[11]", "s_sb_out_data[10]", "s_sb_out_data[9]", "s_sb_out_data[8]",
          "w_sb_out_data[15]", "w_sb_out_data[11]", "w_sb_out_data[10]", "w_sb_out_data[9]", "w_sb_out_data[8]"]
reason = "the sideband message types run from 0x1 to 0x7 and no argument is wider than bits 7:0, so bit 15 and bits 11:8 of every message the tile sends are 0 (Tile Interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["n_sb_in_data[11]", "n_sb_in_data[10]", "n_sb_in_data[9]", "n_sb_in_data[8]",
          "e_sb_in_data[11]", "e_sb_in_data[10]", "e_sb_in_data[9]", "e_sb_in_data[8]",
          "s_sb_in_data[11]", "s_sb_in_data[10]", "s_sb_in_data[9]", "s_sb_in_data[8]",
          "w_sb_in_data[11]", "w_sb_in_data[10]", "w_sb_in_data[9]", "w_sb_in_data[8]"]
reason = "no sideband message has an argument above bit 7, so bits 11:8 of a received message carry nothing and are dropped with the crossing word (Tile Interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
          "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
          "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
          "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
          "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "only address bits 7:2 select a register, since accesses are words and the bus decoder drives ahb_hsel for the slave's whole window (Tile Interface, section 1.5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY start none, so bit 1 of the transfer type alone decides (Tile Interface, section 1.5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "only word accesses are defined, and size, burst type and protection are accepted and not used (Tile Interface, section 1.5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable field is the 25-bit turn matrix (bits 24:0), and bits that no register lists ignore writes (Tile Interface, section 5)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n", "sb_rst_n"]
reason = "asynchronous reset pins, each sampled by the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_reset.stage2", "u_sb_reset.stage2", "u_fabric_reset_to_sb.stage2"]
reason = "each domain's synchronized reset seen in the other domain, and the fabric reset echoed back from the sideband domain, each through a sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link*.u_tx_fifo.write_gray", "g_link*.u_tx_fifo.read_gray",
          "g_link*.u_rx_fifo.write_gray", "g_link*.u_rx_fifo.read_gray"]
reason = "Gray-coded pointers of the sideband FIFOs, each bit into a sync_bit of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["g_link*.u_tx_fifo.g_entry*.data", "g_link*.u_rx_fifo.g_entry*.data"]
reason = "FIFO words, read only at an entry that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sideband_config.request", "u_sideband_config.acknowledge"]
reason = "toggle handshake that hands the heartbeat settings to the sideband domain"

[[crossing]]
scheme = "qualified"
from   = ["u_sideband_config.held_period", "u_sideband_config.held_miss_limit"]
reason = "heartbeat settings, held while the request toggle crosses and taken after its synchronizer"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# A heartbeat miss count that steps down instead of up declares a lost link
# at the second missed period whatever HB_MISS_LIMIT holds; the bench's
# link_down run sets the limit to 5 and times the loss.
[[fault]]
patch = "tests/cases/miss_count_down.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The block below is generated by flow/router_tile/bumps.tcl
# (make sources-router_tile) from the placed tile. Do not edit it by hand.
[power]
# Bump feed points of router_tile: 32 VDD and 31 VSS bumps on a 28.0 um checkerboard, points every 4 um along the M9 straps under each 16.0 um pad
sources.VDD = [
    ["M9", 29.000, 4.850],
    ["M9", 29.000, 8.850],
    ["M9", 29.000, 12.850],
    ["M9", 29.000, 16.850],
    ["M9", 23.000, 4.850],
    ["M9", 23.000, 8.850],
    ["M9", 23.000, 12.850],
    ["M9", 23.000, 16.850],
    ["M9", 17.000, 4.850],
    ["M9", 17.000, 8.850],
    ["M9", 17.000, 12.850],
    ["M9", 17.000, 16.850],
    ["M9", 29.000, 60.850],
    ["M9", 29.000, 64.850],
    ["M9", 29.000, 68.850],
    ["M9", 29.000, 72.850],
    ["M9", 23.000, 60.850],
    ["M9", 23.000, 64.850],
    ["M9", 23.000, 68.850],
    ["M9", 23.000, 72.850],
    ["M9", 17.000, 60.850],
    ["M9", 17.000, 64.850],
    ["M9", 17.000, 68.850],
    ["M9", 17.000, 72.850],
    ["M9", 29.000, 116.850],
    ["M9", 29.000, 120.850],
    ["M9", 29.000, 124.850],
    ["M9", 29.000, 128.850],
    ["M9", 23.000, 116.850],
    ["M9", 23.000, 120.850],
    ["M9", 23.000, 124.850],
    ["M9", 23.000, 128.850],
    ["M9", 17.000, 116.850],
    ["M9", 17.000, 120.850],
    ["M9", 17.000, 124.850],
    ["M9", 17.000, 128.850],
    ["M9", 29.000, 172.850],
    ["M9", 29.000, 176.850],
    ["M9", 29.000, 180.850],
    ["M9", 29.000, 184.850],
    ["M9", 23.000, 172.850],
    ["M9", 23.000, 176.850],
    ["M9", 23.000, 180.850],
    ["M9", 23.000, 184.850],
    ["M9", 17.000, 172.850],
    ["M9", 17.000, 176.850],
    ["M9", 17.000, 180.850],
    ["M9", 17.000, 184.850],
    ["M9", 29.000, 228.850],
    ["M9", 29.000, 232.850],
    ["M9", 29.000, 236.850],
    ["M9", 23.000, 228.850],
    ["M9", 23.000, 232.850],
    ["M9", 23.000, 236.850],
    ["M9", 17.000, 228.850],
    ["M9", 17.000, 232.850],
    ["M9", 17.000, 236.850],
    ["M9", 53.000, 32.850],
    ["M9", 53.000, 36.850],
    ["M9", 53.000, 40.850],
    ["M9", 53.000, 44.850],
    ["M9", 47.000, 32.850],
    ["M9", 47.000, 36.850],
    ["M9", 47.000, 40.850],
    ["M9", 47.000, 44.850],
    ["M9", 53.000, 88.850],
    ["M9", 53.000, 92.850],
    ["M9", 53.000, 96.850],
    ["M9", 53.000, 100.850],
    ["M9", 47.000, 88.850],
    ["M9", 47.000, 92.850],
    ["M9", 47.000, 96.850],
    ["M9", 47.000, 100.850],
    ["M9", 53.000, 144.850],
    ["M9", 53.000, 148.850],
    ["M9", 53.000, 152.850],
    ["M9", 53.000, 156.850],
    ["M9", 47.000, 144.850],
    ["M9", 47.000, 148.850],
    ["M9", 47.000, 152.850],
    ["M9", 47.000, 156.850],
    ["M9", 53.000, 200.850],
    ["M9", 53.000, 204.850],
    ["M9", 53.000, 208.850],
    ["M9", 53.000, 212.850],
    ["M9", 47.000, 200.850],
    ["M9", 47.000, 204.850],
    ["M9", 47.000, 208.850],
    ["M9", 47.000, 212.850],
    ["M9", 83.000, 4.850],
    ["M9", 83.000, 8.850],
    ["M9", 83.000, 12.850],
    ["M9", 83.000, 16.850],
    ["M9", 77.000, 4.850],
    ["M9", 77.000, 8.850],
    ["M9", 77.000, 12.850],
    ["M9", 77.000, 16.850],
    ["M9", 71.000, 4.850],
    ["M9", 71.000, 8.850],
    ["M9", 71.000, 12.850],
    ["M9", 71.000, 16.850],
    ["M9", 83.000, 60.850],
    ["M9", 83.000, 64.850],
    ["M9", 83.000, 68.850],
    ["M9", 83.000, 72.850],
    ["M9", 77.000, 60.850],
    ["M9", 77.000, 64.850],
    ["M9", 77.000, 68.850],
    ["M9", 77.000, 72.850],
    ["M9", 71.000, 60.850],
    ["M9", 71.000, 64.850],
    ["M9", 71.000, 68.850],
    ["M9", 71.000, 72.850],
    ["M9", 83.000, 116.850],
    ["M9", 83.000, 120.850],
    ["M9", 83.000, 124.850],
    ["M9", 83.000, 128.850],
    ["M9", 77.000, 116.850],
    ["M9", 77.000, 120.850],
    ["M9", 77.000, 124.850],
    ["M9", 77.000, 128.850],
    ["M9", 71.000, 116.850],
    ["M9", 71.000, 120.850],
    ["M9", 71.000, 124.850],
    ["M9", 71.000, 128.850],
    ["M9", 83.000, 172.850],
    ["M9", 83.000, 176.850],
    ["M9", 83.000, 180.850],
    ["M9", 83.000, 184.850],
    ["M9", 77.000, 172.850],
    ["M9", 77.000, 176.850],
    ["M9", 77.000, 180.850],
    ["M9", 77.000, 184.850],
    ["M9", 71.000, 172.850],
    ["M9", 71.000, 176.850],
    ["M9", 71.000, 180.850],
    ["M9", 71.000, 184.850],
    ["M9", 83.000, 228.850],
    ["M9", 83.000, 232.850],
    ["M9", 83.000, 236.850],
    ["M9", 77.000, 228.850],
    ["M9", 77.000, 232.850],
    ["M9", 77.000, 236.850],
    ["M9", 71.000, 228.850],
    ["M9", 71.000, 232.850],
    ["M9", 71.000, 236.850],
    ["M9", 113.000, 32.850],
    ["M9", 113.000, 36.850],
    ["M9", 113.000, 40.850],
    ["M9", 113.000, 44.850],
    ["M9", 107.000, 32.850],
    ["M9", 107.000, 36.850],
    ["M9", 107.000, 40.850],
    ["M9", 107.000, 44.850],
    ["M9", 101.000, 32.850],
    ["M9", 101.000, 36.850],
    ["M9", 101.000, 40.850],
    ["M9", 101.000, 44.850],
    ["M9", 113.000, 88.850],
    ["M9", 113.000, 92.850],
    ["M9", 113.000, 96.850],
    ["M9", 113.000, 100.850],
    ["M9", 107.000, 88.850],
    ["M9", 107.000, 92.850],
    ["M9", 107.000, 96.850],
    ["M9", 107.000, 100.850],
    ["M9", 101.000, 88.850],
    ["M9", 101.000, 92.850],
    ["M9", 101.000, 96.850],
    ["M9", 101.000, 100.850],
    ["M9", 113.000, 144.850],
    ["M9", 113.000, 148.850],
    ["M9", 113.000, 152.850],
    ["M9", 113.000, 156.850],
    ["M9", 107.000, 144.850],
    ["M9", 107.000, 148.850],
    ["M9", 107.000, 152.850],
    ["M9", 107.000, 156.850],
    ["M9", 101.000, 144.850],
    ["M9", 101.000, 148.850],
    ["M9", 101.000, 152.850],
    ["M9", 101.000, 156.850],
    ["M9", 113.000, 200.850],
    ["M9", 113.000, 204.850],
    ["M9", 113.000, 208.850],
    ["M9", 113.000, 212.850],
    ["M9", 107.000, 200.850],
    ["M9", 107.000, 204.850],
    ["M9", 107.000, 208.850],
    ["M9", 107.000, 212.850],
    ["M9", 101.000, 200.850],
    ["M9", 101.000, 204.850],
    ["M9", 101.000, 208.850],
    ["M9", 101.000, 212.850],
    ["M9", 137.000, 4.850],
    ["M9", 137.000, 8.850],
    ["M9", 137.000, 12.850],
    ["M9", 137.000, 16.850],
    ["M9", 131.000, 4.850],
    ["M9", 131.000, 8.850],
    ["M9", 131.000, 12.850],
    ["M9", 131.000, 16.850],
    ["M9", 137.000, 60.850],
    ["M9", 137.000, 64.850],
    ["M9", 137.000, 68.850],
    ["M9", 137.000, 72.850],
    ["M9", 131.000, 60.850],
    ["M9", 131.000, 64.850],
    ["M9", 131.000, 68.850],
    ["M9", 131.000, 72.850],
    ["M9", 137.000, 116.850],
    ["M9", 137.000, 120.850],
    ["M9", 137.000, 124.850],
    ["M9", 137.000, 128.850],
    ["M9", 131.000, 116.850],
    ["M9", 131.000, 120.850],
    ["M9", 131.000, 124.850],
    ["M9", 131.000, 128.850],
    ["M9", 137.000, 172.850],
    ["M9", 137.000, 176.850],
    ["M9", 137.000, 180.850],
    ["M9", 137.000, 184.850],
    ["M9", 131.000, 172.850],
    ["M9", 131.000, 176.850],
    ["M9", 131.000, 180.850],
    ["M9", 131.000, 184.850],
    ["M9", 137.000, 228.850],
    ["M9", 137.000, 232.850],
    ["M9", 137.000, 236.850],
    ["M9", 131.000, 228.850],
    ["M9", 131.000, 232.850],
    ["M9", 131.000, 236.850],
    ["M9", 167.000, 32.850],
    ["M9", 167.000, 36.850],
    ["M9", 167.000, 40.850],
    ["M9", 167.000, 44.850],
    ["M9", 161.000, 32.850],
    ["M9", 161.000, 36.850],
    ["M9", 161.000, 40.850],
    ["M9", 161.000, 44.850],
    ["M9", 155.000, 32.850],
    ["M9", 155.000, 36.850],
    ["M9", 155.000, 40.850],
    ["M9", 155.000, 44.850],
    ["M9", 167.000, 88.850],
    ["M9", 167.000, 92.850],
    ["M9", 167.000, 96.850],
    ["M9", 167.000, 100.850],
    ["M9", 161.000, 88.850],
    ["M9", 161.000, 92.850],
    ["M9", 161.000, 96.850],
    ["M9", 161.000, 100.850],
    ["M9", 155.000, 88.850],
    ["M9", 155.000, 92.850],
    ["M9", 155.000, 96.850],
    ["M9", 155.000, 100.850],
    ["M9", 167.000, 144.850],
    ["M9", 167.000, 148.850],
    ["M9", 167.000, 152.850],
    ["M9", 167.000, 156.850],
    ["M9", 161.000, 144.850],
    ["M9", 161.000, 148.850],
    ["M9", 161.000, 152.850],
    ["M9", 161.000, 156.850],
    ["M9", 155.000, 144.850],
    ["M9", 155.000, 148.850],
    ["M9", 155.000, 152.850],
    ["M9", 155.000, 156.850],
    ["M9", 167.000, 200.850],
    ["M9", 167.000, 204.850],
    ["M9", 167.000, 208.850],
    ["M9", 167.000, 212.850],
    ["M9", 161.000, 200.850],
    ["M9", 161.000, 204.850],
    ["M9", 161.000, 208.850],
    ["M9", 161.000, 212.850],
    ["M9", 155.000, 200.850],
    ["M9", 155.000, 204.850],
    ["M9", 155.000, 208.850],
    ["M9", 155.000, 212.850],
    ["M9", 197.000, 4.850],
    ["M9", 197.000, 8.850],
    ["M9", 197.000, 12.850],
    ["M9", 197.000, 16.850],
    ["M9", 191.000, 4.850],
    ["M9", 191.000, 8.850],
    ["M9", 191.000, 12.850],
    ["M9", 191.000, 16.850],
    ["M9", 185.000, 4.850],
    ["M9", 185.000, 8.850],
    ["M9", 185.000, 12.850],
    ["M9", 185.000, 16.850],
    ["M9", 197.000, 60.850],
    ["M9", 197.000, 64.850],
    ["M9", 197.000, 68.850],
    ["M9", 197.000, 72.850],
    ["M9", 191.000, 60.850],
    ["M9", 191.000, 64.850],
    ["M9", 191.000, 68.850],
    ["M9", 191.000, 72.850],
    ["M9", 185.000, 60.850],
    ["M9", 185.000, 64.850],
    ["M9", 185.000, 68.850],
    ["M9", 185.000, 72.850],
    ["M9", 197.000, 116.850],
    ["M9", 197.000, 120.850],
    ["M9", 197.000, 124.850],
    ["M9", 197.000, 128.850],
    ["M9", 191.000, 116.850],
    ["M9", 191.000, 120.850],
    ["M9", 191.000, 124.850],
    ["M9", 191.000, 128.850],
    ["M9", 185.000, 116.850],
    ["M9", 185.000, 120.850],
    ["M9", 185.000, 124.850],
    ["M9", 185.000, 128.850],
    ["M9", 197.000, 172.850],
    ["M9", 197.000, 176.850],
    ["M9", 197.000, 180.850],
    ["M9", 197.000, 184.850],
    ["M9", 191.000, 172.850],
    ["M9", 191.000, 176.850],
    ["M9", 191.000, 180.850],
    ["M9", 191.000, 184.850],
    ["M9", 185.000, 172.850],
    ["M9", 185.000, 176.850],
    ["M9", 185.000, 180.850],
    ["M9", 185.000, 184.850],
    ["M9", 197.000, 228.850],
    ["M9", 197.000, 232.850],
    ["M9", 197.000, 236.850],
    ["M9", 191.000, 228.850],
    ["M9", 191.000, 232.850],
    ["M9", 191.000, 236.850],
    ["M9", 185.000, 228.850],
    ["M9", 185.000, 232.850],
    ["M9", 185.000, 236.850]
]
sources.VSS = [
    ["M9", 26.000, 32.850],
    ["M9", 26.000, 36.850],
    ["M9", 26.000, 40.850],
    ["M9", 26.000, 44.850],
    ["M9", 20.000, 32.850],
    ["M9", 20.000, 36.850],
    ["M9", 20.000, 40.850],
    ["M9", 20.000, 44.850],
    ["M9", 14.000, 32.850],
    ["M9", 14.000, 36.850],
    ["M9", 14.000, 40.850],
    ["M9", 14.000, 44.850],
    ["M9", 26.000, 88.850],
    ["M9", 26.000, 92.850],
    ["M9", 26.000, 96.850],
    ["M9", 26.000, 100.850],
    ["M9", 20.000, 88.850],
    ["M9", 20.000, 92.850],
    ["M9", 20.000, 96.850],
    ["M9", 20.000, 100.850],
    ["M9", 14.000, 88.850],
    ["M9", 14.000, 92.850],
    ["M9", 14.000, 96.850],
    ["M9", 14.000, 100.850],
    ["M9", 26.000, 144.850],
    ["M9", 26.000, 148.850],
    ["M9", 26.000, 152.850],
    ["M9", 26.000, 156.850],
    ["M9", 20.000, 144.850],
    ["M9", 20.000, 148.850],
    ["M9", 20.000, 152.850],
    ["M9", 20.000, 156.850],
    ["M9", 14.000, 144.850],
    ["M9", 14.000, 148.850],
    ["M9", 14.000, 152.850],
    ["M9", 14.000, 156.850],
    ["M9", 26.000, 200.850],
    ["M9", 26.000, 204.850],
    ["M9", 26.000, 208.850],
    ["M9", 26.000, 212.850],
    ["M9", 20.000, 200.850],
    ["M9", 20.000, 204.850],
    ["M9", 20.000, 208.850],
    ["M9", 20.000, 212.850],
    ["M9", 14.000, 200.850],
    ["M9", 14.000, 204.850],
    ["M9", 14.000, 208.850],
    ["M9", 14.000, 212.850],
    ["M9", 56.000, 4.850],
    ["M9", 56.000, 8.850],
    ["M9", 56.000, 12.850],
    ["M9", 56.000, 16.850],
    ["M9", 50.000, 4.850],
    ["M9", 50.000, 8.850],
    ["M9", 50.000, 12.850],
    ["M9", 50.000, 16.850],
    ["M9", 44.000, 4.850],
    ["M9", 44.000, 8.850],
    ["M9", 44.000, 12.850],
    ["M9", 44.000, 16.850],
    ["M9", 56.000, 60.850],
    ["M9", 56.000, 64.850],
    ["M9", 56.000, 68.850],
    ["M9", 56.000, 72.850],
    ["M9", 50.000, 60.850],
    ["M9", 50.000, 64.850],
    ["M9", 50.000, 68.850],
    ["M9", 50.000, 72.850],
    ["M9", 44.000, 60.850],
    ["M9", 44.000, 64.850],
    ["M9", 44.000, 68.850],
    ["M9", 44.000, 72.850],
    ["M9", 56.000, 116.850],
    ["M9", 56.000, 120.850],
    ["M9", 56.000, 124.850],
    ["M9", 56.000, 128.850],
    ["M9", 50.000, 116.850],
    ["M9", 50.000, 120.850],
    ["M9", 50.000, 124.850],
    ["M9", 50.000, 128.850],
    ["M9", 44.000, 116.850],
    ["M9", 44.000, 120.850],
    ["M9", 44.000, 124.850],
    ["M9", 44.000, 128.850],
    ["M9", 56.000, 172.850],
    ["M9", 56.000, 176.850],
    ["M9", 56.000, 180.850],
    ["M9", 56.000, 184.850],
    ["M9", 50.000, 172.850],
    ["M9", 50.000, 176.850],
    ["M9", 50.000, 180.850],
    ["M9", 50.000, 184.850],
    ["M9", 44.000, 172.850],
    ["M9", 44.000, 176.850],
    ["M9", 44.000, 180.850],
    ["M9", 44.000, 184.850],
    ["M9", 56.000, 228.850],
    ["M9", 56.000, 232.850],
    ["M9", 56.000, 236.850],
    ["M9", 56.000, 240.850],
    ["M9", 50.000, 228.850],
    ["M9", 50.000, 232.850],
    ["M9", 50.000, 236.850],
    ["M9", 50.000, 240.850],
    ["M9", 44.000, 228.850],
    ["M9", 44.000, 232.850],
    ["M9", 44.000, 236.850],
    ["M9", 44.000, 240.850],
    ["M9", 80.000, 32.850],
    ["M9", 80.000, 36.850],
    ["M9", 80.000, 40.850],
    ["M9", 80.000, 44.850],
    ["M9", 74.000, 32.850],
    ["M9", 74.000, 36.850],
    ["M9", 74.000, 40.850],
    ["M9", 74.000, 44.850],
    ["M9", 80.000, 88.850],
    ["M9", 80.000, 92.850],
    ["M9", 80.000, 96.850],
    ["M9", 80.000, 100.850],
    ["M9", 74.000, 88.850],
    ["M9", 74.000, 92.850],
    ["M9", 74.000, 96.850],
    ["M9", 74.000, 100.850],
    ["M9", 80.000, 144.850],
    ["M9", 80.000, 148.850],
    ["M9", 80.000, 152.850],
    ["M9", 80.000, 156.850],
    ["M9", 74.000, 144.850],
    ["M9", 74.000, 148.850],
    ["M9", 74.000, 152.850],
    ["M9", 74.000, 156.850],
    ["M9", 80.000, 200.850],
    ["M9", 80.000, 204.850],
    ["M9", 80.000, 208.850],
    ["M9", 80.000, 212.850],
    ["M9", 74.000, 200.850],
    ["M9", 74.000, 204.850],
    ["M9", 74.000, 208.850],
    ["M9", 74.000, 212.850],
    ["M9", 110.000, 4.850],
    ["M9", 110.000, 8.850],
    ["M9", 110.000, 12.850],
    ["M9", 110.000, 16.850],
    ["M9", 104.000, 4.850],
    ["M9", 104.000, 8.850],
    ["M9", 104.000, 12.850],
    ["M9", 104.000, 16.850],
    ["M9", 98.000, 4.850],
    ["M9", 98.000, 8.850],
    ["M9", 98.000, 12.850],
    ["M9", 98.000, 16.850],
    ["M9", 110.000, 60.850],
    ["M9", 110.000, 64.850],
    ["M9", 110.000, 68.850],
    ["M9", 110.000, 72.850],
    ["M9", 104.000, 60.850],
    ["M9", 104.000, 64.850],
    ["M9", 104.000, 68.850],
    ["M9", 104.000, 72.850],
    ["M9", 98.000, 60.850],
    ["M9", 98.000, 64.850],
    ["M9", 98.000, 68.850],
    ["M9", 98.000, 72.850],
    ["M9", 110.000, 116.850],
    ["M9", 110.000, 120.850],
    ["M9", 110.000, 124.850],
    ["M9", 110.000, 128.850],
    ["M9", 104.000, 116.850],
    ["M9", 104.000, 120.850],
    ["M9", 104.000, 124.850],
    ["M9", 104.000, 128.850],
    ["M9", 98.000, 116.850],
    ["M9", 98.000, 120.850],
    ["M9", 98.000, 124.850],
    ["M9", 98.000, 128.850],
    ["M9", 110.000, 172.850],
    ["M9", 110.000, 176.850],
    ["M9", 110.000, 180.850],
    ["M9", 110.000, 184.850],
    ["M9", 104.000, 172.850],
    ["M9", 104.000, 176.850],
    ["M9", 104.000, 180.850],
    ["M9", 104.000, 184.850],
    ["M9", 98.000, 172.850],
    ["M9", 98.000, 176.850],
    ["M9", 98.000, 180.850],
    ["M9", 98.000, 184.850],
    ["M9", 110.000, 228.850],
    ["M9", 110.000, 232.850],
    ["M9", 110.000, 236.850],
    ["M9", 110.000, 240.850],
    ["M9", 104.000, 228.850],
    ["M9", 104.000, 232.850],
    ["M9", 104.000, 236.850],
    ["M9", 104.000, 240.850],
    ["M9", 98.000, 228.850],
    ["M9", 98.000, 232.850],
    ["M9", 98.000, 236.850],
    ["M9", 98.000, 240.850],
    ["M9", 140.000, 32.850],
    ["M9", 140.000, 36.850],
    ["M9", 140.000, 40.850],
    ["M9", 140.000, 44.850],
    ["M9", 134.000, 32.850],
    ["M9", 134.000, 36.850],
    ["M9", 134.000, 40.850],
    ["M9", 134.000, 44.850],
    ["M9", 128.000, 32.850],
    ["M9", 128.000, 36.850],
    ["M9", 128.000, 40.850],
    ["M9", 128.000, 44.850],
    ["M9", 140.000, 88.850],
    ["M9", 140.000, 92.850],
    ["M9", 140.000, 96.850],
    ["M9", 140.000, 100.850],
    ["M9", 134.000, 88.850],
    ["M9", 134.000, 92.850],
    ["M9", 134.000, 96.850],
    ["M9", 134.000, 100.850],
    ["M9", 128.000, 88.850],
    ["M9", 128.000, 92.850],
    ["M9", 128.000, 96.850],
    ["M9", 128.000, 100.850],
    ["M9", 140.000, 144.850],
    ["M9", 140.000, 148.850],
    ["M9", 140.000, 152.850],
    ["M9", 140.000, 156.850],
    ["M9", 134.000, 144.850],
    ["M9", 134.000, 148.850],
    ["M9", 134.000, 152.850],
    ["M9", 134.000, 156.850],
    ["M9", 128.000, 144.850],
    ["M9", 128.000, 148.850],
    ["M9", 128.000, 152.850],
    ["M9", 128.000, 156.850],
    ["M9", 140.000, 200.850],
    ["M9", 140.000, 204.850],
    ["M9", 140.000, 208.850],
    ["M9", 140.000, 212.850],
    ["M9", 134.000, 200.850],
    ["M9", 134.000, 204.850],
    ["M9", 134.000, 208.850],
    ["M9", 134.000, 212.850],
    ["M9", 128.000, 200.850],
    ["M9", 128.000, 204.850],
    ["M9", 128.000, 208.850],
    ["M9", 128.000, 212.850],
    ["M9", 164.000, 4.850],
    ["M9", 164.000, 8.850],
    ["M9", 164.000, 12.850],
    ["M9", 164.000, 16.850],
    ["M9", 158.000, 4.850],
    ["M9", 158.000, 8.850],
    ["M9", 158.000, 12.850],
    ["M9", 158.000, 16.850],
    ["M9", 164.000, 60.850],
    ["M9", 164.000, 64.850],
    ["M9", 164.000, 68.850],
    ["M9", 164.000, 72.850],
    ["M9", 158.000, 60.850],
    ["M9", 158.000, 64.850],
    ["M9", 158.000, 68.850],
    ["M9", 158.000, 72.850],
    ["M9", 164.000, 116.850],
    ["M9", 164.000, 120.850],
    ["M9", 164.000, 124.850],
    ["M9", 164.000, 128.850],
    ["M9", 158.000, 116.850],
    ["M9", 158.000, 120.850],
    ["M9", 158.000, 124.850],
    ["M9", 158.000, 128.850],
    ["M9", 164.000, 172.850],
    ["M9", 164.000, 176.850],
    ["M9", 164.000, 180.850],
    ["M9", 164.000, 184.850],
    ["M9", 158.000, 172.850],
    ["M9", 158.000, 176.850],
    ["M9", 158.000, 180.850],
    ["M9", 158.000, 184.850],
    ["M9", 164.000, 228.850],
    ["M9", 164.000, 232.850],
    ["M9", 164.000, 236.850],
    ["M9", 164.000, 240.850],
    ["M9", 158.000, 228.850],
    ["M9", 158.000, 232.850],
    ["M9", 158.000, 236.850],
    ["M9", 158.000, 240.850],
    ["M9", 194.000, 32.850],
    ["M9", 194.000, 36.850],
    ["M9", 194.000, 40.850],
    ["M9", 194.000, 44.850],
    ["M9", 188.000, 32.850],
    ["M9", 188.000, 36.850],
    ["M9", 188.000, 40.850],
    ["M9", 188.000, 44.850],
    ["M9", 182.000, 32.850],
    ["M9", 182.000, 36.850],
    ["M9", 182.000, 40.850],
    ["M9", 182.000, 44.850],
    ["M9", 194.000, 88.850],
    ["M9", 194.000, 92.850],
    ["M9", 194.000, 96.850],
    ["M9", 194.000, 100.850],
    ["M9", 188.000, 88.850],
    ["M9", 188.000, 92.850],
    ["M9", 188.000, 96.850],
    ["M9", 188.000, 100.850],
    ["M9", 182.000, 88.850],
    ["M9", 182.000, 92.850],
    ["M9", 182.000, 96.850],
    ["M9", 182.000, 100.850],
    ["M9", 194.000, 144.850],
    ["M9", 194.000, 148.850],
    ["M9", 194.000, 152.850],
    ["M9", 194.000, 156.850],
    ["M9", 188.000, 144.850],
    ["M9", 188.000, 148.850],
    ["M9", 188.000, 152.850],
    ["M9", 188.000, 156.850],
    ["M9", 182.000, 144.850],
    ["M9", 182.000, 148.850],
    ["M9", 182.000, 152.850],
    ["M9", 182.000, 156.850],
    ["M9", 194.000, 200.850],
    ["M9", 194.000, 204.850],
    ["M9", 194.000, 208.850],
    ["M9", 194.000, 212.850],
    ["M9", 188.000, 200.850],
    ["M9", 188.000, 204.850],
    ["M9", 188.000, 208.850],
    ["M9", 188.000, 212.850],
    ["M9", 182.000, 200.850],
    ["M9", 182.000, 204.850],
    ["M9", 182.000, 208.850],
    ["M9", 182.000, 212.850]
]
