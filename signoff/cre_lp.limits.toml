# Release 2.1 of cre: the 1.50 GHz grade's limits of this level
# (signoff/cre_1500.limits.toml), and a bound on the workload's power.
include = "signoff/cre_1500.limits.toml"

# Release 2.0's power_mw on the same workload at 666 ps, run s026, which
# release 2.1 must not exceed: 266.481 mW.
[[goal]]
figure = "power_mw"
max = 266.481
