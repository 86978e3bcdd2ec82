include = "signoff/cre.limits.toml"
design = "designs/cre.json"

[files]
synth = "build/cre/synth/cre.v"
def = "build/cre/final/cre.def"
gds = "build/cre/final/cre.gds"

# drivers and loads of the tile's neighbors
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "rx_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "tx_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "axi_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# The SDC keeps the functional budgets in shift mode, where they are easily met.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/cre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre.sdc"]

# memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# droop and temperature monitor, a black box from the analog team's figures
[[macro]]
name = "droop_temp_monitor"
lef = "macros/droop_temp_monitor.lef"
lib = { slow = "macros/droop_temp_monitor_ss.lib", typical = "macros/droop_temp_monitor_tt.lib", fast = "macros/droop_temp_monitor_ff.lib" }
model = ["macros/cre_monitor_stim_pkg.sv", "macros/droop_temp_monitor.sv"]

# hardened partitions
[[macro]]
name = "cre_link"
lef = "build/cre_link/views/cre_link.lef"
gds = "build/cre_link/final/cre_link.gds"
lib = { slow = "build/cre_link/views/cre_link_ss.lib", typical = "build/cre_link/views/cre_link_tt.lib", fast = "build/cre_link/views/cre_link_ff.lib" }

[[macro]]
name = "cre_lane"
lef = "build/cre_lane/views/cre_lane.lef"
gds = "build/cre_lane/final/cre_lane.gds"
lib = { slow = "build/cre_lane/views/cre_lane_ss.lib", typical = "build/cre_lane/views/cre_lane_tt.lib", fast = "build/cre_lane/views/cre_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Shift mode comes first: test_mode opens the synchronizers' set and clear
# pins to the reset pins, which reach the flops directly and are held
# inactive while shifting.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes both resets through the set and clear pins of their synchronizers; both are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each taken only by its own two-flop synchronizer, which asserts at once and releases after two edges; every output comes from a flop on the synchronized reset"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_node.request", "u_reg_bridge.ack", "u_link.irq", "u_core_reset_sync.u_second"]
reason = "request, acknowledge, interrupt and core reset state each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_node.word0", "u_reg_node.word1", "u_reg_node.word2", "u_reg_bridge.rdata", "u_reg_bridge.error"]
reason = "packet fields and read results are held stable while the request or acknowledge that qualifies them is up"

# AXI4 fields that the specification fixes
[[allow]]
what = "constant_output"
names = [
  "axi_arlen", "axi_arsize", "axi_arburst",
  "axi_awlen", "axi_awsize", "axi_awburst",
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]",
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
  "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]",
]
reason = "every burst is 16 beats of 64 bytes, INCR, on a 1 KB aligned address"

# Supply feed points for VDD, VSS and VDD_MON (a dedicated one above the
# monitor) are added under [power] sources once the floorplan fixes them.

# response bits that carry no meaning here
[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "SLVERR (10) and DECERR (11) both set bit 1 and are handled alike, and OKAY and EXOKAY both leave it clear, so bit 0 decides nothing"


# Bumps on the M9 straps, one row of bumps a line. VDD_MON has its own bump
# above the monitor.
[power]
sources.VDD = [
  ["M9", 6.592, 30], ["M9", 49.792, 30], ["M9", 92.992, 30], ["M9", 136.192, 30], ["M9", 179.392, 30], ["M9", 222.592, 30], ["M9", 265.792, 30], ["M9", 308.992, 30], ["M9", 352.192, 30], ["M9", 395.392, 30],
  ["M9", 6.592, 80], ["M9", 49.792, 80], ["M9", 92.992, 80], ["M9", 136.192, 80], ["M9", 179.392, 80], ["M9", 222.592, 80], ["M9", 265.792, 80], ["M9", 308.992, 80], ["M9", 352.192, 80], ["M9", 395.392, 80],
  ["M9", 6.592, 130], ["M9", 49.792, 130], ["M9", 92.992, 130], ["M9", 136.192, 130], ["M9", 179.392, 130], ["M9", 222.592, 130], ["M9", 265.792, 130], ["M9", 308.992, 130], ["M9", 352.192, 130], ["M9", 395.392, 130],
  ["M9", 6.592, 180], ["M9", 49.792, 180], ["M9", 92.992, 180], ["M9", 136.192, 180], ["M9", 179.392, 180], ["M9", 222.592, 180], ["M9", 265.792, 180], ["M9", 308.992, 180], ["M9", 352.192, 180], ["M9", 395.392, 180],
  ["M9", 6.592, 230], ["M9", 49.792, 230], ["M9", 92.992, 230], ["M9", 136.192, 230], ["M9", 179.392, 230], ["M9", 222.592, 230], ["M9", 265.792, 230], ["M9", 308.992, 230], ["M9", 352.192, 230], ["M9", 395.392, 230],
]
sources.VSS = [
  ["M9", 31.392, 55], ["M9", 74.592, 55], ["M9", 117.792, 55], ["M9", 160.992, 55], ["M9", 204.192, 55], ["M9", 247.392, 55], ["M9", 290.592, 55], ["M9", 333.792, 55], ["M9", 376.992, 55],
  ["M9", 31.392, 105], ["M9", 74.592, 105], ["M9", 117.792, 105], ["M9", 160.992, 105], ["M9", 204.192, 105], ["M9", 247.392, 105], ["M9", 290.592, 105], ["M9", 333.792, 105], ["M9", 376.992, 105],
  ["M9", 31.392, 155], ["M9", 74.592, 155], ["M9", 117.792, 155], ["M9", 160.992, 155], ["M9", 204.192, 155], ["M9", 247.392, 155], ["M9", 290.592, 155], ["M9", 333.792, 155], ["M9", 376.992, 155],
  ["M9", 31.392, 205], ["M9", 74.592, 205], ["M9", 117.792, 205], ["M9", 160.992, 205], ["M9", 204.192, 205], ["M9", 247.392, 205], ["M9", 290.592, 205], ["M9", 333.792, 205], ["M9", 376.992, 205],
  ["M9", 31.392, 255], ["M9", 74.592, 255], ["M9", 117.792, 255], ["M9", 160.992, 255], ["M9", 204.192, 255], ["M9", 247.392, 255], ["M9", 290.592, 255], ["M9", 333.792, 255], ["M9", 376.992, 255],
]
sources.VDD_MON = [["M9", 199.808, 125.376]]
# power of each partition at its own workload (runs r026 and r027)
macro_mw.cre_lane = 37.3
macro_mw.cre_link = 78.3
