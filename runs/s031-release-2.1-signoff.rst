s031: make signoff RELEASE=2.1 of the release commit
=====================================================

A clean clone of commit 4405c58, the release commit, ran ``make signoff
RELEASE=2.1 THREADS=4 SIGNOFF_RUN_ARGS=--record`` with an empty build and
an empty HOME. It ended with exit 0 after 7,098 s (118 min). Dry runs of
CI ran beside it for 64 of those minutes (on 4405c58, then on the two
commits after it that change only ``ci.mk``).

It rebuilt release 1.0's layout, release 1.1's ECO and release 1.2's
spares as its inputs, and release 2.1 in ``build/r2.1``. The lane, link and
top DEFs of release 2.1 are equal byte for byte to those of flow run r079
in the working tree (commit 8b6f673). It then signed off the release one
level at a time, each whole run with ``--record``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - coverage, lines and branches
     - mutants, all and control
   * - ``cre_lane_lp``
     - SIGNOFF PASS, 27 passed
     - +22.8
     - +7.4
     - 32.818
     - 100%, 94.4%
     - 28 of 30, 18 of 20
   * - ``cre_link_lp``
     - SIGNOFF PASS, 27 passed
     - +5.7
     - +6.1
     - 66.174
     - 100%, 96.7%
     - 30 of 30, 18 of 20
   * - ``cre_lp``
     - SIGNOFF PASS, 29 passed
     - +8.9
     - +17.7
     - 207.103
     - 99.6%, 96.6%
     - 27 of 30, 20 of 20

Hold is the worst over SS, TT and FF, and falls at FF. At the top
``[frozen]`` (against release 1.2's DEF, to which release 2.0's were
frozen), ``levels`` and the four goals passed, ``power_mw`` among them.
Every bench figure equals release 2.0's (``bench_ring_gbps`` 96.1,
``bench_cycles`` 5,903, latencies 12 and 14). The record check is N/A in a
run with ``--record``; the runs renewed ``runs/signoff.csv``, which is
copied from the clone: against s028 to s030 the link's hold moved from
+4.7 to +6.1 ps and the top's from +2.7 to +17.7 ps, and power by under
0.1 mW.

The own checks then passed, in this order:

* floorplan targets of every level, with the link's utilization (65.1%)
  failing as the row listed in ``signoff/pending``; SLVT, tile 7.3% (lane
  5.1%, link 12.1%, top 5.4%); four-state reset;
* scan shift of every chain, each with 0 mismatches and 0 unknown bits: the
  lane's 4, the link's 4 and the top's 24;
* the slack gate (flow: lane +18.4/+8.9, link +2.0/+6.4, top +12.9/+19.2
  ps);
* flat timing: setup +3.3 ps at SS, hold +6.4 ps at FF;
* two tiles: setup +136.2 ps at SS, hold +82.9 ps at FF;
* the four-state bench at 0.666 ns: 12 of 12, every figure equal;
* equivalence of every level's final netlist with release 2.1's RTL;
* the hand-off views with ``handoff-check``: 4.7 ps at SS and 3.1 ps at FF
  against 6 ps;
* the power targets (``make lp-power``, run p003): tile logic 54.41 mW on
  the workload, at most 101.88 (51.9% below release 2.0's 113.20), and
  16.16 mW at idle, at most 28.30 (14.3%); idle logic lane 1.240, link
  8.060, top 3.142 mW;
* the clock measure (run m003): lane 205 to 227 ps, link 251 to 287 ps
  (spread 35.9 ps), tile 354 to 393 ps at SS; the scan enable and test
  mode trees keep 58.9 ps of slew margin or more.

The machine's memory in use peaked at 29.4 GB, sampled every 5 s, during
the top's scan shift compile (28.9 GB), and the build tree came to
19.1 GB.

Excerpts: ``runs/signoff/*_s031.txt`` (whole runs) and
``runs/power/p003_*.txt`` (idle runs), with the clone's folder left out of
the paths that they print.
