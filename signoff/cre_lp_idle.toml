# Power of release 2.1 at idle, on the same window as release 2.0's
# (signoff/cre_1500_idle.toml). Run with --only power.
include = "signoff/cre_lp.toml"
name = "cre_lp_idle"

[power]
workload = "test=registers,period_ns=0.666"
from_ns = 9150
to_ns = 10550
