Floorplan
=========

The tile is a 3:2 rectangle, 365.040 um wide and 243.540 um tall
(88,902 um2) in run r036 and in the layout of the release run s010, with a
core margin of 2.592 um on the west and east and 2.7 um on the south and
north. The link partition runs as a strip along the north
side of the core, so that its rx end faces the west edge and its tx end the
east edge. Between the link and each of these edges lies a port strip of
rows, 3.888 um wide, which holds the buffers of the ring ports. Below it the
four lanes stand in one row, L0 and L1 in the west, L2 and L3 in the east,
with the top's centre column between L1 and L2. The south strip under the
lanes holds the AXI4 manager, and each lane's R and W stations sit right
below that lane. The scripts that build it are ``flow/lib/plan.tcl`` (the
fixed steps and margins), ``flow/lib/outline.tcl`` (the sizes below, from
the netlists) and ``flow/<block>/floorplan.tcl``.

.. list-table:: Outline of run r036
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - width (um)
     - height (um)
   * - die
     - 0
     - 0
     - 365.040
     - 243.540
   * - port strips
     - 2.592, 358.560
     - 2.700
     - 3.888
     - 238.140
   * - ``u_link``
     - 6.480
     - 173.184
     - 352.080
     - 67.500
   * - ``u_lane0`` .. ``u_lane3``
     - 6.480, 88.560, 202.608, 284.688
     - 34.290
     - 73.872
     - 130.680
   * - centre column
     - 162.432
     - 34.290
     - 40.176
     - 130.680
   * - ``u_monitor``
     - 170.640
     - 90.624
     - 24.000
     - 18.000
   * - south strip
     - 2.592
     - 2.700
     - 359.856
     - 23.490

Sizes
-----

The outline follows from the synthesized netlists of the three levels, each
at the density that it is sized to. ``make outline`` runs
``flow/lib/outline.tcl``, which sums each netlist's cell and macro area from
the LEF sizes, grows the cell area by what scan, taps, port buffers, the clock
tree and repair added from synthesis to the routed level in an earlier run,
and divides by the level's utilization. The results go to
``build/plan/outline.tcl``, which every floorplan reads. For the netlists of
the release build (commit 3491b4b, the sources of run s010) the areas are:

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - growth to routed (run)
     - macros
     - utilization
     - area needed
   * - ``cre_lane``
     - 2,650.9 um2
     - 1.236 (r035)
     - 2,809.0 um2
     - 64%
     - 9,509 um2
   * - ``cre_link``
     - 5,999.4 um2
     - 1.280 (r035)
     - 6,946.7 um2
     - 62%
     - 23,590 um2
   * - ``cre`` (its own cells)
     - 4,783.2 um2
     - 1.515 (r029)
     - 432.0 um2 (monitor)
     - 55%
     - 13,961 um2

The lanes' and the link's utilizations are the specification's targets. The
top has none, and 55% leaves its south strip room for the 512-bit R and W
wiring that crosses it from the pins to the stations.

The four lanes, the two lane gaps (8.208 um) and a centre column of at least
40 um (the monitor's 24 um with its 4 um keep-out on both sides, and 4 um on
either side for the wires of the register node and the monitor interface)
span the link strip, which spans the core but for the port strips. The die
is 3:2, and the south strip gets what is left of its height. For a lane
height ``h`` that gives::

    lane width  w = 9,509 / h
    link width  L = 4 w + 2 x 8.208 + 40
    link height     23,590 / L
    die width   D = L + 2 x (2.592 + 3.888)
    south strip S = D / 1.5 - 2 x 2.7 - 23,590 / L - 2 x 8.1 - h

and the top's room is ``S L + 40 h``. The script takes the tallest lanes
(the smallest die) for which that room holds the top's 13,961 um2 and the
south strip is at least 20 um. In the release build that is ``h`` =
129.00 um, a 25.06 um south strip and a lane 73.71 um wide. Partitions stand
on the 0.432 um step (see below), so the lane width is rounded up to
73.872 um (171 steps) and the die width to 365.040 um (845 steps), the
figures of run r035. The link strip is then 365.040 - 2 x 6.48 = 352.080 um
wide, and the centre column 352.080 - 4 x 73.872 - 2 x 8.208 = 40.176 um.

Each partition's floorplan sizes its height again from its own netlist at
its floorplan, after the scan swap, grown to the routed stage (release
build)::

    lane  (2,981 x 1.12 + 2,809) / 0.64 = 9,605 um2 / 73.872 = 130.02 um
          -> 130.14 um of rows, 130.68 um with the edge rows
    link  (cells x 1.145 + 6,947) / 0.62 = 23,549 um2 / 352.080 = 66.89 um -> 67.50 um with the edge rows

The rows of a partition stop one row short of its north and south edges.
The grid's vias on a rail at the edge reach 23 nm past it, and the abstract
then closed that strip of M5 and M6 over every pin on the edge, so that the
top's router could reach none of them without a short.

Down the tile, the 3:2 outline gives 365.040 / 1.5 = 243.36 um, rounded up
to 243.54 um (pairs of rows). The link strip stands as high as the 0.192 um
step allows, and the lanes start on the first row at least a channel below
it::

    243.54 - 2.7 - 67.50 = 173.34  ->  173.184 (902 x 0.192)
    173.184 - 8.1 - 130.68 = 34.404  ->  34.290 (a row from the core edge)

The channel above the lanes is then 8.214 um, and the south strip gets
34.29 - 8.1 - 2.7 = 23.49 um. The die is 88,902 um2 (run r036), within the
goal of 92,000 um2.

Routed, the levels came out at these densities (run r036): lanes 63.4% and
link 62.7%. The top's own cells fill its rows unevenly. ``make top-fill``
counts them (taps included) by region, on the top of release 1.1, which is
run r036's layout, and on release 1.2's with its spares (run r045):

.. list-table:: Fill of the top's own rows
   :header-rows: 1

   * - region
     - rows
     - cells, release 1.1
     - cells, release 1.2
   * - south strip, 23.38 um of rows
     - 8,412 um2
     - 1,083 um2 (12.9%)
     - 1,104 um2 (13.1%)
   * - channel below the lanes, 8.21 um
     - 2,627 um2
     - 2,221 um2 (84.5%)
     - 2,284 um2 (86.9%)
   * - centre column
     - 4,431 um2
     - 2,923 um2 (66.0%)
     - 2,992 um2 (67.5%)
   * - channel above the lanes, lane gaps, port strips
     - 4,899 um2
     - 1,102 um2 (22.5%)
     - 1,160 um2 (23.7%)
   * - all
     - 20,369 um2
     - 7,328 um2 (36.0%)
     - 7,540 um2 (37.0%)

The AXI4 stations settled in the channel right below their lanes, so the
south strip holds little logic and is mostly room for the 512-bit R and W
wiring from the pins. Its size is set by the 20 um floor, not by its cells.
With the south strip at that floor, the equations above give lanes 130.72 um
tall and 72.74 um wide, rounded to 73.008 um, and a die of 361.408 x
241.380 um (87,237 um2). A later outline could therefore recover about
1,700 um2, 1.9% of today's 88,902 um2, and no more while the floor stands.
This figure is computed from the equations and has not been through the
flow.

The floorplan script builds a region for each lane's stations in the south
strip right below that lane, but its instance pattern did not allow for the
escaped brackets in the netlist's names. The regions stayed empty in
releases 1.0 to 1.2, the stations were placed freely, and the fill above is
what came of that. The 1.50 GHz grade fills the regions with the stations
and every cell whose loads all lie in one of them (doc/grade_1500.rst). On
its top (run r061) the south strip is 72.0% full (69.9% without spares), the
channel below the lanes 15.9%, the centre column 8.7% and the other rows
10.2%, with 7,559 um2 of cells and spares in all. The strip then holds its
own logic as well as the R and W wiring, so the 1,700 um2 above does not
apply to that grade.

Runs r033 and r034 used a first derived outline, 368.496 um wide, sized
with earlier growth figures. Run r035 measured the growth again, after the
link's SRAM clock pins got separate buffers and its hold repair added far
fewer cells, and the outline came out at 365.040 um.

The earlier outline (407.808 x 272.160 um, runs r019 to r029) came from the
first estimate of 56,000 cells per lane. The lanes synthesized to a third of
that, so the south strip took the height that they left (59 um) and the top's
own cells filled about 17% of the top's free area. The link strip was 76.68
um tall at 47 to 50.5%, because its send queue SRAMs stood in a row with the
low flit halves passing under them. Run r031 moved the tx port between the
two SRAM pairs, so that no flit half passes under an SRAM, and the strip now
routes at its 62% (below).

Every partition and the monitor stand on the top's routing tracks, or the
router finds no access to their pins. The lanes' pins and the link's south
pins are on M5, so their x must be a multiple of 0.432 um (the site and the
M5 pitch). The link's rx and tx pins are on M4 and M6, so its y must be a
multiple of 0.192 um. The monitor's pins are on M4, so its y is a multiple of
0.048 um. The partitions therefore start at 6.480 um (15 x 0.432), that is
the west margin of 2.592 um (6 x 0.432) and the port strip of 3.888 um
(9 x 0.432), and the lane gap is 8.208 um (19 x 0.432).

If the RTL grows, ``make outline`` gives a larger tile, and every level is
floorplanned again.

Cells per level
---------------

Standard cells without macros, taps and fillers, synthesized from the RTL of
commit 70653f0 and routed in run r036. doc/plan.rst (Levels and units) gives
why the lanes stand at a third of the statement of work's estimate.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - registers
     - routed
   * - ``cre_lane``
     - 56,000
     - 17,718
     - 4,525
     - 20,724
   * - ``cre_link``
     - 58,000
     - 40,023
     - 9,399
     - 53,451
   * - ``cre`` (partitions as black boxes)
     - 28,000
     - 30,937
     - 9,333
     - 46,370

Macros
------

Every SRAM of the kit has its pins on one 42 um (or 46.8 um) edge, on M4.
They are placed so that this edge faces the logic that uses it:

- In a lane, bank 0 (``u_staging_ram[0]`` and ``[1]``) stands on the west edge
  mirrored (MY) and bank 1 (``[2]`` and ``[3]``) on the east edge (R0), both
  stacked around the lane's middle. The adders lie between the two banks.
- In the link, the send queue SRAMs stand in two facing pairs along the north
  edge, each pair around a 21.6 um column of logic. SRAM k holds flit half
  k % 2 of bank k / 2, so a pair is one half of the flit in both banks: 0 (MY)
  and 2 (R0) hold the low half, 1 (MY) and 3 (R0) the high half. The high
  pair stands at the east edge and the low pair west of it, with the tx port
  in a 25.9 um zone between them, so that each half reaches the tx register
  from its own side and no flit half passes under the other pair (r031). Each
  column holds that half's slots, hold register and write muxes. The two
  descriptor SRAMs are stacked at the north edge west of the send queue,
  mirrored, with their pins facing east into a 21.6 um column of their own.
- The monitor sits in the centre column with its middle at the lanes' centre
  (0.1 um off, from the track step). A 4 um hard placement blockage surrounds
  it, and M4 to M7 are blocked over it, so no signal wire crosses it. The M4
  blockage stops 1 um short of the north edge, where the pins are. The
  monitor's own blockage closes M3 over the pins, so the top enters them from
  M5, through a notch 0.072 um wide and 0.1 um deep over each pin in the M5
  blockage. A notch holds the via and its wire and no other track.

The lanes are identical and unmirrored. Their pins are all on the north and
south edges and their SRAMs are placed symmetrically, so mirroring would not
shorten any wire.

Pins
----

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
   * - ``cre``
     - west, within the link strip
     - ``rx_*``
   * - ``cre``
     - east, within the link strip
     - ``tx_*``
   * - ``cre``
     - south, below lane k
     - ``axi_rdata``, ``axi_wdata`` and ``axi_wstrb`` slices of lane k
   * - ``cre``
     - south, below the centre column
     - all other ``axi_*``
   * - ``cre``
     - north, over the centre column
     - ``reg_*``, clocks, resets, ``scan_en``, ``test_mode``, the top's own
       ``scan_in`` and ``scan_out`` (chains 20 to 23)
   * - ``cre``
     - north, over the partition served
     - ``scan_in`` and ``scan_out`` of the partitions' chains (0 to 19)
   * - ``cre_link``
     - south, above lane k
     - the issue and send slices of lane k
   * - ``cre_link``
     - south, above the centre column
     - control, CSR, AXI4 events, clock, reset, ``scan_en`` and ``test_mode``
   * - ``cre_link``
     - north, above the centre column
     - ``scan_in`` and ``scan_out``
   * - ``cre_lane``
     - north
     - issue, send, ``flush``, ``throttle``, clock, reset and scan
   * - ``cre_lane``
     - south
     - ``operand_*``, ``store_*``

Top pins are on M5 (north and south) and on M4 and M6 (west and east).
Partition pins are on M5 and on M4 and M6.

Every ring port has one buffer (``BUFx4_ASAP7_75t_L``, named ``port_`` and
the port) between it and the link's pin. The floorplan places it in the port
strip, in the free site nearest the die edge of the row nearest the port, and
fixes it there, with its nets kept from repair. A buffer left to placement
went into the centre column, where the ring paths lost 900 ps (run r003).
The ring ports have 360 ps outside the tile, measured from the mean clock
arrival, and the buffer and its 3 um of wire on each side take about 20 ps
of that.

The scan ports have 250 ps outside the tile, and a partition's scan inputs 400
ps outside the partition (428 ps in releases 1.0 to 1.2), so the top's wire
from a scan port to a partition gets about 150 ps (178 ps). From the centre
column to ``u_lane0`` that wire took 150 ps, and from the north edge across
the strip to the link's south edge 95 ps. Each partition's scan ports
therefore stand over it, and the link's scan pins lie on its north edge under
the top's ports, where the nets are 3 um long.

Routing layers and the chip's M7 tracks
----------------------------------------

Partitions route on M2 to M6 and the top on M2 to M7. The chip keeps every
third M7 track. We rebuild the top's M7 track grid from the kit's pitch
(0.064 um) with two patterns of pitch 0.192 um, so the router has two tracks
of every three and cannot use the third. The chip's tracks are then at
x = 0.144 + 0.192 k um. We chose this over routing blockages, which would
also close the M7 vias of the power grid and cost a shape per track.

M6 and M7 are closed over the monitor (x 170.640 to 194.640 um, y 90.624 to
108.624 um in run r036), so the chip's M7 tracks that cross it are
interrupted there. The tile abstract closes M1 to M6 over the die and shows M7 to M9 as drawn, so the
chip's M7 tracks stay open in it except over the monitor, where it carries the
M7 blockage.
These are the tracks k = 888 to 1013, 126 tracks from x = 170.640 um to
x = 194.640 um, both edges included. Every other chip track runs the full
height of the tile.

Power grid
----------

Each partition has M1 and M2 rails, M5 straps of 0.12 um at a pitch of
4.32 um and M6 straps of 0.16 um at a pitch of 5.4 um, with one VDD and one
VSS strap in every pitch. Its VDD and VSS pins are the M6 straps. The kit's
SRAMs have their supply pins on M4 across the whole macro, and the M5 straps
pass over them, so the SRAM grid consists only of vias from M4 to M5 and from
M5 to M6.

A partition may drop 1% of the 0.7 V supply (7 mV) on VDD and on VSS. Its
analysis holds every M6 strap at the supply, so the whole budget is spent
below M6. The sign-off workload draws these currents:

.. list-table::
   :header-rows: 1

   * - block
     - power
     - current
     - area
     - density
     - of which logic
   * - ``cre_lane``
     - 37.2 mW
     - 53 mA
     - 9,644 um2
     - 5.5 uA/um2
     - 11.5 mW on 6,481 um2 of rows, 2.5 uA/um2
   * - ``cre_link``
     - 78.0 mW
     - 111 mA
     - 30,277 um2
     - 3.7 uA/um2
     - 35.6 mW on 22,246 um2 of rows, 2.3 uA/um2

The rest is the SRAMs, 6.4 mW each in the lane and 5.4 or 7.9 mW each in the
link. The technology LEF carries no resistance, so the analysis takes the
kit's sheet resistances:

.. list-table::
   :header-rows: 1

   * - layer
     - sheet resistance
     - grid shape
     - resistance
   * - M1
     - 1.268 ohm/sq
     - rail, 0.018 um
     - 70 ohm/um
   * - M2
     - 0.832 ohm/sq
     - rail, 0.018 um
     - 46 ohm/um
   * - M5
     - 0.463 ohm/sq
     - strap, 0.12 um
     - 3.9 ohm/um
   * - M6
     - 0.380 ohm/sq
     - strap, 0.16 um
     - 2.4 ohm/um

A cut has 17.2 ohm on V1 to V3 and 11.8 ohm on V4 and V5. The M1 and M2 rails
lie on each other and are joined along their whole length, which gives 28
ohm/um for the pair. The rails are therefore where the drop arises. The even
load of the logic (2.5 uA/um2 over the 0.54 um of row that a rail feeds) drops
only 0.55 mV midway between straps 10.8 um apart. The clock tree's leaf
buffers are what count. A BUFx12 leaf draws 43 uW (62 uA), and every
micrometre of rail between it and a strap costs 1.7 mV.

The first grid had M5 straps every 10.8 um, and the routed lane dropped
15.9 mV on VDD (2.27%) and 15.3 mV on VSS. Next to the east staging bank the
strap fell into the bank's halo, where no rail reaches, so the rows there ran
10.2 um past the last strap that fed them. A leaf buffer 7.3 um out
(``clkbuf_leaf_26_core_clk``) took about 12 mV of the drop on the rail alone.

At 4.32 um from an offset of 0.672 um, the rows of both partitions end within
2.3 um of a strap of each net (in the lane, VDD straps stand at 17.952 and
65.472 um in rows from 17.82 to 66.42 um), and no cell between two straps is
more than 2.16 um from one. A leaf buffer at such a row end costs at most 4.0
mV on the rail, and one between two straps at most 1.9 mV. Six short rows of
the link, between its descriptor SRAMs, end 3.1 um out, where a leaf buffer
would cost 5.3 mV. Per 4.32 x 5.4 um cell of the mesh, the M5 strap collects
about 58 uA, which drops 0.15 mV along it and 0.3 mV in its two V5 cuts, and
the M2 to M5 stack (20 ohm) adds 0.1 mV. The worst case is thus 4.6 mV
(0.66%), or 5.9 mV (0.84%) in those six rows. The straps take 7% of the M5
tracks and 8% of the M6 tracks.

The top may drop 2% (14 mV) on VDD and on VSS, measured from its bumps to
the partitions' M6 pins and its own cells, and ``VDD_MON`` another 2%. At the
sign-off workload the tile draws 255 mW, that is 364 mA on each of VDD and
VSS, of which 110 mA go to the link and 53 mA to each lane (run r036).

The top's grid has four tiers. Its own rows have the partitions' rails and
M5 straps (0.12 um, a VDD and VSS pair every 4.32 um), placed so that a pair
lies inside each 3.888 um port strip. M6 straps of 0.16 um, a pair every
5.4 um, run east and west at exactly the heights of the link's own M6
straps, so that beside the link, in the port strips, they meet the link's
straps at its edge and keep clear of the ring ports' wires. M8 runs east and
west and M9 north and south, both carrying nothing but power, with straps of
1.6 um, the widest that the rule deck has passed, and 1.0 um between
neighbours, in VDD and VSS pairs every 10.8 um.

The chip keeps every third M7 track, so no supply shape of the tile may
cross one. A via stack straight from M6 or M5 to M8 would, because its M7
shape takes the width of the crossing. The supplies therefore step through
M7 on straps of a single track (0.032 um), snapped onto the top's own
tracks, a VDD and a VSS strap every 1.152 um. Each M6 strap, the
partitions' M6 pins included, meets these M7 straps every 1.152 um with one
V6 cut, and each M8 strap meets them with a column of V7 cuts across its
1.6 um. Over the whole tile 671 such straps were drawn, and none of their
shapes or vias lies on one of the chip's tracks outside the monitor (checked
on the floorplan of r036).

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - share per net
     - where
   * - M5
     - 0.12 um, pair every 4.32 um
     - 2.8%
     - the top's rows
   * - M6
     - 0.16 um, pair every 5.4 um
     - 3.0%
     - the top's rows, and the partitions' own
   * - M7
     - 0.032 um, pair every 1.152 um, on the top's tracks
     - 2.8%
     - whole die
   * - M8
     - 1.6 um, pair every 10.8 um
     - 14.8%
     - whole die
   * - M9
     - 1.6 um, pair every 10.8 um
     - 14.8%
     - whole die

``flow/cre/grid.tcl`` derives every offset from the core area, the link and
the monitor at run time, so the grid follows the outline. M8 to M9 vias use a
cut pitch of 0.114 um and the others 0.078 um, because the kit's default
arrays break the spacing rules.

The tile's bumps are a micro-bump array at a 40 um pitch with pads of 20 um,
VDD and VSS alternating like a chessboard. The array is phased so that one
site lies over the monitor's centre, and that site is ``VDD_MON``'s own bump.
On the outline of r036 that gives 9 x 6 sites, about 13.5 mA per bump. A pad
is fed over its whole area: the analysis gets a feed point every 1.6 um along
each strap of the pad's net that lies wholly under the pad.
``scripts/bumps.py`` reads the die, the monitor and the M9 straps from the
top's DEF and prints the ``[power]`` sources for ``signoff/cre.toml``, whose
comment says so::

   python3 scripts/bumps.py build/cre/floorplan/cre.def --pitch 40 --pad 20

The analysis draws a partition's current at the middle of each of its supply
pin shapes. Written as one shape across the block, each M6 strap put its
whole current at one point of the top's grid, so the views now write the
partitions' supply straps in pieces of at most 5.4 um, which cover the same
metal and spread the current as the cells draw it.

An estimate for the mesh: a VDD bump feeds about 27 mA over 40 x 80 um of
tile. M8 and M9 together give each net about 1.4 ohm a square, so the spread
from a 20 um pad to the middle between bumps costs about 3 mV, the M7
stitches and cuts well under 1 mV, and the top's rows, like the partitions',
a few mV. The runs gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - run
   * - M8 and M9 at 21.6 um, via stacks, one feed point per bump
     - 9.19% (64.3 mV)
     - 12.51% (87.6 mV)
     - r029 (sign-off, final top)
   * - M8 and M9 at 10.8 um, via stacks, 40 um bumps
     - 8.22% (57.6 mV)
     - not measured
     - r032 (sign-off on r029's routed top)
   * - first grid of r036, no M6 in the port strips beside the link
     - 46.8% (328 mV)
     - 31.8% (223 mV)
     - r036 (sign-off ``top_s006a``), at a clock buffer in the east port strip
   * - M7 stitches, M6 continuing the link's straps, pieces of 5.4 um
     - 1.35% (9.5 mV)
     - 1.33% (9.3 mV)
     - r036 (sign-off ``top_ir2``)

``VDD_MON`` dropped 0.19% (1.35 mV) in the last run. With the partitions'
own 1% (lane 0.40%, link 0.66%, r026 and r027), VDD and VSS stay within the
specification's 3% in all.

``VDD_MON`` is a net of its own. Over the monitor the core straps stop,
and the monitor's own grid takes their place: ``VDD_MON`` and ``VSS`` straps
alternate on M5 (0.504 um, pitch 3.024 um) and on M8 (1.6 um, pitch 6.4 um),
and four ``VDD_MON`` straps on M9 (1.6 um) are the top's ``VDD_MON`` pins.
The monitor's middle M8 VSS strap, 10.4 um above its south edge, runs at
the height of a core VSS strap on M8, and the grid script closes the gaps
between them with M8, which joins the monitor's VSS to the core. Every via level from M9 down
to the M4 pin has far more than the fourteen cuts that the IR budget asks
for. The last M8 strap ends 0.35 um below the pin row, because the M5 straps
that rise to it would else cover pins. ``VDD_MON``'s bump feeds the three of
its M9 straps that lie wholly under the pad.

Scan
----

Every rising-edge flop of the kit (``DFFHQNxN``) is swapped for its scan twin
(``SDFHxN``) right after the netlist is read, before the outline is sized.
The twin keeps the flop's value at QN while ``scan_en`` is low, so the logic
does not change, and each stage inverts the shifted data. The reset
synchronizer flops keep their set/reset flop. After a first global placement
the flops are cut into chains by clock, then into vertical stripes, and each
stripe is walked as a snake from the north. The top has three chains on
``core_clk`` and one on ``reg_clk``. A chain whose last flop would be the first
stage of a synchronizer is walked the other way. ``scan_en`` is held at 0 by
case analysis in the functional mode, so its buffer tree is built by
``repair_design -case_ports``.

What is not done yet
--------------------

- The monitor has no layout of its own, so the tile's GDS holds its outline
  only.
- The M7 stitches of the grid take one of the top's own M7 tracks in six;
  the drop over a partition with a coarser stitch pitch was not tried.
