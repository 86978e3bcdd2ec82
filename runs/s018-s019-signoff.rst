s018 and s019: release 1.2 again, release 2.0's whole runs
=========================================================

s018: make signoff RELEASE=1.2
------------------------------

A clean clone of commit 26f67c4, the first commit of release 2.0's work
(the constraints with the period and budgets as variables, defaults
unchanged), ran ``make signoff RELEASE=1.2 THREADS=4`` with an empty build
and an empty HOME. It rebuilt release 1.0's layout, release 1.1's ECO,
release 1.2's spares and the metal-only run, signed off
``cre_lane_spares``, ``cre_link_spares``, ``cre_spares`` and
``cre_lane_metal`` one at a time, and ran the own checks. It ended with
exit 0 after 7,873 s (131 min).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - IR
   * - ``cre_lane_spares``
     - SIGNOFF PASS
     - +36.7
     - +9.9
     - 0.38%
   * - ``cre_link_spares``
     - SIGNOFF PASS
     - +6.7
     - +10.2
     - 0.68%
   * - ``cre_spares``
     - SIGNOFF PASS
     - +3.8
     - +10.8
     - 1.31%
   * - ``cre_lane_metal``
     - SIGNOFF PASS
     - +12.7
     - +9.9
     - 0.38%

Release 1.2's DEFs of every level and the metal-only lane came out equal
byte for byte to those of s016. The own checks passed: floorplan, SLVT
(8.9%), four-state reset, scan shift of every chain of every level, slack
gate, flat timing (+12.9 ps at SS, +10.1 ps hold at FF), the two-tile run
(+169.1 ps, +99.4 ps), the four-state runs of both RTL versions, every
equivalence, the hand-off with ``handoff-check``, and the mask comparison's
self-test. Excerpts: ``runs/signoff/*_s018.txt``.

s019: release 2.0
-----------------

Whole runs with ``--record`` of the grade's configurations on run r061's
layout (commit 52bec9d, the same layout as 21dc6e3), one at a time:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR
     - time
   * - ``cre_lane_1500``
     - SIGNOFF OPEN
     - +28.1
     - +9.3
     - 38.70
     - 0.41%
     - 582 s
   * - ``cre_link_1500``
     - SIGNOFF OPEN
     - +15.4
     - +8.8
     - 81.05
     - 0.71%
     - 906 s
   * - ``cre_1500``
     - SIGNOFF OPEN
     - +16.1
     - +10.2
     - 266.5
     - 1.75%
     - 810 s

Every level is open on the same four checks::

    OPEN  bench        14 of 15 items passed
            fail run/test=reset_traffic,period_ns=0.666: BENCH FAIL 716.616 ns cycle 1076:
            tx flit with no flit expected: header 2100005e
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed

The cause is a race in the locked testbench at 0.666 ns, not in the design
(doc/verification.rst, The bench at 0.666 ns). The link is also open on its
electrical check::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 11 pins over; worst rebuffer2457/A 0.3602 ns (at most 0.32)

These pins are one branch of the scan enable tree, which case analysis holds
constant in both modes (runs/r047-r062-grade-1500.rst, r062). The top is open
on its ``levels`` check for the partitions' open items and passes its
``[frozen]`` table (ports, pins, pin order, outline against release 1.2's
top DEF); every other check of every level passes.

Runs that did not stand:

* The first lane run, on r055's layout, before ``signoff/pending`` listed
  the bench's miss, ended SIGNOFF FAIL on the same four checks with every
  other check passing (+30.6 ps setup).
* The first top run on r059's layout ended after 294 s with exit 137: the
  machine ran out of memory and its kernel killed the run, beside a CI dry
  run's four Verilator builds and the top's scan shift compile (16 GB in one
  compiler process). The function checks of CI now run three at a time.
* The second top run on r059's layout failed its ``[frozen]`` pins and pin
  order (2,375 and 2,342 changes), which led to r060.
* Runs of the link and the top on r062's layout were stopped when its
  hand-off check failed and the change was taken back.

Excerpts: ``runs/signoff/*_s019.txt``.
