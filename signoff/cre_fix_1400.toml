# Release 2.3's tile at the 1.40 GHz rate: its layout, timed at a 714 ps
# period against the specification's limits
include = "signoff/cre.limits.toml"
design = "designs/cre_fix_1400.json"

[files]
synth = "build/r2.3/cre/synth/cre.v"
def = "build/r2.3/cre/final/cre.def"
gds = "build/r2.3/cre/final/cre.gds"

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
vars = { CORE_PERIOD = "714" }

[[mode]]
name = "shift"
sdc = ["constraints/cre.sdc"]
vars = { CORE_PERIOD = "714" }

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
lef = "build/r2.3/cre_link/views/cre_link.lef"
gds = "build/r2.3/cre_link/final/cre_link.gds"
lib = { slow = "build/r2.3/cre_link/views/cre_link_ss.lib", typical = "build/r2.3/cre_link/views/cre_link_tt.lib", fast = "build/r2.3/cre_link/views/cre_link_ff.lib" }
report = "build/signoff/cre_link_fix_1400/report.json"

[[macro]]
name = "cre_lane"
lef = "build/r2.3/cre_lane/views/cre_lane.lef"
gds = "build/r2.3/cre_lane/final/cre_lane.gds"
lib = { slow = "build/r2.3/cre_lane/views/cre_lane_ss.lib", typical = "build/r2.3/cre_lane/views/cre_lane_tt.lib", fast = "build/r2.3/cre_lane/views/cre_lane_ff.lib" }
report = "build/signoff/cre_lane_fix_1400/report.json"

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


# response bits that carry no meaning here
[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "SLVERR (10) and DECERR (11) both set bit 1 and are handled alike, and OKAY and EXOKAY both leave it clear, so bit 0 decides nothing"


[power]
# Generated by scripts/bumps.py from build/cre/floorplan/cre.def: 9 x 6 bumps at a 40 um pitch, pads of 20 um, die 365.040 x 243.540 um.
# VDD and VSS alternate, and the site over the monitor is VDD_MON's. Each line is one bump (54 in all), fed on the M9 straps under its pad.
sources.VDD = [
  ["M9", 62.42, 10.824], ["M9", 62.42, 12.424], ["M9", 62.42, 14.024], ["M9", 62.42, 15.624], ["M9", 62.42, 17.224], ["M9", 62.42, 18.824], ["M9", 62.42, 20.424], ["M9", 62.42, 22.024], ["M9", 62.42, 23.624], ["M9", 62.42, 25.224], ["M9", 62.42, 26.824], ["M9", 62.42, 28.424],
  ["M9", 148.82, 10.824], ["M9", 148.82, 12.424], ["M9", 148.82, 14.024], ["M9", 148.82, 15.624], ["M9", 148.82, 17.224], ["M9", 148.82, 18.824], ["M9", 148.82, 20.424], ["M9", 148.82, 22.024], ["M9", 148.82, 23.624], ["M9", 148.82, 25.224], ["M9", 148.82, 26.824], ["M9", 148.82, 28.424], ["M9", 138.02, 10.824], ["M9", 138.02, 12.424], ["M9", 138.02, 14.024], ["M9", 138.02, 15.624], ["M9", 138.02, 17.224], ["M9", 138.02, 18.824], ["M9", 138.02, 20.424], ["M9", 138.02, 22.024], ["M9", 138.02, 23.624], ["M9", 138.02, 25.224], ["M9", 138.02, 26.824], ["M9", 138.02, 28.424],
  ["M9", 224.42, 10.824], ["M9", 224.42, 12.424], ["M9", 224.42, 14.024], ["M9", 224.42, 15.624], ["M9", 224.42, 17.224], ["M9", 224.42, 18.824], ["M9", 224.42, 20.424], ["M9", 224.42, 22.024], ["M9", 224.42, 23.624], ["M9", 224.42, 25.224], ["M9", 224.42, 26.824], ["M9", 224.42, 28.424], ["M9", 213.62, 10.824], ["M9", 213.62, 12.424], ["M9", 213.62, 14.024], ["M9", 213.62, 15.624], ["M9", 213.62, 17.224], ["M9", 213.62, 18.824], ["M9", 213.62, 20.424], ["M9", 213.62, 22.024], ["M9", 213.62, 23.624], ["M9", 213.62, 25.224], ["M9", 213.62, 26.824], ["M9", 213.62, 28.424],
  ["M9", 310.82, 10.824], ["M9", 310.82, 12.424], ["M9", 310.82, 14.024], ["M9", 310.82, 15.624], ["M9", 310.82, 17.224], ["M9", 310.82, 18.824], ["M9", 310.82, 20.424], ["M9", 310.82, 22.024], ["M9", 310.82, 23.624], ["M9", 310.82, 25.224], ["M9", 310.82, 26.824], ["M9", 310.82, 28.424], ["M9", 300.02, 10.824], ["M9", 300.02, 12.424], ["M9", 300.02, 14.024], ["M9", 300.02, 15.624], ["M9", 300.02, 17.224], ["M9", 300.02, 18.824], ["M9", 300.02, 20.424], ["M9", 300.02, 22.024], ["M9", 300.02, 23.624], ["M9", 300.02, 25.224], ["M9", 300.02, 26.824], ["M9", 300.02, 28.424],
  ["M9", 30.02, 50.824], ["M9", 30.02, 52.424], ["M9", 30.02, 54.024], ["M9", 30.02, 55.624], ["M9", 30.02, 57.224], ["M9", 30.02, 58.824], ["M9", 30.02, 60.424], ["M9", 30.02, 62.024], ["M9", 30.02, 63.624], ["M9", 30.02, 65.224], ["M9", 30.02, 66.824], ["M9", 30.02, 68.424], ["M9", 19.22, 50.824], ["M9", 19.22, 52.424], ["M9", 19.22, 54.024], ["M9", 19.22, 55.624], ["M9", 19.22, 57.224], ["M9", 19.22, 58.824], ["M9", 19.22, 60.424], ["M9", 19.22, 62.024], ["M9", 19.22, 63.624], ["M9", 19.22, 65.224], ["M9", 19.22, 66.824], ["M9", 19.22, 68.424],
  ["M9", 105.62, 50.824], ["M9", 105.62, 52.424], ["M9", 105.62, 54.024], ["M9", 105.62, 55.624], ["M9", 105.62, 57.224], ["M9", 105.62, 58.824], ["M9", 105.62, 60.424], ["M9", 105.62, 62.024], ["M9", 105.62, 63.624], ["M9", 105.62, 65.224], ["M9", 105.62, 66.824], ["M9", 105.62, 68.424], ["M9", 94.82, 50.824], ["M9", 94.82, 52.424], ["M9", 94.82, 54.024], ["M9", 94.82, 55.624], ["M9", 94.82, 57.224], ["M9", 94.82, 58.824], ["M9", 94.82, 60.424], ["M9", 94.82, 62.024], ["M9", 94.82, 63.624], ["M9", 94.82, 65.224], ["M9", 94.82, 66.824], ["M9", 94.82, 68.424],
  ["M9", 181.22, 50.824], ["M9", 181.22, 52.424], ["M9", 181.22, 54.024], ["M9", 181.22, 55.624], ["M9", 181.22, 57.224], ["M9", 181.22, 58.824], ["M9", 181.22, 60.424], ["M9", 181.22, 62.024], ["M9", 181.22, 63.624], ["M9", 181.22, 65.224], ["M9", 181.22, 66.824], ["M9", 181.22, 68.424],
  ["M9", 267.62, 50.824], ["M9", 267.62, 52.424], ["M9", 267.62, 54.024], ["M9", 267.62, 55.624], ["M9", 267.62, 57.224], ["M9", 267.62, 58.824], ["M9", 267.62, 60.424], ["M9", 267.62, 62.024], ["M9", 267.62, 63.624], ["M9", 267.62, 65.224], ["M9", 267.62, 66.824], ["M9", 267.62, 68.424], ["M9", 256.82, 50.824], ["M9", 256.82, 52.424], ["M9", 256.82, 54.024], ["M9", 256.82, 55.624], ["M9", 256.82, 57.224], ["M9", 256.82, 58.824], ["M9", 256.82, 60.424], ["M9", 256.82, 62.024], ["M9", 256.82, 63.624], ["M9", 256.82, 65.224], ["M9", 256.82, 66.824], ["M9", 256.82, 68.424],
  ["M9", 343.22, 50.824], ["M9", 343.22, 52.424], ["M9", 343.22, 54.024], ["M9", 343.22, 55.624], ["M9", 343.22, 57.224], ["M9", 343.22, 58.824], ["M9", 343.22, 60.424], ["M9", 343.22, 62.024], ["M9", 343.22, 63.624], ["M9", 343.22, 65.224], ["M9", 343.22, 66.824], ["M9", 343.22, 68.424],
  ["M9", 62.42, 90.824], ["M9", 62.42, 92.424], ["M9", 62.42, 94.024], ["M9", 62.42, 95.624], ["M9", 62.42, 97.224], ["M9", 62.42, 98.824], ["M9", 62.42, 100.424], ["M9", 62.42, 102.024], ["M9", 62.42, 103.624], ["M9", 62.42, 105.224], ["M9", 62.42, 106.824], ["M9", 62.42, 108.424],
  ["M9", 148.82, 90.824], ["M9", 148.82, 92.424], ["M9", 148.82, 94.024], ["M9", 148.82, 95.624], ["M9", 148.82, 97.224], ["M9", 148.82, 98.824], ["M9", 148.82, 100.424], ["M9", 148.82, 102.024], ["M9", 148.82, 103.624], ["M9", 148.82, 105.224], ["M9", 148.82, 106.824], ["M9", 148.82, 108.424], ["M9", 138.02, 90.824], ["M9", 138.02, 92.424], ["M9", 138.02, 94.024], ["M9", 138.02, 95.624], ["M9", 138.02, 97.224], ["M9", 138.02, 98.824], ["M9", 138.02, 100.424], ["M9", 138.02, 102.024], ["M9", 138.02, 103.624], ["M9", 138.02, 105.224], ["M9", 138.02, 106.824], ["M9", 138.02, 108.424],
  ["M9", 224.42, 90.824], ["M9", 224.42, 92.424], ["M9", 224.42, 94.024], ["M9", 224.42, 95.624], ["M9", 224.42, 97.224], ["M9", 224.42, 98.824], ["M9", 224.42, 100.424], ["M9", 224.42, 102.024], ["M9", 224.42, 103.624], ["M9", 224.42, 105.224], ["M9", 224.42, 106.824], ["M9", 224.42, 108.424], ["M9", 213.62, 90.824], ["M9", 213.62, 92.424], ["M9", 213.62, 94.024], ["M9", 213.62, 95.624], ["M9", 213.62, 97.224], ["M9", 213.62, 98.824], ["M9", 213.62, 100.424], ["M9", 213.62, 102.024], ["M9", 213.62, 103.624], ["M9", 213.62, 105.224], ["M9", 213.62, 106.824], ["M9", 213.62, 108.424],
  ["M9", 310.82, 90.824], ["M9", 310.82, 92.424], ["M9", 310.82, 94.024], ["M9", 310.82, 95.624], ["M9", 310.82, 97.224], ["M9", 310.82, 98.824], ["M9", 310.82, 100.424], ["M9", 310.82, 102.024], ["M9", 310.82, 103.624], ["M9", 310.82, 105.224], ["M9", 310.82, 106.824], ["M9", 310.82, 108.424], ["M9", 300.02, 90.824], ["M9", 300.02, 92.424], ["M9", 300.02, 94.024], ["M9", 300.02, 95.624], ["M9", 300.02, 97.224], ["M9", 300.02, 98.824], ["M9", 300.02, 100.424], ["M9", 300.02, 102.024], ["M9", 300.02, 103.624], ["M9", 300.02, 105.224], ["M9", 300.02, 106.824], ["M9", 300.02, 108.424],
  ["M9", 30.02, 130.824], ["M9", 30.02, 132.424], ["M9", 30.02, 134.024], ["M9", 30.02, 135.624], ["M9", 30.02, 137.224], ["M9", 30.02, 138.824], ["M9", 30.02, 140.424], ["M9", 30.02, 142.024], ["M9", 30.02, 143.624], ["M9", 30.02, 145.224], ["M9", 30.02, 146.824], ["M9", 30.02, 148.424], ["M9", 19.22, 130.824], ["M9", 19.22, 132.424], ["M9", 19.22, 134.024], ["M9", 19.22, 135.624], ["M9", 19.22, 137.224], ["M9", 19.22, 138.824], ["M9", 19.22, 140.424], ["M9", 19.22, 142.024], ["M9", 19.22, 143.624], ["M9", 19.22, 145.224], ["M9", 19.22, 146.824], ["M9", 19.22, 148.424],
  ["M9", 105.62, 130.824], ["M9", 105.62, 132.424], ["M9", 105.62, 134.024], ["M9", 105.62, 135.624], ["M9", 105.62, 137.224], ["M9", 105.62, 138.824], ["M9", 105.62, 140.424], ["M9", 105.62, 142.024], ["M9", 105.62, 143.624], ["M9", 105.62, 145.224], ["M9", 105.62, 146.824], ["M9", 105.62, 148.424], ["M9", 94.82, 130.824], ["M9", 94.82, 132.424], ["M9", 94.82, 134.024], ["M9", 94.82, 135.624], ["M9", 94.82, 137.224], ["M9", 94.82, 138.824], ["M9", 94.82, 140.424], ["M9", 94.82, 142.024], ["M9", 94.82, 143.624], ["M9", 94.82, 145.224], ["M9", 94.82, 146.824], ["M9", 94.82, 148.424],
  ["M9", 181.22, 130.824], ["M9", 181.22, 132.424], ["M9", 181.22, 134.024], ["M9", 181.22, 135.624], ["M9", 181.22, 137.224], ["M9", 181.22, 138.824], ["M9", 181.22, 140.424], ["M9", 181.22, 142.024], ["M9", 181.22, 143.624], ["M9", 181.22, 145.224], ["M9", 181.22, 146.824], ["M9", 181.22, 148.424],
  ["M9", 267.62, 130.824], ["M9", 267.62, 132.424], ["M9", 267.62, 134.024], ["M9", 267.62, 135.624], ["M9", 267.62, 137.224], ["M9", 267.62, 138.824], ["M9", 267.62, 140.424], ["M9", 267.62, 142.024], ["M9", 267.62, 143.624], ["M9", 267.62, 145.224], ["M9", 267.62, 146.824], ["M9", 267.62, 148.424], ["M9", 256.82, 130.824], ["M9", 256.82, 132.424], ["M9", 256.82, 134.024], ["M9", 256.82, 135.624], ["M9", 256.82, 137.224], ["M9", 256.82, 138.824], ["M9", 256.82, 140.424], ["M9", 256.82, 142.024], ["M9", 256.82, 143.624], ["M9", 256.82, 145.224], ["M9", 256.82, 146.824], ["M9", 256.82, 148.424],
  ["M9", 343.22, 130.824], ["M9", 343.22, 132.424], ["M9", 343.22, 134.024], ["M9", 343.22, 135.624], ["M9", 343.22, 137.224], ["M9", 343.22, 138.824], ["M9", 343.22, 140.424], ["M9", 343.22, 142.024], ["M9", 343.22, 143.624], ["M9", 343.22, 145.224], ["M9", 343.22, 146.824], ["M9", 343.22, 148.424],
  ["M9", 62.42, 170.824], ["M9", 62.42, 172.424], ["M9", 62.42, 174.024], ["M9", 62.42, 175.624], ["M9", 62.42, 177.224], ["M9", 62.42, 178.824], ["M9", 62.42, 180.424], ["M9", 62.42, 182.024], ["M9", 62.42, 183.624], ["M9", 62.42, 185.224], ["M9", 62.42, 186.824], ["M9", 62.42, 188.424],
  ["M9", 148.82, 170.824], ["M9", 148.82, 172.424], ["M9", 148.82, 174.024], ["M9", 148.82, 175.624], ["M9", 148.82, 177.224], ["M9", 148.82, 178.824], ["M9", 148.82, 180.424], ["M9", 148.82, 182.024], ["M9", 148.82, 183.624], ["M9", 148.82, 185.224], ["M9", 148.82, 186.824], ["M9", 148.82, 188.424], ["M9", 138.02, 170.824], ["M9", 138.02, 172.424], ["M9", 138.02, 174.024], ["M9", 138.02, 175.624], ["M9", 138.02, 177.224], ["M9", 138.02, 178.824], ["M9", 138.02, 180.424], ["M9", 138.02, 182.024], ["M9", 138.02, 183.624], ["M9", 138.02, 185.224], ["M9", 138.02, 186.824], ["M9", 138.02, 188.424],
  ["M9", 224.42, 170.824], ["M9", 224.42, 172.424], ["M9", 224.42, 174.024], ["M9", 224.42, 175.624], ["M9", 224.42, 177.224], ["M9", 224.42, 178.824], ["M9", 224.42, 180.424], ["M9", 224.42, 182.024], ["M9", 224.42, 183.624], ["M9", 224.42, 185.224], ["M9", 224.42, 186.824], ["M9", 224.42, 188.424], ["M9", 213.62, 170.824], ["M9", 213.62, 172.424], ["M9", 213.62, 174.024], ["M9", 213.62, 175.624], ["M9", 213.62, 177.224], ["M9", 213.62, 178.824], ["M9", 213.62, 180.424], ["M9", 213.62, 182.024], ["M9", 213.62, 183.624], ["M9", 213.62, 185.224], ["M9", 213.62, 186.824], ["M9", 213.62, 188.424],
  ["M9", 310.82, 170.824], ["M9", 310.82, 172.424], ["M9", 310.82, 174.024], ["M9", 310.82, 175.624], ["M9", 310.82, 177.224], ["M9", 310.82, 178.824], ["M9", 310.82, 180.424], ["M9", 310.82, 182.024], ["M9", 310.82, 183.624], ["M9", 310.82, 185.224], ["M9", 310.82, 186.824], ["M9", 310.82, 188.424], ["M9", 300.02, 170.824], ["M9", 300.02, 172.424], ["M9", 300.02, 174.024], ["M9", 300.02, 175.624], ["M9", 300.02, 177.224], ["M9", 300.02, 178.824], ["M9", 300.02, 180.424], ["M9", 300.02, 182.024], ["M9", 300.02, 183.624], ["M9", 300.02, 185.224], ["M9", 300.02, 186.824], ["M9", 300.02, 188.424],
  ["M9", 30.02, 210.824], ["M9", 30.02, 212.424], ["M9", 30.02, 214.024], ["M9", 30.02, 215.624], ["M9", 30.02, 217.224], ["M9", 30.02, 218.824], ["M9", 30.02, 220.424], ["M9", 30.02, 222.024], ["M9", 30.02, 223.624], ["M9", 30.02, 225.224], ["M9", 30.02, 226.824], ["M9", 30.02, 228.424], ["M9", 19.22, 210.824], ["M9", 19.22, 212.424], ["M9", 19.22, 214.024], ["M9", 19.22, 215.624], ["M9", 19.22, 217.224], ["M9", 19.22, 218.824], ["M9", 19.22, 220.424], ["M9", 19.22, 222.024], ["M9", 19.22, 223.624], ["M9", 19.22, 225.224], ["M9", 19.22, 226.824], ["M9", 19.22, 228.424],
  ["M9", 105.62, 210.824], ["M9", 105.62, 212.424], ["M9", 105.62, 214.024], ["M9", 105.62, 215.624], ["M9", 105.62, 217.224], ["M9", 105.62, 218.824], ["M9", 105.62, 220.424], ["M9", 105.62, 222.024], ["M9", 105.62, 223.624], ["M9", 105.62, 225.224], ["M9", 105.62, 226.824], ["M9", 105.62, 228.424], ["M9", 94.82, 210.824], ["M9", 94.82, 212.424], ["M9", 94.82, 214.024], ["M9", 94.82, 215.624], ["M9", 94.82, 217.224], ["M9", 94.82, 218.824], ["M9", 94.82, 220.424], ["M9", 94.82, 222.024], ["M9", 94.82, 223.624], ["M9", 94.82, 225.224], ["M9", 94.82, 226.824], ["M9", 94.82, 228.424],
  ["M9", 181.22, 210.824], ["M9", 181.22, 212.424], ["M9", 181.22, 214.024], ["M9", 181.22, 215.624], ["M9", 181.22, 217.224], ["M9", 181.22, 218.824], ["M9", 181.22, 220.424], ["M9", 181.22, 222.024], ["M9", 181.22, 223.624], ["M9", 181.22, 225.224], ["M9", 181.22, 226.824], ["M9", 181.22, 228.424],
  ["M9", 267.62, 210.824], ["M9", 267.62, 212.424], ["M9", 267.62, 214.024], ["M9", 267.62, 215.624], ["M9", 267.62, 217.224], ["M9", 267.62, 218.824], ["M9", 267.62, 220.424], ["M9", 267.62, 222.024], ["M9", 267.62, 223.624], ["M9", 267.62, 225.224], ["M9", 267.62, 226.824], ["M9", 267.62, 228.424], ["M9", 256.82, 210.824], ["M9", 256.82, 212.424], ["M9", 256.82, 214.024], ["M9", 256.82, 215.624], ["M9", 256.82, 217.224], ["M9", 256.82, 218.824], ["M9", 256.82, 220.424], ["M9", 256.82, 222.024], ["M9", 256.82, 223.624], ["M9", 256.82, 225.224], ["M9", 256.82, 226.824], ["M9", 256.82, 228.424],
  ["M9", 343.22, 210.824], ["M9", 343.22, 212.424], ["M9", 343.22, 214.024], ["M9", 343.22, 215.624], ["M9", 343.22, 217.224], ["M9", 343.22, 218.824], ["M9", 343.22, 220.424], ["M9", 343.22, 222.024], ["M9", 343.22, 223.624], ["M9", 343.22, 225.224], ["M9", 343.22, 226.824], ["M9", 343.22, 228.424],
]
sources.VSS = [
  ["M9", 21.82, 10.824], ["M9", 21.82, 12.424], ["M9", 21.82, 14.024], ["M9", 21.82, 15.624], ["M9", 21.82, 17.224], ["M9", 21.82, 18.824], ["M9", 21.82, 20.424], ["M9", 21.82, 22.024], ["M9", 21.82, 23.624], ["M9", 21.82, 25.224], ["M9", 21.82, 26.824], ["M9", 21.82, 28.424],
  ["M9", 108.22, 10.824], ["M9", 108.22, 12.424], ["M9", 108.22, 14.024], ["M9", 108.22, 15.624], ["M9", 108.22, 17.224], ["M9", 108.22, 18.824], ["M9", 108.22, 20.424], ["M9", 108.22, 22.024], ["M9", 108.22, 23.624], ["M9", 108.22, 25.224], ["M9", 108.22, 26.824], ["M9", 108.22, 28.424], ["M9", 97.42, 10.824], ["M9", 97.42, 12.424], ["M9", 97.42, 14.024], ["M9", 97.42, 15.624], ["M9", 97.42, 17.224], ["M9", 97.42, 18.824], ["M9", 97.42, 20.424], ["M9", 97.42, 22.024], ["M9", 97.42, 23.624], ["M9", 97.42, 25.224], ["M9", 97.42, 26.824], ["M9", 97.42, 28.424],
  ["M9", 183.82, 10.824], ["M9", 183.82, 12.424], ["M9", 183.82, 14.024], ["M9", 183.82, 15.624], ["M9", 183.82, 17.224], ["M9", 183.82, 18.824], ["M9", 183.82, 20.424], ["M9", 183.82, 22.024], ["M9", 183.82, 23.624], ["M9", 183.82, 25.224], ["M9", 183.82, 26.824], ["M9", 183.82, 28.424],
  ["M9", 270.22, 10.824], ["M9", 270.22, 12.424], ["M9", 270.22, 14.024], ["M9", 270.22, 15.624], ["M9", 270.22, 17.224], ["M9", 270.22, 18.824], ["M9", 270.22, 20.424], ["M9", 270.22, 22.024], ["M9", 270.22, 23.624], ["M9", 270.22, 25.224], ["M9", 270.22, 26.824], ["M9", 270.22, 28.424], ["M9", 259.42, 10.824], ["M9", 259.42, 12.424], ["M9", 259.42, 14.024], ["M9", 259.42, 15.624], ["M9", 259.42, 17.224], ["M9", 259.42, 18.824], ["M9", 259.42, 20.424], ["M9", 259.42, 22.024], ["M9", 259.42, 23.624], ["M9", 259.42, 25.224], ["M9", 259.42, 26.824], ["M9", 259.42, 28.424],
  ["M9", 345.82, 10.824], ["M9", 345.82, 12.424], ["M9", 345.82, 14.024], ["M9", 345.82, 15.624], ["M9", 345.82, 17.224], ["M9", 345.82, 18.824], ["M9", 345.82, 20.424], ["M9", 345.82, 22.024], ["M9", 345.82, 23.624], ["M9", 345.82, 25.224], ["M9", 345.82, 26.824], ["M9", 345.82, 28.424], ["M9", 335.02, 10.824], ["M9", 335.02, 12.424], ["M9", 335.02, 14.024], ["M9", 335.02, 15.624], ["M9", 335.02, 17.224], ["M9", 335.02, 18.824], ["M9", 335.02, 20.424], ["M9", 335.02, 22.024], ["M9", 335.02, 23.624], ["M9", 335.02, 25.224], ["M9", 335.02, 26.824], ["M9", 335.02, 28.424],
  ["M9", 65.02, 50.824], ["M9", 65.02, 52.424], ["M9", 65.02, 54.024], ["M9", 65.02, 55.624], ["M9", 65.02, 57.224], ["M9", 65.02, 58.824], ["M9", 65.02, 60.424], ["M9", 65.02, 62.024], ["M9", 65.02, 63.624], ["M9", 65.02, 65.224], ["M9", 65.02, 66.824], ["M9", 65.02, 68.424], ["M9", 54.22, 50.824], ["M9", 54.22, 52.424], ["M9", 54.22, 54.024], ["M9", 54.22, 55.624], ["M9", 54.22, 57.224], ["M9", 54.22, 58.824], ["M9", 54.22, 60.424], ["M9", 54.22, 62.024], ["M9", 54.22, 63.624], ["M9", 54.22, 65.224], ["M9", 54.22, 66.824], ["M9", 54.22, 68.424],
  ["M9", 151.42, 50.824], ["M9", 151.42, 52.424], ["M9", 151.42, 54.024], ["M9", 151.42, 55.624], ["M9", 151.42, 57.224], ["M9", 151.42, 58.824], ["M9", 151.42, 60.424], ["M9", 151.42, 62.024], ["M9", 151.42, 63.624], ["M9", 151.42, 65.224], ["M9", 151.42, 66.824], ["M9", 151.42, 68.424], ["M9", 140.62, 50.824], ["M9", 140.62, 52.424], ["M9", 140.62, 54.024], ["M9", 140.62, 55.624], ["M9", 140.62, 57.224], ["M9", 140.62, 58.824], ["M9", 140.62, 60.424], ["M9", 140.62, 62.024], ["M9", 140.62, 63.624], ["M9", 140.62, 65.224], ["M9", 140.62, 66.824], ["M9", 140.62, 68.424],
  ["M9", 227.02, 50.824], ["M9", 227.02, 52.424], ["M9", 227.02, 54.024], ["M9", 227.02, 55.624], ["M9", 227.02, 57.224], ["M9", 227.02, 58.824], ["M9", 227.02, 60.424], ["M9", 227.02, 62.024], ["M9", 227.02, 63.624], ["M9", 227.02, 65.224], ["M9", 227.02, 66.824], ["M9", 227.02, 68.424], ["M9", 216.22, 50.824], ["M9", 216.22, 52.424], ["M9", 216.22, 54.024], ["M9", 216.22, 55.624], ["M9", 216.22, 57.224], ["M9", 216.22, 58.824], ["M9", 216.22, 60.424], ["M9", 216.22, 62.024], ["M9", 216.22, 63.624], ["M9", 216.22, 65.224], ["M9", 216.22, 66.824], ["M9", 216.22, 68.424],
  ["M9", 302.62, 50.824], ["M9", 302.62, 52.424], ["M9", 302.62, 54.024], ["M9", 302.62, 55.624], ["M9", 302.62, 57.224], ["M9", 302.62, 58.824], ["M9", 302.62, 60.424], ["M9", 302.62, 62.024], ["M9", 302.62, 63.624], ["M9", 302.62, 65.224], ["M9", 302.62, 66.824], ["M9", 302.62, 68.424],
  ["M9", 21.82, 90.824], ["M9", 21.82, 92.424], ["M9", 21.82, 94.024], ["M9", 21.82, 95.624], ["M9", 21.82, 97.224], ["M9", 21.82, 98.824], ["M9", 21.82, 100.424], ["M9", 21.82, 102.024], ["M9", 21.82, 103.624], ["M9", 21.82, 105.224], ["M9", 21.82, 106.824], ["M9", 21.82, 108.424],
  ["M9", 108.22, 90.824], ["M9", 108.22, 92.424], ["M9", 108.22, 94.024], ["M9", 108.22, 95.624], ["M9", 108.22, 97.224], ["M9", 108.22, 98.824], ["M9", 108.22, 100.424], ["M9", 108.22, 102.024], ["M9", 108.22, 103.624], ["M9", 108.22, 105.224], ["M9", 108.22, 106.824], ["M9", 108.22, 108.424], ["M9", 97.42, 90.824], ["M9", 97.42, 92.424], ["M9", 97.42, 94.024], ["M9", 97.42, 95.624], ["M9", 97.42, 97.224], ["M9", 97.42, 98.824], ["M9", 97.42, 100.424], ["M9", 97.42, 102.024], ["M9", 97.42, 103.624], ["M9", 97.42, 105.224], ["M9", 97.42, 106.824], ["M9", 97.42, 108.424],
  ["M9", 270.22, 90.824], ["M9", 270.22, 92.424], ["M9", 270.22, 94.024], ["M9", 270.22, 95.624], ["M9", 270.22, 97.224], ["M9", 270.22, 98.824], ["M9", 270.22, 100.424], ["M9", 270.22, 102.024], ["M9", 270.22, 103.624], ["M9", 270.22, 105.224], ["M9", 270.22, 106.824], ["M9", 270.22, 108.424], ["M9", 259.42, 90.824], ["M9", 259.42, 92.424], ["M9", 259.42, 94.024], ["M9", 259.42, 95.624], ["M9", 259.42, 97.224], ["M9", 259.42, 98.824], ["M9", 259.42, 100.424], ["M9", 259.42, 102.024], ["M9", 259.42, 103.624], ["M9", 259.42, 105.224], ["M9", 259.42, 106.824], ["M9", 259.42, 108.424],
  ["M9", 345.82, 90.824], ["M9", 345.82, 92.424], ["M9", 345.82, 94.024], ["M9", 345.82, 95.624], ["M9", 345.82, 97.224], ["M9", 345.82, 98.824], ["M9", 345.82, 100.424], ["M9", 345.82, 102.024], ["M9", 345.82, 103.624], ["M9", 345.82, 105.224], ["M9", 345.82, 106.824], ["M9", 345.82, 108.424], ["M9", 335.02, 90.824], ["M9", 335.02, 92.424], ["M9", 335.02, 94.024], ["M9", 335.02, 95.624], ["M9", 335.02, 97.224], ["M9", 335.02, 98.824], ["M9", 335.02, 100.424], ["M9", 335.02, 102.024], ["M9", 335.02, 103.624], ["M9", 335.02, 105.224], ["M9", 335.02, 106.824], ["M9", 335.02, 108.424],
  ["M9", 65.02, 130.824], ["M9", 65.02, 132.424], ["M9", 65.02, 134.024], ["M9", 65.02, 135.624], ["M9", 65.02, 137.224], ["M9", 65.02, 138.824], ["M9", 65.02, 140.424], ["M9", 65.02, 142.024], ["M9", 65.02, 143.624], ["M9", 65.02, 145.224], ["M9", 65.02, 146.824], ["M9", 65.02, 148.424], ["M9", 54.22, 130.824], ["M9", 54.22, 132.424], ["M9", 54.22, 134.024], ["M9", 54.22, 135.624], ["M9", 54.22, 137.224], ["M9", 54.22, 138.824], ["M9", 54.22, 140.424], ["M9", 54.22, 142.024], ["M9", 54.22, 143.624], ["M9", 54.22, 145.224], ["M9", 54.22, 146.824], ["M9", 54.22, 148.424],
  ["M9", 151.42, 130.824], ["M9", 151.42, 132.424], ["M9", 151.42, 134.024], ["M9", 151.42, 135.624], ["M9", 151.42, 137.224], ["M9", 151.42, 138.824], ["M9", 151.42, 140.424], ["M9", 151.42, 142.024], ["M9", 151.42, 143.624], ["M9", 151.42, 145.224], ["M9", 151.42, 146.824], ["M9", 151.42, 148.424], ["M9", 140.62, 130.824], ["M9", 140.62, 132.424], ["M9", 140.62, 134.024], ["M9", 140.62, 135.624], ["M9", 140.62, 137.224], ["M9", 140.62, 138.824], ["M9", 140.62, 140.424], ["M9", 140.62, 142.024], ["M9", 140.62, 143.624], ["M9", 140.62, 145.224], ["M9", 140.62, 146.824], ["M9", 140.62, 148.424],
  ["M9", 227.02, 130.824], ["M9", 227.02, 132.424], ["M9", 227.02, 134.024], ["M9", 227.02, 135.624], ["M9", 227.02, 137.224], ["M9", 227.02, 138.824], ["M9", 227.02, 140.424], ["M9", 227.02, 142.024], ["M9", 227.02, 143.624], ["M9", 227.02, 145.224], ["M9", 227.02, 146.824], ["M9", 227.02, 148.424], ["M9", 216.22, 130.824], ["M9", 216.22, 132.424], ["M9", 216.22, 134.024], ["M9", 216.22, 135.624], ["M9", 216.22, 137.224], ["M9", 216.22, 138.824], ["M9", 216.22, 140.424], ["M9", 216.22, 142.024], ["M9", 216.22, 143.624], ["M9", 216.22, 145.224], ["M9", 216.22, 146.824], ["M9", 216.22, 148.424],
  ["M9", 302.62, 130.824], ["M9", 302.62, 132.424], ["M9", 302.62, 134.024], ["M9", 302.62, 135.624], ["M9", 302.62, 137.224], ["M9", 302.62, 138.824], ["M9", 302.62, 140.424], ["M9", 302.62, 142.024], ["M9", 302.62, 143.624], ["M9", 302.62, 145.224], ["M9", 302.62, 146.824], ["M9", 302.62, 148.424],
  ["M9", 21.82, 170.824], ["M9", 21.82, 172.424], ["M9", 21.82, 174.024], ["M9", 21.82, 175.624], ["M9", 21.82, 177.224], ["M9", 21.82, 178.824], ["M9", 21.82, 180.424], ["M9", 21.82, 182.024], ["M9", 21.82, 183.624], ["M9", 21.82, 185.224], ["M9", 21.82, 186.824], ["M9", 21.82, 188.424],
  ["M9", 108.22, 170.824], ["M9", 108.22, 172.424], ["M9", 108.22, 174.024], ["M9", 108.22, 175.624], ["M9", 108.22, 177.224], ["M9", 108.22, 178.824], ["M9", 108.22, 180.424], ["M9", 108.22, 182.024], ["M9", 108.22, 183.624], ["M9", 108.22, 185.224], ["M9", 108.22, 186.824], ["M9", 108.22, 188.424], ["M9", 97.42, 170.824], ["M9", 97.42, 172.424], ["M9", 97.42, 174.024], ["M9", 97.42, 175.624], ["M9", 97.42, 177.224], ["M9", 97.42, 178.824], ["M9", 97.42, 180.424], ["M9", 97.42, 182.024], ["M9", 97.42, 183.624], ["M9", 97.42, 185.224], ["M9", 97.42, 186.824], ["M9", 97.42, 188.424],
  ["M9", 183.82, 170.824], ["M9", 183.82, 172.424], ["M9", 183.82, 174.024], ["M9", 183.82, 175.624], ["M9", 183.82, 177.224], ["M9", 183.82, 178.824], ["M9", 183.82, 180.424], ["M9", 183.82, 182.024], ["M9", 183.82, 183.624], ["M9", 183.82, 185.224], ["M9", 183.82, 186.824], ["M9", 183.82, 188.424],
  ["M9", 270.22, 170.824], ["M9", 270.22, 172.424], ["M9", 270.22, 174.024], ["M9", 270.22, 175.624], ["M9", 270.22, 177.224], ["M9", 270.22, 178.824], ["M9", 270.22, 180.424], ["M9", 270.22, 182.024], ["M9", 270.22, 183.624], ["M9", 270.22, 185.224], ["M9", 270.22, 186.824], ["M9", 270.22, 188.424], ["M9", 259.42, 170.824], ["M9", 259.42, 172.424], ["M9", 259.42, 174.024], ["M9", 259.42, 175.624], ["M9", 259.42, 177.224], ["M9", 259.42, 178.824], ["M9", 259.42, 180.424], ["M9", 259.42, 182.024], ["M9", 259.42, 183.624], ["M9", 259.42, 185.224], ["M9", 259.42, 186.824], ["M9", 259.42, 188.424],
  ["M9", 345.82, 170.824], ["M9", 345.82, 172.424], ["M9", 345.82, 174.024], ["M9", 345.82, 175.624], ["M9", 345.82, 177.224], ["M9", 345.82, 178.824], ["M9", 345.82, 180.424], ["M9", 345.82, 182.024], ["M9", 345.82, 183.624], ["M9", 345.82, 185.224], ["M9", 345.82, 186.824], ["M9", 345.82, 188.424], ["M9", 335.02, 170.824], ["M9", 335.02, 172.424], ["M9", 335.02, 174.024], ["M9", 335.02, 175.624], ["M9", 335.02, 177.224], ["M9", 335.02, 178.824], ["M9", 335.02, 180.424], ["M9", 335.02, 182.024], ["M9", 335.02, 183.624], ["M9", 335.02, 185.224], ["M9", 335.02, 186.824], ["M9", 335.02, 188.424],
  ["M9", 65.02, 210.824], ["M9", 65.02, 212.424], ["M9", 65.02, 214.024], ["M9", 65.02, 215.624], ["M9", 65.02, 217.224], ["M9", 65.02, 218.824], ["M9", 65.02, 220.424], ["M9", 65.02, 222.024], ["M9", 65.02, 223.624], ["M9", 65.02, 225.224], ["M9", 65.02, 226.824], ["M9", 65.02, 228.424], ["M9", 54.22, 210.824], ["M9", 54.22, 212.424], ["M9", 54.22, 214.024], ["M9", 54.22, 215.624], ["M9", 54.22, 217.224], ["M9", 54.22, 218.824], ["M9", 54.22, 220.424], ["M9", 54.22, 222.024], ["M9", 54.22, 223.624], ["M9", 54.22, 225.224], ["M9", 54.22, 226.824], ["M9", 54.22, 228.424],
  ["M9", 151.42, 210.824], ["M9", 151.42, 212.424], ["M9", 151.42, 214.024], ["M9", 151.42, 215.624], ["M9", 151.42, 217.224], ["M9", 151.42, 218.824], ["M9", 151.42, 220.424], ["M9", 151.42, 222.024], ["M9", 151.42, 223.624], ["M9", 151.42, 225.224], ["M9", 151.42, 226.824], ["M9", 151.42, 228.424], ["M9", 140.62, 210.824], ["M9", 140.62, 212.424], ["M9", 140.62, 214.024], ["M9", 140.62, 215.624], ["M9", 140.62, 217.224], ["M9", 140.62, 218.824], ["M9", 140.62, 220.424], ["M9", 140.62, 222.024], ["M9", 140.62, 223.624], ["M9", 140.62, 225.224], ["M9", 140.62, 226.824], ["M9", 140.62, 228.424],
  ["M9", 227.02, 210.824], ["M9", 227.02, 212.424], ["M9", 227.02, 214.024], ["M9", 227.02, 215.624], ["M9", 227.02, 217.224], ["M9", 227.02, 218.824], ["M9", 227.02, 220.424], ["M9", 227.02, 222.024], ["M9", 227.02, 223.624], ["M9", 227.02, 225.224], ["M9", 227.02, 226.824], ["M9", 227.02, 228.424], ["M9", 216.22, 210.824], ["M9", 216.22, 212.424], ["M9", 216.22, 214.024], ["M9", 216.22, 215.624], ["M9", 216.22, 217.224], ["M9", 216.22, 218.824], ["M9", 216.22, 220.424], ["M9", 216.22, 222.024], ["M9", 216.22, 223.624], ["M9", 216.22, 225.224], ["M9", 216.22, 226.824], ["M9", 216.22, 228.424],
  ["M9", 302.62, 210.824], ["M9", 302.62, 212.424], ["M9", 302.62, 214.024], ["M9", 302.62, 215.624], ["M9", 302.62, 217.224], ["M9", 302.62, 218.824], ["M9", 302.62, 220.424], ["M9", 302.62, 222.024], ["M9", 302.62, 223.624], ["M9", 302.62, 225.224], ["M9", 302.62, 226.824], ["M9", 302.62, 228.424],
]
sources.VDD_MON = [
  ["M9", 191.44, 92.424], ["M9", 191.44, 94.024], ["M9", 191.44, 95.624], ["M9", 191.44, 97.224], ["M9", 191.44, 98.824], ["M9", 191.44, 100.424], ["M9", 191.44, 102.024], ["M9", 191.44, 103.624], ["M9", 185.04, 92.424], ["M9", 185.04, 94.024], ["M9", 185.04, 95.624], ["M9", 185.04, 97.224], ["M9", 185.04, 98.824], ["M9", 185.04, 100.424], ["M9", 185.04, 102.024], ["M9", 185.04, 103.624], ["M9", 178.64, 92.424], ["M9", 178.64, 94.024], ["M9", 178.64, 95.624], ["M9", 178.64, 97.224], ["M9", 178.64, 98.824], ["M9", 178.64, 100.424], ["M9", 178.64, 102.024], ["M9", 178.64, 103.624],
]
# power of each partition of release 2.3 at its own workload at 714 ps,
# rounded up (run p006: 31.528 and 63.854 mW)
macro_mw.cre_lane = 31.6
macro_mw.cre_link = 63.9
