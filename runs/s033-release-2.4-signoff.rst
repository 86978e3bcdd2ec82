s033: make signoff of release 2.4 at 714 ps
============================================

Release 2.4 offers release 2.3's layouts at 1.40 GHz as well as at 1.50
GHz. The question was whether a layout closed at 666 ps meets every target
of the 1.40 GHz rate against each level's locked limits, with the period at
714 ps and nothing laid out again.

Trial runs first (p006, on the working tree's build of release 2.3, commit
059e7cb): ``--only timing,power,goals,sdc`` of the two partitions' 714 ps
configurations, ``--only timing,sdc`` and ``--only lock,design,bench`` of
the top's, flat timing and the two-tile run with ``TIMING_PERIOD=714``, and
``make fix-1400-handoff``. All passed. They gave the partitions' power at
714 ps, which the top's configuration takes as the partitions' macro power
(lane 31.528 and link 63.854 mW, rounded up to 31.6 and 63.9), in place of
the 666 ps figures (32.9 and 66.4 mW) that the first draft had copied from
release 2.3's.

A clean clone of commit a56effa, the release commit, then ran ``make
signoff THREADS=4 SIGNOFF_RUN_ARGS=--record`` with an empty build and an
empty HOME. It ended with exit 0 after 10,427 s (174 min). A dry run of CI on a clean clone of the same commit ran
beside it for its first 55 minutes and passed (3,301 s).

It built the outline from release 1.0's synthesized netlists and release
2.3's layouts in ``build/r2.3``, and none of the ECO stages of releases 1.1
and 1.2. The lane, link and top DEFs are equal byte for byte to those of
flow run r082 and to those of s032. It then signed off each level at 714 ps,
each whole run with ``--record``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - coverage, lines and branches
     - mutants, all and control
   * - ``cre_lane_fix_1400``
     - SIGNOFF PASS, 26 passed
     - +70.8
     - +7.4
     - 31.528
     - 100%, 94.4%
     - 28 of 30, 18 of 20
   * - ``cre_link_fix_1400``
     - SIGNOFF PASS, 26 passed
     - +51.0
     - +7.7
     - 63.854
     - 100%, 96.7%
     - 30 of 30, 18 of 20
   * - ``cre_fix_1400``
     - SIGNOFF PASS, 28 passed
     - +57.3
     - +18.8
     - 199.096
     - 99.7%, 96.7%
     - 27 of 30, 20 of 20

Setup is 48 ps above s032's at every level (+22.8, +3.0 and +9.3 ps at
666 ps), the period's difference, and hold is s032's, since it does not
depend on the period. At the top ``levels`` and both goals passed,
``bench_ring_gbps`` at 89.6 against the locked 89.6 and the die at 88,902
um2 against 92,000; ``frozen`` is N/A, since the 714 ps configuration has no
``[frozen]`` table. Static IR read 0.55% at the lane, 0.68% at the link
and 1.11% at the top. The bench's twelve runs passed at 0.714 ns on the RTL
and on the synthesized and final netlists, ``retire_loss`` and ``axi_id``
among them, with ``bench_retire_loss_*_last_stop`` 2 in case A and 3 in
case B on both links, as at 0.666 ns. The mutants' survivors are those of
s032 at every level. The record check is N/A in a run with ``--record``,
and the runs added the three configurations' rows to ``runs/signoff.csv``,
which is copied from the clone.

The own checks then ran at 714 ps, in this order:

* floorplan targets of every level, with the link's utilization (65.5%)
  failing as the row listed in ``signoff/pending``; SLVT, tile 6.7% (lane
  5.1%, link 12.3%, top 2.8%); four-state reset;
* scan shift of every chain, each with 0 mismatches and 0 unknown bits: the
  lane's 4, the link's 4 and the top's 24;
* the slack gate, on the flow's own reports at 666 ps (lane +18.4/+8.9,
  link +1.4/+8.1, top +6.8/+20.0 ps);
* flat timing at 714 ps: setup +49.4 ps at SS, hold +8.1 ps at FF (setup
  at FF +176.7 ps, hold at SS +20.0 ps);
* two tiles at 714 ps: setup +190.4 ps at SS, hold +91.6 ps at FF;
* the four-state bench at 0.714 ns (``make fix-bench-sim4
  FIX_BENCH_PERIOD=0.714``): 12 of 12, with ``retire_loss`` after
  ``linkloss`` and ``axi_id`` after ``errors``, ``ring_gbps`` 89.6;
* equivalence of every level's final netlist with release 2.3's RTL;
* the 1.40 GHz hand-off (``make fix-1400-handoff``): every SDC port delay
  equal to the 714 ps configurations' budgets (31,548 in 18 files, every
  ``core_clk`` at 714 ps), and the timing model within 3.2 ps at SS and
  2.8 ps at FF against 6 ps, flat timing read at 714 ps;
* the clock measure at 714 ps: insertion delay lane 205 to 227 ps, link
  253 to 291 ps (spread 38.1 ps), tile 340 to 385 ps at SS, as m004 read
  them at 666 ps; the scan enable and test mode trees keep 85.0 ps of slew
  margin or more at SS (m005).

Nothing failed but the floorplan check's utilization row of the link,
65.5%, which ``signoff/pending`` lists for releases 2.3 and 2.4. The clone
has no locked files beside it, so sign-off's ``lock`` check was N/A in the
whole runs; ``signoff lock`` in the working tree, whose configurations are
the commit's, read LOCK PASS (0 of 3 locked files missing or changed).

Not run at 714 ps: the idle power runs and the tile's power targets of
release 2.1 (``make fix-power``), which compare 666 ps figures with release
2.0's.

.. list-table:: Release 2.3's layouts at the two rates
   :header-rows: 1

   * - figure
     - 666 ps (s032)
     - 714 ps (s033)
   * - setup at SS, lane, link, top
     - +22.8, +3.0, +9.3 ps
     - +70.8, +51.0, +57.3 ps
   * - hold at FF, lane, link, top
     - +7.4, +7.7, +18.8 ps
     - +7.4, +7.7, +18.8 ps
   * - flat timing, setup at SS and hold at FF
     - +1.4, +8.1 ps
     - +49.4, +8.1 ps
   * - two tiles, setup at SS and hold at FF
     - +142.4, +91.6 ps
     - +190.4, +91.6 ps
   * - power on the workload, lane, link, top
     - 32.818, 66.370, 207.118 mW
     - 31.528, 63.854, 199.096 mW
   * - ``bench_ring_gbps`` and its bound
     - 96.1, at least 96.0
     - 89.6, at least 89.6
