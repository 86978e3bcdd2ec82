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

Runs r048 to r059 (``runs/r047-r059-grade-1500.rst``) took the grade from
the first build to closure. The layout of run r059 is the release.

.. list-table:: Release 2.0 at 666 ps
   :header-rows: 1

   * - figure
     - ``cre_lane``
     - ``cre_link``
     - ``cre``
   * - setup at SS, flow (r059)
     - +19.6 ps
     - +10.8 ps
     - +8.0 ps
   * - setup at SS, sign-off (s019)
     - +24.0 ps
     - +9.4 ps
     - TOP_SETUP
   * - hold, sign-off (s019)
     - +9.5 ps
     - +8.9 ps
     - TOP_HOLD
   * - SLVT share
     - 2.3%
     - 13.7%
     - 3.6%
   * - cells, placed
     - 21,923
     - 55,203
     - 46,893
   * - utilization with spares (release 1.2)
     - 64.2% (64.0%)
     - 63.5% (63.4%)
     - own rows 34.9% (37.0%)
   * - cell area, sign-off (release 1.2)
     - 3,326.7 um2 (3,308.2)
     - 7,946.3 um2 (7,916.9)
     - TOP_CA
   * - power on the bench's workload (release 1.2 at 1.40 GHz)
     - 38.96 mW (37.07)
     - 80.94 mW (77.23)
     - TOP_PW
   * - leakage (release 1.2)
     - 0.527 mW (0.538)
     - 0.894 mW (0.874)
     - TOP_LK

The tile's SLVT share is 5.9%, against 8.9% in release 1.2, well under the
quarter a level that the plan allowed: built afresh at 666 ps with the
stations in place, the levels needed less repair than release 1.2's did at
714 ps. Cell area grew by 0.6% in the lane and 0.4% in the link, so the
partitions' utilization rose by 0.2 and 0.1 points; the grade's spares
(more clusters, below) add the rest. Power follows the clock: the lane and
link draw 5% more at 1.50 GHz than at 1.40 GHz (7% more cycles, and their
SRAMs' fixed estimates), and leakage moved by 2% either way.

Flat timing of the tile at 666 ps gives +15.3 ps of setup at SS and +9.0 ps
of hold at FF, and the two-tile run +139.6 ps and +83.4 ps. The shortest
input path of 25 ps is therefore covered at every boundary. The hand-off
views were built at 666 ps, and the tile's timing model agrees with flat
timing within 6.0 ps at SS and 3.9 ps at FF (tolerance 6 ps, so the slow
corner passes with nothing to spare). Every level's final netlist is proved
equal to release 1.1's RTL, and the scan chains of the lane and the link
shift clean.

The one miss is the locked testbench's ``reset_traffic`` run, which fails at
0.666 ns through a race in the bench (doc/verification.rst). Sign-off's
bench, gate-level, coverage and mutant checks need every run to pass, so
they stand open in ``signoff/pending`` for the three configurations, and
every whole run gives SIGNOFF OPEN with all other checks passing.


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

.. list-table:: Spares of release 2.0 (r059)
   :header-rows: 1

   * - level
     - clusters (for registers beyond 13 um)
     - spare cells
     - share of cells, of cell area
     - register to cluster, mean and worst
   * - ``cre_lane``
     - 39 (11)
     - 751
     - 3.7%, 2.5%
     - 5.8 um, 13.2 um
   * - ``cre_link``
     - 118 (37)
     - 2,242
     - 4.5%, 3.1%
     - 5.5 um, 15.1 um
   * - ``cre``
     - 109 (49)
     - 2,071
     - 4.9%, 3.3%
     - 5.1 um, 13.2 um (``reg_clk`` 11.1 um)

Release 1.2's top had read station registers 20.3 um from a cluster; here
every top register lies within 13.2 um. In the link one register ended
15.1 um from its cluster after legalizing, 0.1 um beyond the pitch. A
margin of 12 um took the spares to 7% of the lane's cells and the link over
its utilization target (r055), so the 13 um margin stands and that register
is listed as open.
