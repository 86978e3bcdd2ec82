The 1.50 GHz speed grade
========================

The processor's faster bin runs the core clock and the ring at 1.50 GHz, so
the ring moves 96.0 GB/s on each link at one flit per cycle. Release 2.0 is
that grade of the engine: release 1.1's function cycle for cycle, the same
tile outline (365.040 x 243.540 um) and the same top pins, closed at a
core_clk period of 666 ps instead of 714 ps.

From release 2.4 on one layout serves both rates: release 2.3's layouts,
which are this grade's flow on the mended RTL, are signed off at 666 ps
and at 714 ps (doc/releases.rst). Releases 1.0 to 1.2 (1.40 GHz) and 2.0 to 2.2 (1.50
GHz) carry the group retire and ``AXI_ID`` faults, and are no longer
offered. They still build at the commits that doc/releases.rst names.

The grade is built afresh from release 1.1's RTL tree (``build/r1.1/rtl``,
``rtl/`` with the patch of ``eco/1.1``) in ``build/r2.0`` by ``make grade``.
It is the same flow with a few settings of its own (``flow/grade.mk`` and
``flow/grade_1500/``):

* ``CORE_PERIOD=666`` in every SDC, for synthesis, layout, sign-off and the
  project's own timing checks. The register ring's crossing bound follows
  the period, so it is 666 ps.
* The partitions keep release 1.2's outlines (73.872 x 130.680 um and
  352.080 x 67.500 um) and pins. Only the top's rows see any other change.
* The partitions' port budgets, below.
* Each lane's AXI4 stations are held, with their own logic, to the south
  strip right below that lane.
* Release 1.2's spare plan (``eco/1.2/spares.tcl``) is placed with the logic
  after global placement, not in free room after routing.

Targets are those of release 1.2, with the period at 666 ps. They stand in
``signoff/<level>_1500.limits.toml``, which are the specification's limits
of each level with core_clk's period changed, and at the top one goal more,
``bench_ring_gbps`` at least 96.0. The configurations
``cre_lane_1500``, ``cre_link_1500`` and ``cre_1500`` include them. The
top's configuration has a ``[frozen]`` table whose start is release 1.2's
top DEF and which keeps its ports, pins, pin order and outline.

The testbench is release 1.2's with one file mended for the grade
(doc/verification.rst, The bench at 0.666 ns): its ``reset_traffic`` run
raced its own clock-edge clearance at 0.666 ns, and its ``ring_gbps``
figure was the 1.40 GHz rate. It now prints ``ring_gbps`` as flits per
cycle times 64 bytes over its own core_clk period, 96.1 GB/s at 0.666 ns
and 89.6 GB/s at 0.714 ns as before, so the top's goal of at least 96.0
GB/s judges the grade's one flit per cycle, beside the specification's
89.6.


Measure at 666 ps
-----------------

Before any change, release 1.2's routed layouts were timed at 666 ps, STA
only, at the slow corner with the final parasitics (``make grade-measure``,
``scripts/period_timing.tcl`` and ``scripts/path_classes.py``, run r047).
Each level was timed with its own SDC and the partitions' ports at 60% of
the period outside (400 ps), and the tile flat with the top's SDC. The link
and the top had stopped repairing at +6.7 ps and +3.8 ps of sign-off slack
at 714 ps, so this measure shows where their paths stand, not what they can
do.

.. list-table:: Release 1.2 at 666 ps, endpoints below zero and worst setup slack (r047)
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - level
     - path class
     - endpoints
     - worst (ps)
     - lever and expected gain
   * - ``cre_lane``
     - adder stages
     - 13
     - -20.4
     - Synthesis and repair at 666 ps. The worst path is the align shift
       that release 1.1's pass select feeds. The lane had +65.8 ps at
       714 ps before that change, about +18 ps at 666 ps, so 20 to 40 ps.
   * - ``cre_lane``
     - SRAM read, staging, ports
     - 0
     - +27.1
     - none needed (SRAM read +165.8 ps, SRAM write +48.2 ps, ports +47.0 ps)
   * - ``cre_link``
     - CRC and header
     - 170
     - -26.7
     - Synthesis at 666 ps and SLVT on the CRC trees of 512 bits, 30 ps.
   * - ``cre_link``
     - partition ports
     - 209
     - -11.0
     - The lane's send data reaches the link through four hold buffers,
       which the link's zero shortest input path asks for. A shortest outside
       path of 25 ps, which flat timing shows, removes most of them, about
       100 ps at SS.
   * - ``cre_link``
     - issue decision, ring ports, reset and scan
     - 5
     - -9.9
     - sizing and repair at 666 ps, 10 to 20 ps (SRAM read +217.6 ps)
   * - ``cre``
     - partition ports
     - 329
     - -37.6
     - A lane's store valid fans out to its write station's 16 entries of
       128 bits, spread over the centre column and the edge channels, through
       four hold buffers. Stations held below their lanes, 40 ps or more.
   * - ``cre``
     - AXI4 and ring ports
     - 15
     - -35.2
     - ``axi_wready`` to the write stations' select, the same lever
   * - ``cre``
     - bus stations
     - 34
     - -33.4
     - read pointer to presented data inside a write station, the same lever
   * - ``cre``
     - monitor, reset and scan, register node
     - 0
     - +41.3
     - none needed
   * - tile, flat
     - all
     - 526
     - -35.1
     - the sum of the above

The station lever comes from the floorplan of release 1.0, which meant to
hold each lane's stations in a region below the lane. Its instance pattern
did not allow for the escaped brackets in the netlist's names, so every
region stayed empty and the stations were placed freely. The top fill
figures of release 1.2 show the result: the south strip was 13% full and the
channel below the lanes 87% (``doc/floorplan.rst``). The grade fills the
regions. The fix is a setting of the grade, so releases 1.0 to 1.2 still
build as they were signed off.


Levers, in order
----------------

SLVT
  Synthesis maps to LVT and RVT, and repair may take SLVT where a path
  needs it. The plan's budget is a quarter of each level's cells, under the
  32% limit. The measured shares are in the results below, with leakage from
  sign-off's power check.

Sizing and repair targets
  Synthesis and every repair run at 666 ps with the levels' own margins of
  release 1.2 (5 ps setup, 10 ps hold behind the tree).

Port budgets
  Flat timing of release 1.2 at FF shows the lanes' send data reaching the
  link's pins at least 26 ps after the capturing register's clock, before any
  hold buffer of the link. The partitions' inputs therefore take a shortest
  outside path of 25 ps in place of zero. The longest stays at 60% of the
  period, 400 ps, in and out. Hold across each boundary is then judged by
  flat timing at FF, which must pass.

  .. list-table:: Partition port budgets at 666 ps (ps outside the partition)
     :header-rows: 1

     * - level
       - input, longest
       - input, shortest
       - output, longest
       - output, shortest
     * - ``cre_lane``
       - 400
       - 25
       - 400
       - 0
     * - ``cre_link``
       - 400
       - 25
       - 400
       - 0
     * - ``cre_link``, ring ports
       - 400
       - 0
       - 435
       - 0

  The link's ring ports face the tile's pins, whose budget is the tile's
  360 ps plus the top's port buffer and wire, with the neighbour's shortest
  path of zero. The ring outputs' 435 ps comes from the top, which read the
  link's worst ring output 11.2 ps inside the tile's budget when the link
  held it to 440 ps (r060).

Placement of stations
  Each station region (73.872 x 23.490 um, the south strip below its lane)
  takes the station's registers and every cell whose loads all lie in that
  station, found back from the registers: about 7,040 instances a lane.
  With the registers alone the multiplexers stayed by the centre column and
  global routing overflowed there, at up to 326% (r049). A spare cluster
  that falls in a region joins it.

Useful skew
  Not needed.

The RTL is not changed.


Results
-------

Runs r048 to r062 (``runs/r047-r062-grade-1500.rst``) took the grade from
the first build to closure, and r063 (``runs/r063-scan-enable-slew.rst``)
mended the slew of the link's scan enable tree. The release is run r061's
lane and top and run r063's link, which differs from r061's in two cell
masters; its views are equal to r061's.

.. list-table:: Release 2.0 at 666 ps
   :header-rows: 1

   * - figure
     - ``cre_lane``
     - ``cre_link``
     - ``cre``
   * - setup at SS, flow (r061)
     - +24.9 ps
     - +5.4 ps
     - +15.1 ps
   * - setup at SS, sign-off (s023 to s026)
     - +28.1 ps
     - +15.4 ps
     - +16.1 ps
   * - hold, sign-off (s023 to s026)
     - +9.3 ps
     - +8.8 ps
     - +10.2 ps
   * - SLVT share (release 1.2)
     - 5.3% (8.1%)
     - 13.1% (11.3%)
     - 5.3% (7.6%)
   * - cells, placed
     - 21,784
     - 55,802
     - 48,698
   * - utilization with spares (release 1.2)
     - 64.1% (64.0%)
     - 63.8% (63.4%)
     - own rows 36.1% (37.0%)
   * - cell area, sign-off (release 1.2)
     - 3,311.9 um2 (3,308.2 um2)
     - 8,000.3 um2 (7,916.9 um2)
     - 7,141.4 um2 (7,325.0 um2)
   * - power on the bench's workload (release 1.2 at 1.40 GHz)
     - 38.70 mW (37.07 mW)
     - 81.05 mW (77.23 mW)
     - 28.4 mW own, 266.5 mW with the partitions' estimates (27.0 mW, 255.73 mW)
   * - leakage (release 1.2)
     - 0.532 mW (0.538 mW)
     - 0.899 mW (0.874 mW)
     - 0.074 mW (0.154 mW)

The tile's SLVT share is 7.6%, against 8.9% in release 1.2, far under the
quarter of each level's cells that the plan allowed. Built afresh at 666 ps
with the stations in place, the lane and the top needed less repair than
release 1.2's did at 714 ps; the link took 13.1% against 11.3%, most of the
rise being the swap of its ring output and CRC paths. Upsizing added little: at sign-off the lane's cell area is 0.1% and the
link's 1.1% over release 1.2's, and with the grade's extra spares the
utilization rose by 0.1 point in the lane and 0.4 in the link. Power
follows the clock: the lane draws 4.4% more at 1.50 GHz than at 1.40 GHz and the
link 4.9% more, under the 7.1% more cycles, since the SRAMs' part is a
fixed estimate. Leakage fell 1.1% in the lane and rose 2.9% in the link.

Flat timing of the tile at 666 ps gives +10.6 ps of setup at SS and +9.1 ps
of hold at FF, and the two-tile run +144.3 ps and +88.8 ps, so the inputs'
shortest outside path of 25 ps is covered at every boundary. The hand-off
views were built at 666 ps, and the tile's timing model agrees with flat
timing within 5.0 ps at SS and 3.8 ps at FF (tolerance 6 ps). Every level's
final netlist is proved equal to release 1.1's RTL, and the scan chains of
the lane and the link shift clean. The top's 24 chains shift clean too (s022, a ``make signoff`` of a clean
checkout of commit a4c9c75, and again in s026); the compile of that
simulation's symbol table takes 29 GB in one process, and it now compiles
alone, before the rest (``scripts/scan.mk``). Static IR at the top is 1.75% on VDD, 1.51% on VSS and 0.19% on VDD_MON, within 2%.

With the mended bench every sign-off check passes at every level: whole
runs with ``--record`` gave SIGNOFF PASS at ``cre_lane_1500`` (s023),
``cre_link_1500`` (s024) and ``cre_1500`` (s025), and so did the ``make
signoff`` of a clean checkout of the release commit (s026). Before the mend,
the bench of commit 0394c34 failed its ``reset_traffic`` run at 0.666 ns
through a race of its own (s022), and sign-off's bench, gate-level,
coverage and mutant checks stood open.

In s019, 11 pins of one branch of the link's scan enable tree also read
0.360 ns of slew at SS against the 0.32 ns limit: case analysis holds that
net constant in both modes, so the flow's repair never timed it, and a
repair round with it lifted (r062) moved the link's rx input views 38 ps
from flat timing and was taken back. Run r063 instead gives the tree's
drivers whose nets read over 290 ps, with the case analysis lifted in every
mode, their SLVT twin, which keeps every wire: two INVx1 swapped, the worst
net fell from 372.7 to 288.2 ps in the flow, and sign-off's electrical check
passes (s020).

The flow's repair never sees the scan enable and test mode trees, since
case analysis holds them constant in both modes; only the link has a stage
that checks their slew (r063). Sign-off's electrical check reads the slew
on those trees' pins as well (s019 found 11 of the link's over the limit),
and it passes at every level in this release's runs (s023 to s026). Its
worst slew pin at SS lies on the scan enable tree in the lane and the link,
and elsewhere at the top:

.. list-table:: Slew of the scan enable and test mode trees at SS, limit 0.32 ns
   :header-rows: 1

   * - level
     - sign-off's worst pin at SS (run)
     - margin
     - scan enable tree, own measure (m001)
     - test mode tree, own measure (m001)
   * - ``cre_lane``
     - ``rebuffer589/A``, scan enable, 0.2835 ns (s023)
     - 36.5 ps
     - 292.6 ps at ``rebuffer589/A``, 27.4 ps margin
     - 180.9 ps, 139.1 ps margin
   * - ``cre_link``
     - ``rebuffer11212/A``, scan enable, 0.2848 ns (s024)
     - 35.2 ps
     - 288.2 ps at ``rebuffer11212/A``, 31.8 ps margin
     - 36.7 ps, 283.3 ps margin
   * - ``cre``
     - ``wire9756/A``, not on those trees, 0.2777 ns (s025)
     - 42.3 ps for the level, so at least that on the trees
     - 193.2 ps, 126.8 ps margin
     - 137.7 ps, 182.3 ps margin

Sign-off's check reports only the level's worst pin, so its margin on a
tree is at least the level's margin and exactly that where the worst pin is
on the tree. The own measure (``make clock-measure``) walks each tree from
its port through buffers and inverters to the first other loads with the
case analysis lifted. On the same pins it reads 9.1 ps (lane) and 3.4 ps
(link) more than sign-off. The whole difference lies in the parasitics: the
own measure reads the SPEF that the flow's final stage writes, while
sign-off extracts the same DEF again with the same rules and its own via
resistances. The flow's SPEF holds about 9% more capacitance (4.91 against
4.29 fF on the net into ``rebuffer589/A``, 23.97 against 21.92 pF over the
whole lane) and resistance within 2%. With sign-off's SS parasitics in its
place, the own measure reads 283.48 ps at ``rebuffer589/A``, sign-off's
283.485, and 284.20 ps at the link's ``rebuffer11212/A`` against 284.8;
sign-off's Liberty, its SDC variables, case analysis kept or lifted, and
on-chip variation each moved the figure by less than 0.3 ps. Which
extraction is nearer the silicon was not looked into, nor the fast corner
or the top. The own measure errs on the safe side. Either way the lane's
and the link's scan enable trees hold about 27 to 36 ps of margin at SS,
the thinnest of any slew at those levels. At FF the trees read at most
157.6 ps (own measure).

Clock trees at 666 ps
---------------------

``make clock-measure`` (``scripts/clock.mk``, ``scripts/clock_measure.tcl``)
times the release's routed layouts, STA only, one session a level and
corner, each level with its own func SDC (the top alone with the partitions'
timing views of the corner) and the whole tile flat. It measures each
clock's insertion delay from the clock port to every register clock pin,
midway between the pin's early and late arrival so that the SDC's 5% derates
cancel, their spread (the global skew), and the timer's worst setup and hold
skew between the launching and capturing clock pins of timed paths. This is
a measure and judges nothing. Figures of run m001, on the build of the
release's DEFs (those of s022 and of the make signoff of this release), in
ps:

.. list-table:: Clock trees of release 2.0 at 666 ps (m001)
   :header-rows: 1

   * - level, clock
     - register sinks
     - insertion at SS, min / mean / max
     - global skew at SS
     - insertion at FF, min / mean / max
     - global skew at FF
   * - ``cre_lane``, ``core_clk``
     - 4,525
     - 166.7 / 173.7 / 182.6
     - 15.9
     - 96.1 / 100.7 / 106.4
     - 10.3
   * - ``cre_link``, ``core_clk``
     - 9,399
     - 228.3 / 235.9 / 257.2
     - 28.9
     - 131.3 / 138.0 / 151.7
     - 20.4
   * - ``cre`` alone, ``core_clk``
     - 9,250
     - 377.3 / 394.1 / 418.4
     - 41.2
     - 225.4 / 234.3 / 243.5
     - 18.0
   * - ``cre`` alone, ``reg_clk``
     - 83
     - 111.4 / 113.1 / 113.7
     - 2.3
     - 65.9 / 66.7 / 67.1
     - 1.1
   * - the tile flat, ``core_clk``
     - 36,749
     - 377.3 / 395.8 / 418.4
     - 41.2
     - 217.8 / 232.0 / 243.5
     - 25.7

At the top alone the partitions' clock pins see 159.0 to 235.0 ps at SS
(89.0 to 137.1 ps at FF), early by about the partitions' own insertion, so
that flat the tile's registers span the same 377 to 418 ps as the top's
own. The lane's 8 clock gates sit at 80.5 to 86.9 ps at SS.

The timer's worst skew on timed paths, with uncertainty and CRPR, is at SS
(FF): lane +125.5 ps setup, which is a clock gating check with the gate's
clock pin as the capture, and +71.5 ps hold (+82.0, +38.7); link +68.0 and
-55.5 ps (+52.3, -35.9); top alone, with the views' internal clock delay
added at the partition pins, +99.0 and -76.9 ps (+61.1, -46.9); flat +125.6
and -79.9 ps (+82.1, -50.1). Every path has those skews within its slack:
sign-off's setup and hold slacks of this release pass at every level.

The link's registers, about 40 ps apart after routing in r058, span 28.9 ps
at SS on this layout by the midpoint, and 61.1 ps from the earliest derated
arrival to the latest (212.5 to 273.6 ps). The measure does not explain the
link's flow slack moving between -2.9 and +10.8 ps from run to run: it
times one layout, and the layouts stay.


Spares
------

Each level carries release 1.2's clusters (``eco/1.2/spares.tcl``), one for
each 15 um square that holds registers, at the registers' mean place after
global placement. A register still further than 13 um (the pitch less 2 um
for legalizing) from every cluster then gets a cluster among such registers,
in squares of half the pitch, until none is left. The legalizer makes room
for the clusters beside their registers, and a cluster that falls in a
station's region joins it. The tie nets and spare gates are kept from
repair, and the flops and clock gates stay off the clock tree with their
clock pins tied low. Each level's final stage writes the spare list
(``final/spares.csv``), which ``make grade-handoff`` copies into the
hand-off.

.. list-table:: Spares of release 2.0 (r061)
   :header-rows: 1

   * - level
     - clusters (for registers beyond 13 um)
     - spare cells
     - share of cells, of cell area
     - register to cluster, mean and worst
   * - ``cre_lane``
     - 46 (18)
     - 886
     - 4.5%, 3.0%
     - 5.6 um, 12.9 um
   * - ``cre_link``
     - 134 (46)
     - 2,546
     - 5.0%, 3.5%
     - 5.5 um, 13.2 um
   * - ``cre``
     - 99 (40)
     - 1,881
     - 4.2%, 2.9%
     - 5.4 um, 13.4 um (``reg_clk`` 8.6 um)

Release 1.2's top had read station registers 20.3 um from a cluster; here
every register of every level lies within 13.4 um. The extra clusters cost
spares: 7,971 a tile against release 1.2's 5,557. A
margin of 12 um had taken the spares to 7% of the lane's cells and the link
over its utilization target (r055).
