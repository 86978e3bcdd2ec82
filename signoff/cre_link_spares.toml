# Release 1.2 of the link: the link of releases 1.0 and 1.1 with spare cells
# in free row room
include = "signoff/cre_link.limits.toml"
design = "designs/cre_link.json"

[files]
synth = "build/cre_link/synth/cre_link.v"
def = "build/r1.2/cre_link/final/cre_link.def"
gds = "build/r1.2/cre_link/final/cre_link.gds"

# The spares go into free room around locked cells, with only their tie
# nets routed, so everything of release 1.1 stays where it was.
[frozen]
start = "build/cre_link/final/cre_link.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare flops and clock gates are new cells, but with every input, the clock too, tied low they join no clock tree and no function until a metal-only fix connects them"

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
sdc = ["constraints/cre_link.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_link.sdc"]

# send queue; the kit ships only a stub model
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# descriptor queue; the kit ships only a stub model
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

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

# inputs with no load
[[allow]]
what = "unread_input"
names = ["send_valid[0]", "send_valid[1]", "send_valid[2]"]
reason = "the four lanes run in lockstep and their send_valid bits are equal; the send port takes lane 3's, next to it, and the others are kept so the lanes stay identical blocks"

# The stage's own targets: no cell of release 1.1 moved, resized or removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
