Floorplan
=========

The tile is a 3:2 rectangle, 407.808 um wide and 272.160 um tall, with a core
margin of 2.592 um on the west and east and 2.7 um on the south and north. The
link partition runs as a strip along the north side of the core, so that its
rx end faces the west edge and its tx end the east edge. Between the link and
each of these edges lies a port strip of rows, 3.888 um wide, which holds the
buffers of the ring ports. Below it the four
lanes stand in one row, L0 and L1 in the west, L2 and L3 in the east, with the
top's centre column between L1 and L2. The south strip under the lanes holds
the AXI4 manager, and each lane's R and W stations sit right below that lane.
The scripts that build it are ``flow/lib/plan.tcl`` (the numbers below) and
``flow/<block>/floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - width (um)
     - height (um)
   * - die
     - 0
     - 0
     - 407.808
     - 272.160
   * - port strips
     - 2.592, 401.328
     - 2.700
     - 3.888
     - 266.760
   * - ``u_link``
     - 6.480
     - 192.768
     - 394.848
     - 76.680
   * - ``u_lane0`` .. ``u_lane3``
     - 6.480, 98.928, 224.640, 317.088
     - 69.930
     - 84.240
     - 114.480
   * - centre column
     - 183.168
     - 69.930
     - 41.472
     - 114.480
   * - ``u_monitor``
     - 191.808
     - 118.176
     - 24.000
     - 18.000
   * - south strip
     - 2.592
     - 2.700
     - 402.624
     - 59.130

The lane and link figures come from the current netlists, so they move with
the RTL. The scripts derive them again at every run.

Sizes
-----

The lane width is fixed by the tile, so the lane height follows from its
area. The utilization target holds for the routed lane, so we take the
synthesized cell area after the scan swap, add the 12% that taps, port
buffers, the clock tree and repair add up to the final stage, add the four
staging SRAMs, and divide by the 64% target::

    cells 2,961 x 1.12 + SRAMs 4 x 16.72 x 42.0 = 2,809 um2  ->  6,125 um2
    6,125 / 0.64 = 9,570 um2
    9,570 / 84.24 = 113.6 um  ->  113.94 um of rows (pairs of 0.27 um rows)
    113.94 + 2 x 0.27 = 114.48 um

With 5% the routed lane came out at 65.8%.

The rows of a partition stop one row short of its north and south edges.
The grid's vias on a rail at the edge reach 23 nm past it, and the abstract
then closed that strip of M5 and M6 over every pin on the edge, so that the
top's router could reach none of them without a short.

The link strip spans the top's core but for the port strips (394.848 um). At 62% of its placed area
(6,666 um2 of cells grown by 12%, and 6,946 um2 of SRAMs) it would be 59.4
um tall. That strip did not route. The send queue SRAMs close M1 to M4 over
46.8 um of its height and about 170 um of its width, and the low half of each
flit (256 bits from lanes 0 and 1 to the tx pins) and the issue data of lanes
2 and 3 must pass them on M6 or in the rows below. With 11.3 um of rows there,
global routing counted 2,886 nets for 1,826 tracks. The height is therefore
set by the wiring::

    SRAM 46.8 + halos 2 x 1.08 + rows below 27.0 = 75.96 um  ->  76.14 um of rows
    76.14 + 2 x 0.27 = 76.68 um

The placed strip then stands at 47%, below the 62% target (``runs/``,
r010 to r015).

Every partition and the monitor stand on the top's routing tracks, or the
router finds no access to their pins. The lanes' pins and the link's south
pins are on M5, so their x must be a multiple of 0.432 um (the site and the
M5 pitch). The link's rx and tx pins are on M4 and M6, so its y must be a
multiple of 0.192 um. The monitor's pins are on M4, so its y is a multiple of
0.048 um. The partitions therefore start at 6.480 um (15 x 0.432), that is
the west margin of 2.592 um (6 x 0.432) and the port strip of 3.888 um
(9 x 0.432), and the lane gap is 8.208 um (19 x 0.432).

Across the tile, the four lanes take 4 x 84.24 = 336.96 um and the two lane
gaps 2 x 8.208 = 16.416 um. That leaves 394.848 - 336.96 - 16.416 = 41.472
um for the centre column, which fits the monitor (24 um) with its 4 um
keep-out on both sides and about 4.7 um of room beside that.

The die width is the link's width plus both port strips and margins,
394.848 + 2 x (3.888 + 2.592) = 407.808 um. Down the tile, the 3:2 outline
gives 407.808 / 1.5 = 271.87 um, rounded up to 272.16 um (pairs of rows). The
link strip stands as high as the 0.192 um step allows, and the lanes start on
the first row at least a channel below it::

    272.16 - 2.7 - 76.68 = 192.78  ->  192.768 (1004 x 0.192)
    192.768 - 8.1 - 114.48 = 70.188  ->  69.930 (a row from the core edge)

The channel above the lanes is then 8.358 um, and the south strip gets what is
left, 69.93 - 8.1 - 2.7 = 59.13 um.

The plan assumed 56,000 cells per lane and about 55 um for the link. The
lanes came out shorter than planned and the link taller, and the south strip
still holds the AXI4 manager with room to spare. If the lanes
grow, the south strip shrinks; below 20 um the script makes the die taller
and prints the new ratio.

Cells per level
---------------

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - synthesized
     - registers
     - area with macros (um2)
   * - ``cre_lane``
     - 56,000
     - 17,344
     - 4,523
     - 5,384
   * - ``cre_link``
     - 58,000
     - 40,170
     - 9,391
     - 12,739
   * - ``cre`` (partitions as black boxes)
     - 28,000
     - 30,725
     - 9,205
     - 5,163

Macros
------

Every SRAM of the kit has its pins on one 42 um (or 46.8 um) edge, on M4.
They are placed so that this edge faces the logic that uses it:

- In a lane, bank 0 (``u_staging_ram[0]`` and ``[1]``) stands on the west edge
  mirrored (MY) and bank 1 (``[2]`` and ``[3]``) on the east edge (R0), both
  stacked around the lane's middle. The adders lie between the two banks.
- In the link, the send queue SRAMs stand in two facing pairs along the north
  edge east of the middle, each pair around a 21.6 um column of logic, and
  25.9 um are left free at the east end for the tx port. SRAM k holds flit
  half k % 2 of bank k / 2, so a pair is one half of the flit in both banks:
  0 (MY) and 2 (R0) face the west column, 1 (MY) and 3 (R0) the east one.
  Each column holds that half's slots, hold register and write muxes. The
  two descriptor SRAMs are stacked at the north edge just west of the send
  queue, both R0, with their pins toward the sequencer.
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

The scan ports have 357 ps outside the tile, and a partition keeps 40% of the
period inside, so the top's wire from a scan port to a partition gets about
70 ps. From the centre column to ``u_lane0`` that wire took 150 ps, and from
the north edge across the strip to the link's south edge 95 ps. Each
partition's scan ports therefore stand over it, and the link's scan pins lie
on its north edge under the top's ports, where the nets are 3 um long.

Routing layers and the chip's M7 tracks
----------------------------------------

Partitions route on M2 to M6 and the top on M2 to M7. The chip keeps every
third M7 track. We rebuild the top's M7 track grid from the kit's pitch
(0.064 um) with two patterns of pitch 0.192 um, so the router has two tracks
of every three and cannot use the third. The chip's tracks are then at
x = 0.144 + 0.192 k um. We chose this over routing blockages, which would
also close the M7 vias of the power grid and cost a shape per track.

M6 and M7 are closed over the monitor (x 191.808 to 215.808 um, y 118.176 to
136.176 um), so the chip's M7 tracks that cross it are interrupted there. The
tile abstract closes M1 to M6 over the die and shows M7 to M9 as drawn, so the
chip's M7 tracks stay open in it except over the monitor, where it carries the
M7 blockage.
These are the tracks k = 999 to 1123, 125 tracks from x = 191.952 um to
x = 215.760 um. Every other chip track runs the full height of the tile.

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

The top has the same rails and M5 straps in its own rows, with VDD and VSS
straps of 1.6 um on M8 and M9 at a pitch of 21.6 um. The partitions' M6 pins
join the M9 straps by via stacks where they cross. The M8 to M9 vias use a
cut pitch of 0.114 um and the stacks from M5 and M6 a pitch of 0.078 um,
because the kit's default via arrays break the spacing rules there. An
intermediate shape of a stack may be at most 0.64 um wide on M6 and M7,
while the crossing straps are 1.6 um wide. The stacks from M5 to M8 are
therefore held to six rows of cuts, and those from M6 to M9 to six columns.

The top's VDD and VSS pins are its M9 straps, where the chip's bumps feed
them. ``VDD_MON`` is a net of its own. Over the monitor the core straps stop,
and the monitor's own grid takes their place: ``VDD_MON`` and ``VSS`` straps
alternate on M5 (0.504 um, pitch 3.024 um) and on M8 (1.6 um, pitch 6.4 um),
and four ``VDD_MON`` straps on M9 (1.6 um) are the top's ``VDD_MON`` pins and
its feed point. The monitor's VSS pin joins the core through an M8 VSS strap
that pdngen lengthens to the nearest core VSS strap on M9. Every via level
from M9 down to the M4 pin has far more than the fourteen cuts that the IR
budget asks for. The last M8 strap ends 0.35 um below the pin row,
because the M5 straps that rise to it would else cover pins.

Feed points for the IR analysis lie on the M9 straps, in a grid like the
chip's bumps:

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
   * - ``VDD``
     - 6.592 + 43.2 i, i = 0 to 9
     - 30, 80, 130, 180, 230
   * - ``VSS``
     - 31.392 + 43.2 i, i = 0 to 8
     - 55, 105, 155, 205, 255
   * - ``VDD_MON``
     - 199.808
     - 125.376

Each x is the middle of a strap. The VSS strap at x = 204.192 um stops over
the monitor (116.096 to 138.256 um), between its points at 105 and 155 um.
The ``VDD_MON`` point is the middle of the second of the monitor's four M9
straps (199.008 to 200.608 um, 118.176 to 132.576 um).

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

- The link floorplan rests on RTL that is still changing. Its height is set
  by routing, so the strip is below its utilization target.
- The top drops 17.8% on VDD and 10.9% on VSS from the feed points above,
  against its 2% (run r028). Even with every M9 strap held at the supply,
  its own rows beside the monitor drop 4.8%, because their M5 straps are still
  10.8 um apart. The rest arises on M9 and M8 between the bumps, where the
  analysis draws each partition's whole current at the partition's centre.
- The monitor has no layout of its own, so the tile's GDS holds its outline
  only.
