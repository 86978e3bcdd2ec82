# Metal-only ECO run: release 1.1's change made with spares and metal alone
# on release 1.0's lane with release 1.2's spare plan
include = "signoff/cre_lane.limits.toml"
design = "designs/cre_lane_eco.json"

[files]
synth = "build/r1.1/cre_lane/synth/cre_lane.v"
def = "build/metal/cre_lane/final/cre_lane.def"
gds = "build/metal/cre_lane/final/cre_lane.gds"

# Every cell and filler of the lane with spares stays where it was; only
# wires and vias change.
[frozen]
start = "build/metal/spared/cre_lane/final/cre_lane.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# port budgets: every boundary is registered, 60% of the period outside
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.428]
output_ns = [0.0, 0.428]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/cre_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_lane.sdc"]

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

# The change adds, moves, resizes and removes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
