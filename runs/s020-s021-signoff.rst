s020 and s021: release 2.0's link again, and its make signoff
=============================================================

s020: cre_link_1500 on run r063
-------------------------------

A whole run with ``--record`` of ``cre_link_1500`` on run r063's link
(commit a4c9c75), alone on the machine but for the flow of s021's clean
build beside it, 968 s::

    PASS  electrical   13 of 13 items passed, 182 s
    PASS  slack        42 of 42 items passed, 188 s
    SIGNOFF OPEN cre_link_1500 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +15.4 ps and hold +8.8 ps, power 81.05 mW and cell area 8,000.3 um2,
all as in s019, and the figures it wrote to ``runs/signoff.csv`` equal
s019's. The electrical check, open in s019 on 11 slew pins of the scan
enable tree, passes. The four open checks are the locked testbench's
``reset_traffic`` run at 0.666 ns, listed in ``signoff/pending``.
Excerpt: ``runs/signoff/cre_link_1500_s020.txt``.

The lane and the top did not change (the link's views are equal byte for
byte to r061's), so their s019 runs stand.
