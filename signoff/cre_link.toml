include = "signoff/cre_link.limits.toml"
design = "designs/cre_link.json"

[files]
synth = "build/cre_link/synth/cre_link.v"
def = "build/cre_link/final/cre_link.def"
gds = "build/cre_link/final/cre_link.gds"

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

# inputs with no load
[[allow]]
what = "unread_input"
names = ["send_valid[0]", "send_valid[1]", "send_valid[2]"]
reason = "the four lanes run in lockstep and their send_valid bits are equal; the send port takes lane 3's, next to it, and the others are kept so the lanes stay identical blocks"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the link partition has no clock gate or reset bypass; the port is kept so every partition has the same test ports"
