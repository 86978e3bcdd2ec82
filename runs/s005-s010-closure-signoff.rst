s005 to s010: sign-off on the derived outline
=============================================

These runs judged the layouts of r034 to r036 with ``signoff run``, first
checks at a time while the layout changed, then whole runs of each level with
``--record`` (s008), and the release runs (s009). Excerpts are in
``runs/signoff/``; the figures of the last recorded runs are in
``runs/signoff.csv``.

s005 to s007: checks while the layout changed
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - run (output folder)
     - level, checks
     - what failed
     - what followed
   * - s005 (``lane_s005a``)
     - lane, all but the function group
     - clocks: ``slew/func/TT: 91.076 ps (at most 60), result_q[35]$_DFF_P_/CLK; 49 of 4525 pins over``
     - each SRAM clock pin on a buffer of its own (r034 record)
   * - s006 (``link_s006a``)
     - link, timing and crossings
     - slack: ``setup/func/SS: -0.006472 ns, send_data[198] to u_tx.lane_in_data[198]``
     - the link's ECO stage repairs to 10 ps of setup
   * - s006 (``top_s006a``, ``top_ir2``)
     - top, IR and timing
     - ir: 46.8% on VDD with no M6 beside the link; then 1.35%, pass
     - M6 continuing the link's straps (r036 record)
   * - s007 (``lane_s007``)
     - lane, whole
     - slack: ``hold/func/FF: -0.000461 ns, scan_in[0] to in_ring[98]$_DFF_P_/SI``
     - the ECO stage reads the SDC again over extracted wires, where the
       flow had read that path 10 ps better

s008: whole runs with --record
------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
     - what failed
   * - ``cre_lane``
     - SIGNOFF PASS
     - +65.8 ps, +9.9 ps
     -
   * - ``cre_link``
     - FAIL
     - +6.7 ps, +10.2 ps
     - only the pending rows ``cre_link:slack`` and ``cre_link:record``,
       under which nothing failed
   * - ``cre``
     - FAIL
     - +3.3 ps, +10.1 ps
     - drc (below), and the pending rows for crossings, LVS and the record,
       under which nothing failed; levels open on the link's run

The top's DRC found one rule that stock blocks do not break::

   FAIL  drc  rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least
              two opposite sides : 11nm' at (171.54, 111.04) in cre, (174.99,
              111.04) in cre, (170.38, 111.04) in cre and 19 more

These are the ends of the top's single-track M7 supply straps north of the
monitor, where pdngen ends a strap at the edge of the M8 strap that it meets.
Strap ends with a cut near them are now drawn 40 nm longer (commit 9931f21),
and the top was routed again.

s009: release runs
------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
   * - ``cre_link``
     - SIGNOFF PASS
     - +6.7 ps, +10.2 ps
   * - ``cre_lane``
     - SIGNOFF PASS
     - +65.8 ps, +9.9 ps
   * - ``cre``
     - SIGNOFF PASS
     - +9.0 ps, +10.5 ps

The release runs hold the release bars, under which nothing may be open, and
``signoff/pending`` is empty. At the top all 30 checks passed, the levels
check among them on the partitions' release runs, on the layout of commit
9931f21.

s010: the top again after flat timing
-------------------------------------

Flat timing of that layout then read -27.4 ps of setup at SS on
``axi_wstrb[48]`` (r030, r037), so the top's flow gained 45 ps of setup
margin on its AXI4 and scan outputs. The first release run of the new top
(``cre_release2``, commit 203755e) failed on slack::

   fail setup/func/SS: -0.000948 ns (at least 0),
        u_axi.g_lane[3].u_write_station.read_pointer[3]$_SDFFE_PP0P_/QN to
        u_axi.g_lane[3].u_write_station.presented[0][101]$_DFFE_PP_/D;
        2 of 20898 endpoints miss

and was stopped. The top's routed repair now keeps 5 ps of setup (commit
3491b4b), and the release run of that layout gave:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
     - static IR
   * - ``cre``
     - SIGNOFF PASS (30 checks)
     - +3.7 ps, +10.8 ps
     - 1.31% VDD, 1.30% VSS, 0.19% VDD_MON

Its figures lie within 2% of those recorded in s008 (255.7 mW, 88,902 um2 of
die, 7,113 um2 of the top's own cells). The partitions were not changed
after their release runs of s009, and the top's levels check passed on
those runs. Flat timing of this layout: +13.1 ps setup at SS and +10.1 ps
hold at FF; two tiles: +169.1 ps and +99.4 ps.

Not run in these runs: TT in flat timing. The scan shift through all 24
chains of the top's netlist of commit 3491b4b (``make scan-shift BLOCK=cre
STAGE=final``, about an hour, outside CI) passed every chain with no
mismatch and no unknown bit.
