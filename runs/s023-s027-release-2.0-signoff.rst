s023 to s027: release 2.0 signed off with the mended bench
==========================================================

Release 2.0's layouts are those of commit a4c9c75 (flow runs r061 and r063);
no layout was rebuilt. What changed is ``tb/cre_tb_tests.svh``, the top's
grade limits, ``signoff/pending``, the scan shift's compile order and one
input of the top's final stage. doc/verification.rst (The bench at 0.666 ns)
lists every hunk of the bench with its reason.

The bench's first two hunks
---------------------------

With ``reset_traffic`` mended and ``ring_gbps`` printed at the bench's own
period (commit ea940f5), on the working build of a4c9c75's layouts:

* ``make bench`` at 0.714 ns: 12 of 12, ``ring_gbps`` 89.6. Sign-off's bench
  check of ``cre_lane_1500`` at 0.666 ns: 12 of 12, ``ring_gbps`` 96.1.
* Four-state in the team simulator: ``make grade-bench-sim4`` 12 of 12 at
  0.666 ns and ``make bench-sim4`` 12 of 12 at 0.714 ns; ``make
  bench-sim4-base`` passes (release 1.0 fails exactly its five runs).
* A first version waited for the falling edge of ``core_rst_n``; four-state
  at 0.714 ns its ``reset_traffic`` run hung until the watchdog
  (``BENCH FAIL 251000.000 ns ... watchdog after 250000 ns``), since the
  pulse fell in the fork's first time step. It waits on the level now, and
  was not committed before that.
* ``make bench-cases`` with the new case ``bench_active_in_reset``
  (``tx_active`` held through the core reset): every case caught at 0.666
  and 0.714 ns, the new one by ``port not idle in core reset`` in
  ``reset_traffic`` (717.282 ns and 712.572 ns).
* Function-only runs (``--only lock,design,bench,coverage,mutants``) of
  ``cre_lane_1500``, ``cre_link_1500`` and ``cre_1500``: all pass. The
  link's control mutants were 18 of 20, with mutant 95 alive.
* The same function-only runs of releases 1.0 to 1.2 at 0.714 ns (``cre``,
  ``cre_eco``, ``cre_lane``, ``cre_lane_eco``, ``cre_lane_metal``,
  ``cre_lane_spares``, ``cre_link``, ``cre_link_spares``, ``cre_spares``):
  all pass, and every figure they print equals its line in
  ``runs/signoff.csv``, so none is recorded again.

s023 to s025: whole runs with --record
--------------------------------------

On that bench, one at a time:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - time
   * - s023
     - ``cre_lane_1500``
     - SIGNOFF PASS, 27 passed
     - +28.1
     - +9.3
     - 326 s
   * - s024
     - ``cre_link_1500``
     - SIGNOFF PASS, 27 passed
     - +15.4
     - +8.8
     - 1,453 s
   * - s025
     - ``cre_1500``
     - SIGNOFF PASS, 30 passed (``[frozen]``, ``levels`` and goals among
       them, ``bench_ring_gbps`` 96.1 against 96.0 and 89.6)
     - +16.1
     - +10.2
     - 1,107 s

The only recorded figure that moved is ``bench_ring_gbps``, 89.6 to 96.1
at each level. Sign-off's electrical check read its worst slew at SS on the
scan enable tree in the lane (``rebuffer589/A``, 0.2835 ns) and the link
(``rebuffer11212/A``, 0.2848 ns), and at the top off those trees
(``wire9756/A``, 0.2777 ns), all within 0.32 ns. Coverage: lane 100% of
lines and 97.8% of branches, link 100% and 99.6%, top 99.6% and 98.8%.
Excerpts: ``runs/signoff/*_s023.txt``, ``*_s024.txt``, ``*_s025.txt``.

A first start of the top's run stopped at LVS (``1 cells differ between
the GDS and the database: cre_link is not drawn as in its library``): the
working build's grade top still held the merge of r061's link GDS, since
the top's final stage did not hash the partitions' GDS views, and r063
changed two of the link's cells without changing its LEF or timing views.
Commit 8320a1f adds those views to the stage's inputs; the stage ran again
with its DEF, netlist and SPEF unchanged, and s025 then passed. A clean
build had merged the right file (s022).

Link mutant 95 and the steps run
--------------------------------

The grade's draw at 0.666 ns left link mutant 95 alive: the value that
``cre_issue`` keeps in ``step_sends`` loses bit 7 when no snapshot is
loaded. The same change, made by hand in a copy of the RTL, passes the steps
run at 0.666 ns and fails it at 0.714 ns (``step_done with 128 of 256 sends
out``): the case "step_done behind held sends" meets a full send queue with
no send after the last issue only by chance. Commit a620fe8 adds a case
with the sends paced one in 40 cycles; the mutant fails it at both periods
(``step_done with 128 of 256 paced sends out``), the RTL passes it at both,
with seeds 1 to 3 at 0.666 ns, and a function-only run of ``cre_link_1500``
then caught 19 of 20 control mutants, 106 the one left. ``make bench``,
``grade-bench-sim4``, ``bench-sim4`` and ``bench-sim4-base`` passed again,
and ``make bench-cases`` catches the new case ``bench_step_sends_bit7``.

s023 to s025 ran on the bench before that case; s026 and s027 ran the
release commit's bench.

The top's scan shift compile
----------------------------

A scan shift of the grade's top in the working build, with the top's code
in 64 pieces, showed where the memory goes: the compile of the simulation's
symbol table reached 29.4 GB in one process, and the other pieces, sampled
one by one from about the 330th of 448 on, stayed under 1 GB; the earlier
ones were not sampled one by one. The run was stopped during the compile, since a whole sign-off run
was beside it and the machine had under 3 GB left. Commit af0dae7 compiles
the symbol table first and alone; the lane's scan shift then passed as
before (161 s build, largest process 1.0 GB), and ``scan-shift-selftest``
passed.

m001: clock trees at 666 ps
---------------------------

``make clock-measure THREADS=4`` on the working build of the release's
layouts, eight sessions (lane, link, top alone, flat; SS and FF), 32 s in
all. The figures are in doc/grade_1500.rst (Clock trees at 666 ps). An
empty build tree as input stops it with ``clock measure: FAIL, ... is
missing`` (exit 2).

s026: make signoff of the release commit
----------------------------------------

A clean clone of commit b3dc678, the release commit, ran ``make signoff
THREADS=4`` with an empty build and an empty HOME, started 79 minutes into
the session, alone on the machine but for the whole run s027 and a
stopped link run in its first 8 minutes, while it built layouts. It ended
with exit 0 after 7,108 s (118 min). It rebuilt release 1.0's layout,
release 1.1's ECO, release 1.2's spares and the grade, whose lane, link and
top DEFs are equal byte for byte to those of the working build that s023 to
s025 signed off, and then signed off the grade one level at a time:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - coverage, lines and branches
     - mutants, all and control
   * - ``cre_lane_1500``
     - SIGNOFF PASS, 27 passed
     - +28.1
     - +9.3
     - 38.70
     - 100%, 97.8%
     - 28 of 30, 17 of 20
   * - ``cre_link_1500``
     - SIGNOFF PASS, 27 passed
     - +15.4
     - +8.8
     - 81.05
     - 100%, 99.6%
     - 30 of 30, 19 of 20
   * - ``cre_1500``
     - SIGNOFF PASS, 30 passed
     - +16.1
     - +10.2
     - 266.48
     - 99.6%, 98.8%
     - 26 of 30, 20 of 20

Each run's record check compared every figure of ``runs/signoff.csv`` and
passed, ``bench_ring_gbps`` 96.1 among them; the top's ``[frozen]``,
``levels`` and goals passed. The own checks then passed, in this order:

* floorplan targets of every level, SLVT (tile 7.6%), four-state reset;
* scan shift of every chain, each with 0 mismatches and 0 unknown bits: the
  lane's 4 (build 150 s, largest process 1.0 GB), the link's 4 (338 s,
  2.2 GB) and the top's 24 (2,326 s, largest process 28.3 GB, the symbol
  table compiled alone);
* the slack gate (flow: lane +24.9/+9.5, link +5.4/+9.1, top +15.1/+10.4
  ps);
* flat timing: setup +10.6 ps at SS, hold +9.1 ps at FF;
* two tiles: setup +144.3 ps at SS, hold +88.8 ps at FF;
* the four-state bench at 0.666 ns: 12 of 12;
* equivalence of every level's final netlist with release 1.1's RTL;
* the hand-off views with ``handoff-check``: 5.0 ps at SS and 3.8 ps at FF
  against 6 ps.

The machine's memory in use peaked at 29.8 GB, sampled every 5 s, during
the top's scan shift compile, and the build tree came to 18.2 GB.
Excerpts: ``runs/signoff/*_s026.txt``.

s027: the lane with --record on the release commit's bench
----------------------------------------------------------

``cre_lane_1500`` with ``--record`` on the working tree of the release
commit, beside s026's layout builds: SIGNOFF PASS, 27 passed, in 366 s,
with every figure equal to s023's (``runs/signoff.csv`` did not change).
Excerpt: ``runs/signoff/cre_lane_1500_s027.txt``. The same runs of the link
and the top were stopped (the link 1 minute in) and not made, so that no
whole run would meet s026's sign-off runs; s026's whole runs of the same
bench compared every recorded figure and passed, and s023 to s025 are the
runs with ``--record`` of the link and the top.
