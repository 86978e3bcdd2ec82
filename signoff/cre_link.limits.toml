# cre_link: the link partition (ring ports, sequencer, descriptor and send queues).
# Port budgets of the partition are the team's and stand in its own configuration.
kind = "block"
kit = "asap7"
cells = 116000                 # twice the 58,000 estimate

[limits]
ir_drop_pct = 1                # partition share of the 3% on VDD and VSS

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_128x64 = 1.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]
