# The 1.50 GHz speed grade of cre_lane: the specification's limits of this level
# (signoff/cre_lane.limits.toml) with core_clk's period in func at 0.666 ns in
# place of 0.714 ns. Every other line is the same.
# cre_lane: the reduce lane partition, placed four times.
# Port budgets of the partition are the team's and stand in its own configuration.
kind = "block"
kit = "asap7"
cells = 112000                 # twice the 56,000 estimate

[limits]
ir_drop_pct = 1                # partition share of the 3% on VDD and VSS

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]
