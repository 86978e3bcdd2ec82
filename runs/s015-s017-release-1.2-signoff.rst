s015 to s017: sign-off of release 1.2 and of the metal-only run
==================================================================

Release 1.2 is signed off in three configurations, ``cre_lane_spares``,
``cre_link_spares`` and ``cre_spares``, each with a ``[frozen]`` table whose
start is release 1.1's routed DEF of the level. The metal-only run is signed
off as ``cre_lane_metal``, frozen against release 1.0's lane with spares with
``base_layers`` kept. All runs were whole runs with 4 threads on this
machine, one at a time.

s015: the lane's first whole run
--------------------------------

The lane of release 1.2 (layout of run r045) failed two kept items, and the
``record`` check, which had no figures of the new configuration yet::

    FAIL  frozen       5 of 7 items passed, 94 s
            fail clock_tree: 34 changes: spare_000_flop_0 (added), spare_000_icg_0 (added), ...
            fail logic: 27 changes: spare_000_flop_0 (added), spare_001_flop_0 (added), ...

The 27 spare flops and 7 spare clock gates are new registers and clock
pins, which the clock tree and logic items count although their clock pins
are tied low. Every other check passed, setup at +36.7 ps and hold at
+9.9 ps. The metal-only lane's first whole run passed every check but
``record``, with setup +12.7 ps.

Fix: each release 1.2 configuration lists ``spare_*`` under
``frozen.except``, with the reason that the spares join no clock tree and no
function until a fix connects them (commit f4949d1 and the next).

s016: whole runs with --record
------------------------------

On the layouts of commit e9efda9's sources (runs r045 and r046), every run
passed and recorded its figures in ``runs/signoff.csv``. Excerpts are
``runs/signoff/*_s016.txt``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict, time
     - setup at SS, hold at FF
     - static IR
     - frozen
   * - ``cre_lane_spares``
     - PASS, 424 s
     - +36.7 ps, +9.9 ps
     - 0.38% VDD and VSS
     - 7 of 7 items; except allows 34 clock tree and 27 logic changes
   * - ``cre_lane_metal``
     - PASS, 402 s
     - +12.7 ps, +9.9 ps
     - 0.38% VDD and VSS
     - 6 of 6 items, ``base_layers`` among them
   * - ``cre_link_spares``
     - PASS, 1,270 s
     - +6.7 ps, +10.2 ps
     - 0.68% VDD, 0.65% VSS
     - 8 of 8 items; except allows 79 and 79
   * - ``cre_spares``
     - PASS, 1,377 s
     - +3.8 ps, +10.8 ps
     - 1.31% VDD, 1.30% VSS, 0.19% VDD_MON
     - 8 of 8 items; except allows 104 and 104

The top's table started from release 1.1's top DEF and judged placement and
pins (0 changes). The top's configuration had no goals on moved, resized or
removed cells in this run; they were added after it (commit 48c9e09), as the
partitions' configurations had them. The link and the top ran beside the CI
dry run of commit 23aeaf6, so their times are longer than those of release
1.1.

The project's own checks on the same trees: flat timing of release 1.2
+12.9 ps setup at SS and +10.1 ps hold at FF; the two-tile run +169.1 ps and
+99.4 ps; equivalence of every level of release 1.2 with release 1.1's RTL
and of the metal-only lane with the patched RTL proved; floorplan, SLVT and
slack checks pass; the lane's and the link's chains and the metal-only
lane's shift clean; ``handoff-check`` passes at 4.4 ps (SS) and 3.5 ps (FF).
The top's 24-chain shift outside ``make signoff`` traced every chain, then
its compile was killed for memory beside the top's sign-off run, and was not
repeated outside s017.

s017: make signoff of a clean checkout
--------------------------------------

A clean clone of commit e9efda9 with an empty build folder ran ``make
signoff THREADS=4`` from 22:39 to 01:00 (8,391 s, exit 0). It rebuilt release
1.0, the ECO of release 1.1, the spares of release 1.2 and the metal-only run
in about 16 minutes, then ran the four whole sign-offs one at a time and the
own checks. The CI dry run of commit 23aeaf6 ran beside its first half.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict, longest check
     - setup at SS, hold at FF
     - record
   * - ``cre_lane_spares``
     - PASS, 412 s
     - +36.7 ps, +9.9 ps
     - 27 of 27 figures within 2% of s016
   * - ``cre_link_spares``
     - PASS, 1,123 s
     - +6.7 ps, +10.2 ps
     - 27 of 27
   * - ``cre_spares``
     - PASS, 1,143 s
     - +3.8 ps, +10.8 ps; IR 1.31% VDD, 1.30% VSS, 0.19% VDD_MON
     - 27 of 27; goals 5 of 5, the new ones included
   * - ``cre_lane_metal``
     - PASS, 424 s
     - +12.7 ps, +9.9 ps
     - 27 of 27

The ``lock`` check was not applicable there, since the clone has no locked
limits beside it; the limits files themselves are the locked ones, which
``signoff lock`` compares in CI. The final DEFs of release 1.2 and of the
metal-only lane equal those of the working build (s016) byte for byte.

Own checks of the run, all passing: floorplan of every level (lane 64.0%,
link 63.4%), SLVT 8.9% over the tile, the four-state reset check, the scan
shift of the lane, the link and all 24 top chains (27, 79 and 104 spare
flops off the chains), the slack gate, flat timing (+12.9 ps setup at SS,
+10.1 ps hold at FF), the two-tile run (+169.1 ps setup at SS, +99.4 ps hold
at FF), the twelve four-state bench runs on release 1.1's RTL and the five
expected failures of release 1.0's, equivalence of the patched lane, of all
three levels of release 1.2 and of the metal-only lane, the hand-off with
``handoff-check`` (4.4 ps at SS, 3.5 ps at FF), the metal-only lane's scan
shift and slack gate, its mask comparison (M2 to M6 and V1 to V5 only) and
the comparison's self-test.

Not run again for release 1.2: ``make signoff RELEASE=1.0`` and
``RELEASE=1.1``.
