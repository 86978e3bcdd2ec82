# The 1.50 GHz speed grade of cre: the specification's limits of this level
# (signoff/cre.limits.toml) with core_clk's period in func at 0.666 ns in
# place of 0.714 ns, and one goal more: bench_ring_gbps at least 96.0, the
# grade's one flit per cycle at 1.50 GHz (64 bytes in 0.666 ns), beside the
# 89.6 of the specification's 1.40 GHz. Every other line is the same.
# cre: the engine's top level, with cre_link and four cre_lane as hardened blocks.
kind = "block"
kit = "asap7"
cells = 56000                  # twice the 28,000 estimate of the top's own cells

[limits]
ir_drop_pct = 2                # top share of the 3% on VDD and VSS; VDD_MON 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { droop_temp_monitor = 1.2 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Ring links to the west and east neighbor tiles, on core_clk
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# AXI4 manager to the tile scratchpad, on core_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

# Register ring, on reg_clk
[[timing.port]]
name = "reg_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_node_id*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_irq"
modes = ["func"]
output_ns = [0.0, 2.0]

# Sustained BF16 REDUCE_PUT workload of the top testbench: one flit per cycle
[[goal]]
figure = "bench_ring_gbps"
min = 89.6

# The grade's one flit per cycle at 1.50 GHz: 64 bytes in each 0.666 ns cycle
[[goal]]
figure = "bench_ring_gbps"
min = 96.0

# Outline at RTL freeze, from the utilization targets: lanes at 64% (4 x 9,644 um2),
# the link partition at 62% (23,454 um2 of its placed cells and SRAMs), the monitor
# with its 4 um keep-out (832 um2), the top's own cells (7,268 um2 after routing)
# at 60% in its strips, channels of about 8 um, 3:2. That fits in about 88,700 um2;
# the bound leaves about 3.5% for rows, tracks and partition steps.
[[goal]]
figure = "die_area_um2"
max = 92000
