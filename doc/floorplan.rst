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
     - 212.760
     - 394.632
     - 51.300
   * - ``u_lane0`` .. ``u_lane3``
     - 2.700, 95.040, 220.752, 313.092
     - 97.200
     - 84.240
     - 107.460
   * - centre column
     - 179.280
     - 97.200
     - 41.472
     - 107.460
   * - ``u_monitor``
     - 188.028
     - 142.020
     - 24.000
     - 18.000
   * - south strip
     - 2.700
     - 2.700
     - 394.632
     - 86.400

The lane and link figures come from the placed stand-in link and the first
lane netlist (see below), so they move with the RTL. The scripts derive them
again at every run.

Sizes
-----

The lane width is fixed by the tile, so the lane height follows from its
area. We take the synthesized cell area after the scan swap, add the four
staging SRAMs, and divide by the 64% utilization target::

    cells 2,962 um2 + SRAMs 4 x 16.72 x 42.0 = 2,809 um2  ->  5,771 um2
    5,771 / 0.64 = 9,017 um2
    9,017 / 84.24 = 107.04 um  ->  107.46 um (two rows of 0.27 um)

The link strip spans the top's core (394.632 um), and its height follows from
its area at 62% in the same way. It can never be lower than the send queue
SRAMs (46.8 um) with a halo of 1.08 um on both sides, so at least 51.12 um,
which rounds to 51.30 um. The link RTL is not in yet, and the stand-in that
we placed is small enough that the SRAMs set the height.

Across the tile, the four lanes take 4 x 84.24 = 336.96 um and the two lane
gaps 2 x 8.1 = 16.2 um. That leaves 394.632 - 336.96 - 16.2 = 41.472 um for
the centre column, which fits the monitor (24 um) with its 4 um keep-out on
both sides and about 4.7 um of room beside that.

Down the tile, the 3:2 outline gives 400.032 / 1.5 = 266.69 um, rounded to
266.76 um. The south strip gets what is left::

    266.76 - 2 x 2.7 - 51.30 - 8.1 - 107.46 - 8.1 = 86.40 um

The plan assumed 56,000 cells per lane and about 55 um for the link. The
first lane netlist has 17,344 cells (area 5,384 um2 with the SRAMs), so the
lanes come out shorter than planned and the south strip taller. If the lanes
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
     - not yet (RTL is a port list)
     -
     -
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
  edge east of the middle (MY, R0, MY, R0), each pair with a 12.96 um column
  of logic for its hold register and read mux, and 25.9 um left free at the
  east end for the tx port. The descriptor SRAMs form a facing pair just west
  of them, by the sequencer.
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

M5 to M7 are closed over the monitor (x 188.028 to 212.028 um, y 142.020 to
160.020 um), so the chip's M7 tracks that cross it are interrupted there.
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
them. ``VDD_MON`` is a net of its own. Straps on M9 and M8 over the monitor form
its feed point, and M5 straps drop from them to the monitor's M4 pin.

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

- The link floorplan runs on a stand-in netlist with the final port list and
  SRAM count, because the link RTL is not in yet.
- The monitor's VSS pin is not yet joined to the core grid. The core's M5
  and M8 straps stop at the monitor's grid, so VSS straps of the monitor's
  own on M5 are cut off as well. ``VDD_MON`` has no block pin for the chip's
  feed yet. The floorplan stage stops on both, so the top does not pass its
  floorplan until they are done.
- The tile abstract does not yet carry the M7 blockage over the monitor.
