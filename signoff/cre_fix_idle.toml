# Power of release 2.3 at idle, on the same window as release 2.1's
# (signoff/cre_lp_idle.toml). Run with --only power.
include = "signoff/cre_fix.toml"
name = "cre_fix_idle"

[power]
workload = "test=registers,period_ns=0.666"
from_ns = 9150
to_ns = 10550
