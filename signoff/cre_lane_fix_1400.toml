# Release 2.3's lane at the 1.40 GHz rate: its layout, timed at a 714 ps
# period against the specification's limits
include = "signoff/cre_lane.limits.toml"
design = "designs/cre_lane_fix_1400.json"

[files]
synth = "build/r2.3/cre_lane/synth/cre_lane.v"
def = "build/r2.3/cre_lane/final/cre_lane.def"
gds = "build/r2.3/cre_lane/final/cre_lane.gds"

# port budgets in ns outside the partition, the same as at 666 ps, so the
# partition keeps 48 ps more inside
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.025, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/cre_lane.sdc"]
vars = { CORE_PERIOD = "714", INPUT_BUDGET = "400", OUTPUT_BUDGET = "400", INPUT_MINIMUM = "25" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_lane.sdc"]
vars = { CORE_PERIOD = "714", INPUT_BUDGET = "400", OUTPUT_BUDGET = "400", INPUT_MINIMUM = "25" }

# staging banks
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Shift mode comes first: test_mode opens the synchronizer's set and clear
# pins to rst_n, which then reaches the flops directly and is held inactive
# while shifting.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n through the set and clear pins of the partition's reset synchronizer; it is held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the top's synchronized core reset, timed on another clock tree, so it is taken as asynchronous here; only the partition's own two-flop synchronizer takes it, asserting at once and releasing after two edges of our clock"
