Floorplan
=========

The tile is a 3:2 rectangle, 400.032 um wide and 266.760 um tall, with a core
margin of 2.7 um all round. The link partition runs as a strip along the
whole north side of the core, so that its rx end meets the west edge and its
tx end the east edge. Below it the four lanes stand in one row, L0 and L1 in
the west, L2 and L3 in the east, with the top's centre column between L1 and
L2. The south strip under the lanes holds the AXI4 manager, and each lane's R
and W stations sit right below that lane. The scripts that build it are
``flow/lib/plan.tcl`` (the numbers below) and ``flow/<block>/floorplan.tcl``.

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
     - 400.032
     - 266.760
   * - ``u_link``
     - 2.700
     - 187.920
     - 394.632
     - 76.140
   * - ``u_lane0`` .. ``u_lane3``
     - 2.700, 95.040, 220.752, 313.092
     - 69.660
     - 84.240
     - 110.160
   * - centre column
     - 179.280
     - 69.660
     - 41.472
     - 110.160
   * - ``u_monitor``
     - 188.028
     - 115.830
     - 24.000
     - 18.000
   * - south strip
     - 2.700
     - 2.700
     - 394.632
     - 58.860

The lane and link figures come from the current netlists, so they move with
the RTL. The scripts derive them again at every run.

Sizes
-----

The lane width is fixed by the tile, so the lane height follows from its
area. The utilization target holds for the placed lane, so we take the
synthesized cell area after the scan swap, add the 5% that taps, port buffers
and repair added at placement, add the four staging SRAMs, and divide by the
64% target::

    cells 2,992 x 1.05 + SRAMs 4 x 16.72 x 42.0 = 2,809 um2  ->  5,951 um2
    5,951 / 0.64 = 9,298 um2
    9,298 / 84.24 = 110.4 um  ->  110.16 um (two rows of 0.27 um)

The link strip spans the top's core (394.632 um). At 62% of its placed area
(6,666 um2 of cells grown by 12%, and 6,946 um2 of SRAMs) it would be 59.4
um tall. That strip did not route. The send queue SRAMs close M1 to M4 over
46.8 um of its height and about 170 um of its width, and the low half of each
flit (256 bits from lanes 0 and 1 to the tx pins) and the issue data of lanes
2 and 3 must pass them on M6 or in the rows below. With 11.3 um of rows there,
global routing counted 2,886 nets for 1,826 tracks. The height is therefore
set by the wiring::

    SRAM 46.8 + halos 2 x 1.08 + rows below 27.0 = 75.96 um  ->  76.14 um

The placed strip then stands at 47%, below the 62% target (``runs/``,
r010 to r015).

Across the tile, the four lanes take 4 x 84.24 = 336.96 um and the two lane
gaps 2 x 8.1 = 16.2 um. That leaves 394.632 - 336.96 - 16.2 = 41.472 um for
the centre column, which fits the monitor (24 um) with its 4 um keep-out on
both sides and about 4.7 um of room beside that.

Down the tile, the 3:2 outline gives 400.032 / 1.5 = 266.69 um, rounded to
266.76 um. The south strip gets what is left::

    266.76 - 2 x 2.7 - 76.14 - 8.1 - 110.16 - 8.1 = 58.86 um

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
- The monitor sits in the centre column with its middle at the lanes' centre.
  A 4 um hard placement blockage surrounds it, and M5 to M7 (M4 but for the
  pin row on its north edge) are blocked over it, so no signal wire crosses it.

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
     - ``reg_*``, clocks, resets, ``scan_*``, ``test_mode``
   * - ``cre_link``
     - south, above lane k
     - the issue and send slices of lane k
   * - ``cre_link``
     - south, above the centre column
     - control, CSR, AXI4 events, clock, reset and scan
   * - ``cre_lane``
     - north
     - issue, send, ``flush``, ``throttle``, clock, reset and scan
   * - ``cre_lane``
     - south
     - ``operand_*``, ``store_*``

Top pins are on M5 (north and south) and on M4 and M6 (west and east).
Partition pins are on M5 and on M4 and M6.

Routing layers and the chip's M7 tracks
----------------------------------------

Partitions route on M2 to M6 and the top on M2 to M7. The chip keeps every
third M7 track. We rebuild the top's M7 track grid from the kit's pitch
(0.064 um) with two patterns of pitch 0.192 um, so the router has two tracks
of every three and cannot use the third. The chip's tracks are then at
x = 0.144 + 0.192 k um. We chose this over routing blockages, which would
also close the M7 vias of the power grid and cost a shape per track.

M5 to M7 are closed over the monitor (x 188.028 to 212.028 um, y 115.830 to
133.830 um), so the chip's M7 tracks that cross it are interrupted there. The
tile abstract closes M1 to M6 over the die and shows M7 to M9 as drawn, so the
chip's M7 tracks stay open in it except over the monitor, where it carries the
M7 blockage.
These are the tracks k = 979 to 1103, 125 tracks from x = 188.112 um to
x = 211.920 um. Every other chip track runs the full height of the tile.

Power grid
----------

Each partition has M1 and M2 rails, M5 straps (0.12 um, pitch 10.8 um) and M6
straps (0.288 um, pitch 10.8 um). Its VDD and VSS pins are the M6 straps.
The kit's SRAMs have their supply pins on M4 across the whole macro, and the
M5 straps pass over them, so the SRAM grid consists only of vias from M4 to
M5 and from M5 to M6.

The top has the same rails and M5 straps in its own rows, with VDD and VSS
straps of 1.6 um on M8 and M9 at a pitch of 21.6 um. The partitions' M6 pins
join the M9 straps by via stacks where they cross. The M8 to M9 vias use a
cut pitch of 0.114 um and the M6 stacks 0.078 um, because the kit's default
via arrays break the spacing rules there.

The top's VDD and VSS pins are its M9 straps, where the chip's bumps feed
them. ``VDD_MON`` is a net of its own. Over the monitor the core straps stop,
and the monitor's own grid takes their place: ``VDD_MON`` and ``VSS`` straps
alternate on M5 (0.504 um, pitch 3.024 um) and on M8 (1.6 um, pitch 6.4 um),
and four ``VDD_MON`` straps on M9 (1.6 um) are the top's ``VDD_MON`` pins and
its feed point. The monitor's VSS pin joins the core through an M8 VSS strap
that pdngen lengthens to the nearest core VSS strap on M9. Every via level
from M9 down to the M4 pin has far more than the fourteen cuts that the IR
budget asks for.

Feed points for the IR analysis lie on the M9 straps, in a grid like the
chip's bumps:

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
   * - ``VDD``
     - 6.7 + 43.2 i, i = 0 to 9
     - 30, 80, 130, 180, 230
   * - ``VSS``
     - 31.5 + 43.2 i, i = 0 to 8
     - 55, 105, 155, 205, 255
   * - ``VDD_MON``
     - 202.428
     - 123.830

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
- The feed points above are not yet in the sign-off configuration, and IR
  drop has not been run.
- ``u_lane0``, ``u_lane3``, ``u_link`` and the monitor stand off the 0.048 um
  grid of M4 and M5, so the router finds no access to their pins. Every
  partition must stand on a multiple of 0.432 um in x, which needs a core
  margin of 2.592 um and a lane gap of 8.208 um.
- The top has not been routed, so its tile abstract has not been written.
