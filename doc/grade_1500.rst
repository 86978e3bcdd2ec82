The 1.50 GHz speed grade
========================

The processor's faster bin runs the core clock and the ring at 1.50 GHz, so
the ring moves 96.0 GB/s on each link at one flit per cycle. Release 2.0 is
that grade of the engine: release 1.1's function cycle for cycle, the same
tile outline (365.040 x 243.540 um) and the same top pins, closed at a
core_clk period of 666 ps instead of 714 ps. Releases 1.0 to 1.2 stay as
they were and are still built and signed off at 1.40 GHz.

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
of each level with only core_clk's period changed. The configurations
``cre_lane_1500``, ``cre_link_1500`` and ``cre_1500`` include them. The
top's configuration has a ``[frozen]`` table whose start is release 1.2's
top DEF and which keeps its ports, pins, pin order and outline.

The testbench is the same. It prints ``ring_gbps`` as flits per cycle times
64 bytes times 1.4, the 1.40 GHz grade, so the bench's goal stays 89.6 GB/s,
one flit per cycle. At 1.50 GHz one flit per cycle is 96.0 GB/s. That figure
is derived from the bench's flits per cycle and is not printed by it.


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
   * - setup at SS, sign-off (s019; link s020)
     - +28.1 ps
     - +15.4 ps
     - +16.1 ps
   * - hold, sign-off (s019; link s020)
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
checkout of commit a4c9c75); the compile of that simulation takes 29 GB in
one process. Static IR at the top is 1.75% on VDD, 1.51% on VSS and 0.19% on VDD_MON, within 2%.

One miss remains. The locked testbench's ``reset_traffic`` run fails at
0.666 ns through a race in the bench (doc/verification.rst). Sign-off's
bench, gate-level, coverage and mutant checks need every run to pass, so
they stand open in ``signoff/pending`` for the three configurations, and
every whole run gives SIGNOFF OPEN, with all other checks passing.

In s019, 11 pins of one branch of the link's scan enable tree also read
0.360 ns of slew at SS against the 0.32 ns limit: case analysis holds that
net constant in both modes, so the flow's repair never timed it, and a
repair round with it lifted (r062) moved the link's rx input views 38 ps
from flat timing and was taken back. Run r063 instead gives the tree's
drivers whose nets read over 290 ps, with the case analysis lifted in every
mode, their SLVT twin, which keeps every wire: two INVx1 swapped, the worst
net fell from 372.7 to 288.2 ps in the flow, and sign-off's electrical check
passes (s020).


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
