p001 and p002: power of releases 2.0 and 2.1 on the workload and at idle
=========================================================================

Both runs are sign-off's own power check, ``signoff run --only power`` with
an ``--out`` of its own, at the typical corner. The workload window is the
configuration's own (the whole ``test=workload`` run, 3,931 ns); the idle
window is 9,150 to 10,550 ns of ``test=registers`` at 0.666 ns, set in
``signoff/*_1500_idle.toml`` and ``signoff/*_lp_idle.toml``. Excerpts are in
``runs/power/``; the unit tables come from ``scripts/power_units.py`` on each
run's ``power/instances.tsv``.

p001: release 2.0
-----------------

On the layouts of commit a4c9c75 (the working build of s026's flow runs);
the workload figures equal those of s026 to the last digit
(``runs/signoff.csv``: 38.704, 81.0502 and 266.481 mW). The top's run read
the partitions' reports; the link's whole report of s024 was no longer in
the working build, so the link's ``--only power`` report stood in for it
there, which only names the macro. Logic power (mW):

======== ======== =======
level    workload idle
======== ======== =======
lane     11.945   7.935
link     37.044   25.189
top      28.381   24.176
tile     113.20   81.11
======== ======== =======

The largest units, workload and idle (mW): the lane's skid 3.82 and 3.45,
its clock tree 2.65 and 2.31; the link's receive port 9.08 and 9.19, clock
tree 7.16 and 7.16, send port 6.63 and 5.96; the top's AXI4 manager 16.71
and 16.53 (the W stations' FIFOs), clock tree 7.21 and 7.22. At idle the
tile drew 72% of its workload logic power, nearly all clock and sequential.
The power plan (doc/power.rst) starts from this run.

p002: release 2.1
-----------------

Workload from the whole runs s028 to s030, idle from the ``--only power``
runs of ``signoff/*_lp_idle.toml`` on the same layouts (commit 39e9cf6,
flow runs r074 and r075). The top's run holds the partitions at their own
workload power, 32.9 and 66.3 mW. ``scripts/power_targets.py`` on the six
reports::

    power targets: lane power_mw 32.821 against release 2.0's 38.704: pass
    power targets: link power_mw 66.204 against release 2.0's 81.050: pass
    power targets: top power_mw 207.121 against release 2.0's 266.481: pass
    power targets: tile logic on the workload 54.47 mW, at most 101.88 (51.9% below release 2.0's 113.20): pass
    power targets: tile logic at idle 16.22 mW, at most 28.30 (14.3% of release 2.0's workload figure): pass

The same script on p001's six reports passes each level's bound (equal,
read to three decimals) and fails both tile targets (0.0% below, 71.6% of
the workload figure), exit 1; it stops on a report without
``macro_power_mw``.

Units of release 2.1, workload and idle (mW): the lane's skid 0.03 at idle,
its free flit and beat registers 0.59 and 0.47, its clock tree 1.19 and
0.64; the link's send port 3.22 and 2.59, receive port 2.09 and 1.16, clock
tree 3.12 and 2.66; the top's AXI4 manager 1.61 and 1.39, clock tree 1.33
and 1.31.

======== ================ ================ =================
level    logic, workload  logic, idle      idle / 2.0's workload
======== ================ ================ =================
lane     11.945 -> 6.063  7.935 -> 1.241
link     37.044 -> 22.197 25.189 -> 8.072
top      28.381 -> 8.021  24.176 -> 3.182
tile     113.20 -> 54.47  81.11 -> 16.22   14.3%
======== ================ ================ =================

Against the plan's estimates (about 57 mW on the workload and 13 mW at
idle) the workload came out close and idle 3 mW higher, mostly the
registers that take pins and stayed on the free clock after r064.
