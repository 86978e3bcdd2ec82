s032: make signoff RELEASE=2.3 of the release commit
=====================================================

A clean clone of commit 0d6cf34, the release commit, ran ``make signoff
RELEASE=2.3 THREADS=4 SIGNOFF_RUN_ARGS=--record`` with an empty build and
an empty HOME. It ended with exit 0 after 11,456 s (191 min). A dry run of CI on a clean clone of the same commit
ran beside it for its first 52 minutes.

It rebuilt release 1.0's layout, release 1.1's ECO and release 1.2's
spares as its inputs, and release 2.3 in ``build/r2.3``. The lane, link and top DEFs of release 2.3 are equal byte for byte to those of flow run r082 in the working tree, and to those of the CI dry run. It then
signed off the release one level at a time, each whole run with
``--record``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - coverage, lines and branches
     - mutants, all and control
   * - ``cre_lane_fix``
     - SIGNOFF PASS, 27 passed
     - +22.8
     - +7.4
     - 32.818
     - 100%, 94.4%
     - 28 of 30, 18 of 20
   * - ``cre_link_fix``
     - SIGNOFF PASS, 27 passed
     - +3.0
     - +7.7
     - 66.370
     - 100%, 96.7%
     - 30 of 30, 18 of 20
   * - ``cre_fix``
     - SIGNOFF PASS, 29 passed
     - +9.3
     - +18.8
     - 207.118
     - 99.7%, 96.7%
     - 27 of 30, 20 of 20

Hold is the worst over SS, TT and FF, and falls at FF. At the top
``[frozen]`` (against release 1.2's DEF), ``levels`` and the four goals
passed, ``power_mw`` among them. The bench's figures of the twelve runs
equal release 2.1's (``bench_ring_gbps`` 96.1, ``bench_cycles`` 5,903,
latencies 12 and 14, link stop 4 cycles, register access 143 cycles), and
the runs add ``bench_retire_loss_*_last_stop``: 2 in case A and 3 in case B
on both links. The mutants' survivors are the same mutants as in s031 at
every level, so the mends added none. The record check is N/A in a run
with ``--record``; the runs added the three configurations' rows to
``runs/signoff.csv``, which is copied from the clone.

Against release 2.1 (s031): the lane is the same in every figure, the
link's setup fell from +5.7 to +3.0 ps and its hold rose from +6.1 to
+7.7 ps, and the top read +9.3/+18.8 ps against +8.9/+17.7 ps. The link's
worst paths are release 2.1's classes, the tx header and the rx CRC
(runs/r082-release-2.3-layout.rst).

The own checks then passed, in this order:

* floorplan targets of every level, with the link's utilization (65.5%)
  failing as the row listed in ``signoff/pending``; SLVT, tile 6.7% (lane
  5.1%, link 12.3%, top 2.8%); four-state reset;
* scan shift of every chain, each with 0 mismatches and 0 unknown bits: the
  lane's 4, the link's 4 and the top's 24;
* the slack gate (flow: lane +18.4/+8.9, link +1.4/+8.1, top +6.8/+20.0
  ps);
* flat timing: setup +1.4 ps at SS, hold +8.1 ps at FF (setup at FF
  +128.7 ps, hold at SS +20.0 ps);
* two tiles: setup +142.4 ps at SS, hold +91.6 ps at FF;
* the four-state bench at 0.666 ns (``make fix-bench-sim4``): 12 of 12,
  with ``retire_loss`` after ``linkloss`` and ``axi_id`` after ``errors``;
* equivalence of every level's final netlist with release 2.3's RTL;
* the hand-off views with ``handoff-check``: every SDC port delay equal to
  its budget (31,548 in 18 files), and the timing model within 3.2 ps at SS
  and 2.8 ps at FF against 6 ps;
* the power targets (``make fix-power``): tile logic 54.52 mW on the
  workload, at most 101.88 (51.8% below release 2.0's 113.20), and
  16.33 mW at idle, at most 28.30 (14.4%); logic on the workload lane
  6.060, link 22.364, top 7.918 mW, at idle 1.240, 8.192 and 3.183 mW;
* the clock measure: insertion delay lane 205 to 227 ps, link 253 to 291 ps
  (spread 38.1 ps), tile 340 to 385 ps at SS; the scan enable and test mode
  trees keep 85.0 ps of slew margin or more at SS.

Two of the release's own targets stay missed and listed in
``signoff/pending``: setup at +5 ps (the link +3.0 ps in sign-off, +1.4 ps
flat) and the link's utilization. The run took 191 min against s031's
118, most of the difference while CI's dry run shared the machine.
