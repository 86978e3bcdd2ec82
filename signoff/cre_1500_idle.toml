# Power of release 2.0 at idle: the registers run from 9,150 to 10,550 ns
# (2,102 cycles of core_clk at 666 ps), after reset and configuration, with
# no descriptor queued, no step in flight and no valid on the ring, AXI4 or
# register ring ports. Run with --only power.
include = "signoff/cre_1500.toml"
name = "cre_1500_idle"

[power]
workload = "test=registers,period_ns=0.666"
from_ns = 9150
to_ns = 10550
