r047 to r062: the 1.50 GHz grade
================================

Release 2.0 closes release 1.1's function at 666 ps. These runs measured
release 1.2 at that period, then built the grade afresh in ``build/r2.0``
and changed one lever at a time, judged at the final stage of the flow,
which takes a lane about 2 minutes, the link 4 and the top 6 on 4 threads.
Every run used 4 threads. The base build was rebuilt from the committed
files after the flow changes of the grade, and its lane, link and top DEFs
came out equal byte for byte to those of run s018 (commit 26f67c4).

r047: measure
-------------

``make grade-measure`` timed release 1.2's routed layouts at 666 ps, STA
only: lane -20.4 ps, link -26.7 ps, top -37.6 ps, tile flat -35.1 ps. The
table by path class is in doc/grade_1500.rst. The worst top path ran from a
lane's ``store_valid`` through the write station's select, and ended in four
hold buffers (140 ps at SS) in front of a station entry::

    u_lane3/store_valid (cre_lane)                    344.1  553.3
    remap21933/Y (AND2x2_ASAP7_75t_SL)                 34.6  696.8
    _51994_/Y (AO32x1_ASAP7_75t_R)                     49.3  881.6
    hold23039/Y ... hold23686/Y (4 buffers)           145.0 1026.4
    u_axi.g_lane[3].u_write_station.entries[9][81]/D  slack -37.6

At FF that pin now has +115.5 ps of hold slack, so the buffers were left by
an earlier stage of the flow and only cost setup.

r048: the grade's first build
-----------------------------

Synthesis and repair at 666 ps, the base outline, release 1.2's spare plan
placed after global placement. The lane met +26.6 ps with 4.4% SLVT. Its
first try had let the lane's height follow the larger netlist (131.760 um
against 130.680 um), so the partitions now take release 1.2's heights. A
second try found repair splitting the clusters' tie nets into one tie cell
an input (1,148 spares in the lane), so the tie nets and spare gates are kept
from repair. The link met +3.9 ps with 13.5% SLVT, its worst path again a
lane's send data through four hold buffers::

    send_data[283] (in)                         11.2  667.3
    hold24891/Y, input799/Y, hold14335/Y,
    hold14336/Y, hold26576/Y                   201.7  869.0
    u_tx.lane_in_data[283]$_DFF_P_/D            slack +3.9

Flat timing of release 1.2 at FF shows the lane's send data at the link's
pins 26 ps after the capturing register's clock even before those buffers,
while the link alone takes its inputs' shortest outside path as zero.

r049: shortest input path of 25 ps
----------------------------------

The partitions' inputs take 25 ps as their shortest outside path. Lane
+21.3 ps, link +10.3 ps. The top met the partitions at -56.2 ps, with 9.7%
SLVT, on a write station path that crossed the die in a chain of 12
rebuffers::

    u_axi.g_lane[0].u_write_station.read_pointer[1]/QN       48.5  428.8
    rebuffer3662 ... rebuffer14633 (19 buffers)             555.8 1005.7
    u_axi.g_lane[0].u_write_station.presented[1][30]/D       slack -56.2

The write stations of release 1.2 lie over the centre column, the edge
channels and the link strip (lane 0's from x = 3 to 185 um and up to
y = 240 um). The top's floorplan builds a region for each lane's stations
in the south strip, but its pattern ``u_axi.g_lane?0?.u_*_station*`` does
not match the names, which keep the netlist's escaped brackets
(``u_axi.g_lane\[0\]...``), so the regions were empty in every release.

r050: stations held by their registers
--------------------------------------

With the 2,231 registers of each lane's stations in its region, the top was
at -1.3 ps after placement and +7.3 ps after the tree, but global routing
failed::

    [INFO GRT-9011] Tightest area (159.6, 34.2) (161.9, 36.5) um: 326% of
    what detailed routing can fill; 6.2% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

About 1,580 nets crossed x = 162 um low in the die: the stations'
multiplexers, which have no hierarchical names, stayed by the centre column
while their registers sat in the regions.

r051: stations with their logic
-------------------------------

Every cell whose loads all lie in one station joins it, found back from the
registers: about 7,040 instances a region. Top +11.5 ps, hold +10.1 ps,
3.9% SLVT, routed with no violation. The spares were now 12.3 um from their
registers on average and 31.0 um at worst, because the clusters placed in
the regions were not members of the regions' groups and the legalizer moved
them out.

r052: spares in the regions
---------------------------

A cluster that falls in a region joins its group: top registers within
13.1 um of a cluster, but setup -7.1 ps on a ring output and hold -8.2 ps at
FF from ``rx_data`` into the link. The link's 25 ps shortest input path also
covered its ring inputs, which come from the tile's pins with the
neighbour's shortest path of zero, and the tile's 360 ps ring budget plus the
top's port buffer left the link's ring outputs less than the 60% rule gives.

r053 and r054: ring budgets of the link
---------------------------------------

The link's ring ports take 400 ps in with a shortest path of zero, and
430 ps out (r053): link +3.5 ps, top +3.0 ps on ``tx_data``, the link's tx
registers clocked 40 ps after its mean. With 445 ps out the link missed by
1.3 ps, and with 435 ps (r054) the link was at +4.5 ps and the top at
-3.2 ps on a lane-to-link crossing. In r054 the top's extra clusters also
converged only with squares of half the pitch, after a run stopped with
"1 registers still beyond 12.0 um of a spare cluster".

r055: repair aims
-----------------

The top's repair aims 15 ps high and its ring outputs 20 ps inside the
tile's budget, the link's repair 12 ps high: lane +24.8 ps, link +8.2 ps,
top +13.5 ps, hold +9.2 to +12.5 ps. With extra clusters for registers
beyond 12 um the spares came to 73, 166 and 129 clusters (7.0%, 6.2% and
6.0% of cells), and the link's utilization to 64.1%, over its 62% target
by more than the check's 2 points.

r056: extra clusters beyond 13 um
---------------------------------

Extra clusters only for registers beyond 13 um: 39, 130 and 98 clusters,
every register within 13.6 um of one, utilization 64.2% in the lane and
63.8% in the link. The link then missed by 2.9 ps on ``tx_data``, whose
registers the tree clocked 57 ps after the mean::

    clkbuf_0_core_clk ... clkbuf_leaf_194_core_clk   279.2
    u_tx.tx_data[124]$_DFF_P_/QN (SDFHx4)              71.3  352.3
    rebuffer12443/Y (INVx11)                           72.6  424.9
    tx_data[124] (out)                                 slack -2.9

r057: ring output aim
---------------------

The link's ring outputs take 440 ps, and behind the tree its repair aims
15 ps inside that. The ring outputs recovered, and the rx CRC became the
link's worst path at +2.1 ps, launched 36 ps after its capture. The top
missed by 19.8 ps on ``rx_data[339]`` into the link, whose registers the
top's tree clocked 28 ps before its own mean.

r058: clock wires on M5 and M6
------------------------------

The tree is priced on M5, where it met its 20 ps bound (12.9 ps in the
link), but by the timer its registers lay 35 to 46 ps apart already, and
routed on M2 to M6 up to 60 ps. With the link's clock wires on M5 and M6 the
ring outputs went to +8.7 ps, and the rx CRC stayed the worst path at
+2.8 ps. At the top the same setting left one gcell at 102% and global
routing stopped, so the top keeps M2 to M7 for its clock. A trial swap by
STA on the link's final netlist, of every non-SLVT cell on the worst path
into each endpoint within 15 ps of its clock, took 220 cells to SLVT and the
link to +10.9 ps.

r059: SLVT swap on routed paths
-------------------------------

The eco stage of the link and the top swaps the cells of every path that
ends within 15 ps of its clock to SLVT, on extracted wires
(``flow/lib/vt_swap.tcl``); clock tree cells, spares, registers and
dont_touch cells keep their threshold. The first top run stopped on a port
buffer that is dont_touch::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance port_rx_data_156159

With those left out, the link took 220 SLVT cells and the top 4, and the
final stage read:

.. list-table:: r059
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - SLVT
     - worst path
   * - ``cre_lane``
     - +19.6
     - +8.7
     - 2.3%
     - adder stages
   * - ``cre_link``
     - +10.8
     - +9.0
     - 13.7%
     - ring outputs and rx CRC
   * - ``cre``
     - +8.0
     - +10.3
     - 3.6%
     - ``rx_data`` into the link

The first whole run of the top on this layout (in s019) failed its
``[frozen]`` table::

    fail pins: 2375 changes: axi_araddr[0] (was M5 182.064 0.0 182.088 0.084,
         is M5 178.608 0.0 178.632 0.084), ...
    fail pin_order: 2342 changes: ...

place_pins spreads the pins by the netlist, so the grade's new netlists had
moved the top's pins, and 542 of the lane's 544 and 1,658 of the link's
2,327 pins as well.

r060: release 1.2's pins
------------------------

``scripts/pin_places.py`` writes each signal pin's box from release 1.2's
DEF of the level (``flow/grade_1500/<level>_pins.tcl``), and the floorplans
put every pin back there after place_pins. A first try with place_pin
widened the link's and the top's 69 nm M6 pins to 70 nm, so the file sets
the boxes themselves. All pins of every level then equalled release 1.2's.
Lane +24.9 ps, top +11.2 ps, link -0.9 ps on one ring output,
``tx_data[163]``, behind five inverters from a register 40 ps late, with
every cell of the path already SLVT. The swap now also takes a launching
register. The top read the same port +11.2 ps against the tile's 360 ps.

r061: ring outputs at 435 ps
----------------------------

The link's ring outputs take 435 ps, and behind the tree its repair aims
20 ps inside that, at the same 455 ps as before. Every pin of every level
equals release 1.2's, and every register lies within 13.4 um of a spare
cluster.

.. list-table:: r061, the layout of release 2.0
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - SLVT
     - cells
     - spare clusters
   * - ``cre_lane``
     - +24.9
     - +9.5
     - 5.3%
     - 21,784
     - 46
   * - ``cre_link``
     - +5.4
     - +9.1
     - 13.1%
     - 55,802
     - 134
   * - ``cre``
     - +15.1
     - +10.4
     - 5.3%
     - 48,698
     - 99

r062: the scan enable tree
--------------------------

The link's whole run on r061 failed its electrical check::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 11 pins over; worst rebuffer2457/A 0.3602 ns (at most 0.32)

The pins are loads of one INVx1 with ten loads, a branch of the scan
enable tree, which case analysis holds constant in both modes, so the
flow's repair never timed it (the router's STA gave its slew as zero with
the case analysis on, 372 ps without). A last routed repair round of the
link's eco stage runs with ``scan_en`` and ``test_mode`` free in every mode
and ``repair_design -case_ports``: it mended 16 pins, and no slew is over
the limit with the case analysis off. Setup +5.4 ps and hold +9.1 ps did
not move, the top was not rebuilt, and only the link's views changed. A
first try that only lowered the slew limit changed nothing, since repair
saw no violation.

The hand-off check then failed: the tile's timing model read the rx data
inputs up to 38.3 ps later than flat timing at SS::

    FAIL rx_data[108] setup: model 473.1 ps, flat 434.8 ps, +38.3 ps
    timing model check ss: FAIL

With no time left to find why the new views moved, r062 was taken back, the
link is r061's again (the same DEF from the same inputs), and the 11 slew
pins stand in ``signoff/pending`` with their figure. The release is r061.

Whole sign-off runs of this layout are s019 (runs/s018-s019-signoff.rst).

Not checked here: other seeds of the placer, and a tree built against
routed wires. The link's registers still lie about 40 ps apart after
routing, which the SLVT swap works around rather than removes, and from run
to run at this period the link's worst slack moved between -2.9 and
+10.8 ps with small changes elsewhere.
