s020 to s022: release 2.0's link again, and its make signoff
============================================================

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

s022: make signoff of commit a4c9c75
------------------------------------

A new clean clone of commit a4c9c75 ran ``make signoff THREADS=4`` with an
empty build and an empty HOME, started 88 minutes into the session, alone
on the machine. It ended with exit 0 after 8,274 s (138 min).

It rebuilt release 1.0's layout, release 1.1's ECO, release 1.2's spares
and the grade, whose lane, link and top DEFs are those of s020 and s019,
and signed off ``cre_lane_1500``, ``cre_link_1500`` and ``cre_1500`` one at
a time:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - cell area (um2)
   * - ``cre_lane_1500``
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim)
     - +28.1
     - +9.3
     - 38.70
     - 3,311.9
   * - ``cre_link_1500``
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim)
     - +15.4
     - +8.8
     - 81.05
     - 8,000.3
   * - ``cre_1500``
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, levels)
     - +16.1
     - +10.2
     - 266.48
     - 7,141.4

Every other check passed at every level, among them electrical, slack,
IR, DRC, LVS and, at the top, ``[frozen]`` (4 of 4). The open checks are
the locked testbench's ``reset_traffic`` run at 0.666 ns, listed in
``signoff/pending``; the top's ``levels`` check is open because its
partitions' runs are. Excerpts: ``runs/signoff/*_s022.txt``.

The own checks then passed, in this order:

* floorplan targets of every level, SLVT (tile 7.6%, at most 32%), and the
  four-state reset check;
* scan shift of every chain: the lane's 4, the link's 4 and the top's 24,
  each with 0 mismatches and 0 unknown bits. The top's compile took 29 GB
  in one compiler process; two other compiler processes of that compile
  were paused for about two minutes so that it stayed within the
  machine's 47 GB, and went on once it had finished;
* the slack gate (flow: lane +24.9/+9.5, link +5.4/+9.1, top
  +15.1/+10.4 ps);
* flat timing: setup +10.6 ps at SS, hold +9.1 ps at FF;
* two tiles: setup +144.3 ps at SS, hold +88.8 ps at FF;
* the four-state bench at 0.666 ns: 11 of 12, ``reset_traffic`` failing as
  the miss listed in ``signoff/pending``;
* equivalence of every level's final netlist with release 1.1's RTL;
* the hand-off views with ``handoff-check``: 5.0 ps at SS and 3.8 ps at FF
  (tolerance 6 ps).
