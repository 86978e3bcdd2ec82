s011 to s014: sign-off of release 1.1
=====================================

Release 1.1 is release 1.0's layout with the lane's functional ECO (runs
r039 to r042). It has its own configurations for the lane
(``signoff/cre_lane_eco.toml``) and the top (``signoff/cre_eco.toml``); the
link is unchanged and keeps its own.

s011: the patched lane
----------------------

A whole run with ``--record`` on the ECO of run r042 gave SIGNOFF PASS with
29 checks passed. The ``[frozen]`` table against release 1.0's routed lane
passed on all six items, and the goals of the configuration held::

    PASS  frozen       6 of 6 items passed, 84 s
    PASS  goals        4 of 4 items passed, 0 s
    frozen figures (report.json): cells_added=40 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=83

.. list-table::
   :header-rows: 1

   * - lane figure
     - release 1.0 (s009)
     - release 1.1 (s011)
   * - setup slack at SS
     - +65.8 ps
     - +36.7 ps
   * - hold slack at FF
     - +9.9 ps
     - +9.9 ps
   * - static IR
     - 0.40%
     - 0.38%
   * - placed cells
     - 20,724
     - 20,764
   * - utilization
     - 63.4%
     - 63.4%
   * - mutants caught, all and control
     - 
     - 93.3%, 85.0%

The setup slack fell by the AND gate on the shift path, as the flow had
shown. No drawn mutant falls on the patched line. Excerpts are in
``runs/signoff/cre_lane_eco_s011.txt``.

s012: the top around the patched lane
-------------------------------------

The first whole run of the top, with ``--record``, passed 28 checks, among
them timing (+3.7 ps setup, +10.8 ps hold, as in release 1.0), IR (1.31%),
DRC, LVS and the mutants (26 of 30), and failed two::

    ERROR frozen       0 of 1 items passed, 17 s
            error run: frozen.start is the final layout itself
    FAIL  levels       1 of 2 items passed, 0 s
            fail cre_link: no run of its own has judged this GDS; see 'signoff help levels'

The top's DEF of release 1.1 is release 1.0's file, copied, and sign-off
takes a start equal to the final DEF as no start. The start is now release
1.0's final netlist, which keeps the ports, netlist, clock tree and logic,
and ``make eco-top-same`` checks the DEF, netlists and parasitics byte for
byte (it fails on two different DEFs and on a missing file). The link had
not been signed off in this build tree; its whole run then gave SIGNOFF
PASS with 28 checks passed. A run of the two failed checks alone on the same layout
then passed::

    PASS  frozen       4 of 4 items passed, 49 s
    PASS  levels       2 of 2 items passed, 0 s
            pass cre_link: build/signoff/cre_link/report.json says PASS
            pass cre_lane: build/signoff/cre_lane_eco/report.json says PASS

The lane's LEF abstract of release 1.1 is identical to release 1.0's, and
the timing model of the tile agrees with flat timing within 4.4 ps at SS and
3.5 ps at FF, as before, so the top needed no change.

s013: make signoff from a clean checkout
----------------------------------------

``make signoff`` on a clean clone of commit ea9c4e9 with an empty build
folder and ``THREADS=4`` passed (exit 0) in 139 min 55 s. It built release
1.0's layout, the ECO, and signed off the three configurations one at a
time, then ran the own checks on release 1.1's build tree::

    SIGNOFF PASS cre_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cre_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock is not applicable in a clone outside the project's own folder;
s014 ran it. The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, SLVT, four-state reset (patched RTL)
     - pass; lane 63.4%, link 62.7%, channels 8.21 um, SLVT 9.2% of the tile
   * - scan shift of every chain (lane, link, all 24 of the top)
     - pass, no mismatch and no unknown bit
   * - slack gate
     - pass; lane +27.6 ps, link +8.8 ps, top +10.6 ps setup at final
   * - flat timing
     - +13.1 ps setup at SS, +10.1 ps hold at FF
   * - two adjoining tiles
     - +169.1 ps setup at SS, +99.4 ps hold at FF, pass
   * - four-state bench runs, release 1.1 and 1.0
     - 12 of 12 pass; release 1.0 fails exactly its five STORE and
       STORE_PUT runs, as it must
   * - equivalence of the patched lane with the patched RTL
     - proved
   * - top of release 1.1 against release 1.0's files
     - equal byte for byte

The base build's lane, link and top DEFs and the ECO's lane DEF equal those
of the working build tree byte for byte. Excerpts are in
``runs/signoff/*_s013.txt``.

s014: release runs
------------------

``signoff run --release`` on the three configurations, one at a time, in
the working build tree, whose lane, link and top DEFs and the ECO's lane DEF
are equal byte for byte to those of s013. All three passed with the lock
and, at the lane and top, the record of s011 and s012 compared::

    SIGNOFF PASS cre_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cre_eco: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts are in ``runs/signoff/*_release_s014.txt``.

Release 1.0 in the same tree
----------------------------

A whole run of release 1.0's lane configuration (``signoff/cre_lane.toml``)
on the base build of this release gave SIGNOFF PASS with 28 checks passed,
at +65.8 ps setup and +9.9 ps hold, the figures of s009.
