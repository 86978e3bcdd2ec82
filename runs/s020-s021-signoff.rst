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

s021: make signoff of commit a4c9c75, stopped by a full disk
-------------------------------------------------------------

A clean clone of commit a4c9c75, release 2.0's layout commit, ran ``make
signoff THREADS=4`` with an empty build and an empty HOME, started 15
minutes into the session. It rebuilt releases 1.0 to 1.2 and the grade (the
grade's lane, link and top DEFs equal to the working build's byte for
byte), and the whole runs gave::

    SIGNOFF OPEN cre_lane_1500 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; ...
    SIGNOFF OPEN cre_link_1500 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; ...
    SIGNOFF OPEN cre_1500 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; ...

with electrical, slack, IR and, at the top, ``[frozen]`` passing at every
level. The own checks then passed the floorplan, SLVT and four-state reset
checks, and the lane's scan shift failed to compile::

    fatal error: error writing to /tmp/cccNlTK0.s: No space left on device

The machine's disk was full with the build trees of earlier clean runs.
They were removed, and the run was made again from a new clone (s022). The
run is recorded as failed; it ended with exit 2 after 63 min (3,790 s).
