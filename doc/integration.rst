Integration notes
=================

fagersta-cre is handed to tile integration as one hardened block, ``cre``,
with its two partitions and the monitor macro inside. It sits between the
tile's west and east neighbors on the ring, next to the tile scratchpad's AXI4
port, and on the register ring. The adjoining tiles are identical copies of the
same block. The behaviour at the pins is given in the interface specification
(doc/interface.rst), and the implementation with its budgets in the design plan
(doc/plan.rst).

Hand-off views
--------------

The block is handed off as the views below, all built from the routed top.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the merged layout of the top, both partitions, the SRAMs and the monitor
   * - LEF abstract
     - outline, pins, obstructions on M1 to M7, the M8 and M9 supply pins, the
       ``VDD_MON`` feed pin, and an M7 blockage over the monitor
   * - Liberty
     - a timing model of the block at SS, TT and FF
   * - netlist
     - Verilog of the top with the partitions and macros as instances
   * - SPEF
     - parasitics of the routed top
   * - SDC
     - the top's constraints in the ``func`` and ``shift`` modes

Timing in the Liberty model rests in part on the SRAMs' typical-only views and
on the monitor's written views, so its figures are estimates.

Ports and their place on the outline
------------------------------------

The outline is a 3:2 rectangle, planned at about 400 x 267 um and resized from
the synthesized area.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - edge
     - ports
     - pins
     - faces
   * - west
     - ``rx_valid``, ``rx_header``, ``rx_data``, ``rx_active``,
       ``rx_credit``, ``rx_ready``, toward the north end of the edge
     - 548
     - west neighbor's ``tx_``
   * - east
     - ``tx_`` ports, the mirror of the west edge
     - 548
     - east neighbor's ``rx_``
   * - south
     - all five AXI4 channels, each lane's 128-bit slice of ``rdata`` and
       ``wdata`` below that lane
     - 1,210
     - scratchpad port
   * - north
     - ``core_clk``, ``reg_clk``, both resets, ``reg_``, ``scan_``,
       ``test_mode``
     - 95
     - tile clock, reset and register ring

Clocks
------

``core_clk`` (1.40 GHz) and ``reg_clk`` (200 MHz, asynchronous) enter on the
north edge and are expected to be driven by a buffer as strong as
``BUFx8_ASAP7_75t_R``. The block's own insertion runs from the north pin to the
registers on the south edge, about 300 ps at SS by estimate. It is not charged
to the port budgets, which count from the mean clock arrival at the block's
registers. In the ``shift`` mode both clocks run at 100 MHz, with ``scan_en``
and ``test_mode`` at 1, and the 24 scan chains shift from ``scan_in`` to
``scan_out``.

Because the ring budgets of two neighbors meet at their pins, the chip must
deliver ``core_clk`` to the clock pins of adjoining tiles at the same time. Any
skew between two neighbors' clock pins comes out of the 27 ps that the ring
budgets leave for the wire between them.

Resets
------

``core_rst_n`` is the ARESETn of the block's AXI4 port. The scratchpad's port
must be reset with it, so that no burst is left half done on one side only.
Both resets may be asserted asynchronously and are released inside the block
through its own synchronizers. They must be held for at least the minimum
lengths in the interface specification, section Resets (for ``core_rst_n`` 64
``core_clk`` cycles with the clock running and 8 ``reg_clk`` cycles, for
``reg_rst_n`` 8 ``reg_clk`` cycles). A core reset of one tile drops both of its
ring links, which stops any neighbor that is running a group. In ``test_mode``
the reset pins reach the flops directly.

Port budgets, drivers and loads
-------------------------------

The block is timed with the budgets and the outside drivers and loads below,
in both modes. The chip's side of every port path must fit within the outside
delay.

.. list-table::
   :header-rows: 1
   :widths: 22 24 27 27

   * - ports
     - outside delay, max and min
     - input driven by
     - output load
   * - ring
     - 360 ps, 0
     - ``BUFx4_ASAP7_75t_R``
     - 20 fF
   * - AXI4
     - 270 ps, 0
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - register ring
     - 2.0 ns, 0 (``reg_clk``)
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - scan, ``test_mode``
     - shift mode only
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - clocks
     -
     - ``BUFx8_ASAP7_75t_R``
     -
   * - resets
     - asynchronous
     - ``BUFx2_ASAP7_75t_R``
     -

The 20 fF ring load stands for the neighbor's input buffer and about 150 um of
wire. Tiles placed farther apart need a repeater that keeps the neighbor's pin
within this load, or a new budget. The 10 fF AXI4 load assumes that the
scratchpad port sits next to the block's south edge.

Ring adjacency
--------------

The neighbors on both links are identical tiles, and the ring timing relies on
it. In each tile the rx and the tx register groups are balanced within 30 ps of
the tile's one mean clock arrival at every corner, so the offset between one
tile's tx registers and the next tile's rx registers is covered by the two
tiles' budgets. A neighbor of another design would have to meet the same 360 ps
budget from the same mean and the same 30 ps balance. A flat timing run of two
adjoining tiles is planned as the check of this rule and has not been run yet.

Power and routing
-----------------

The block carries VDD and VSS on a mesh of M8 and M9 straps over its whole
outline, which the abstract shows as supply pins for the chip's grid. The
block routes signals on M1 to M7 and leaves every third M7 track
free for the chip's routes across the tile.

``VDD_MON`` is the monitor's own supply at core voltage. The chip feeds it at a
dedicated pin on M8 directly above the monitor in the centre of the block, and
the block carries it from there to the monitor. The monitor draws 1.2 mW, about
1.9 mA at 0.63 V, and the block's share of the static drop on ``VDD_MON`` is
2%.

No signal wire may cross the monitor, and M7 is vertical, so the chip's
reserved M7 tracks cannot pass over it either. About 125 reserved tracks
(24 um / 64 nm / 3) are interrupted over the monitor's 18 um height. This is a
conflict between two requirements, the chip's free M7 tracks and the monitor's
keep-out. The abstract records it as an M7 blockage over the monitor, and the
chip must route those tracks around it.

Figures to come
---------------

No layout of the block exists yet. The outline, pin positions, the monitor's
position and the ``VDD_MON`` feed point, the clock insertion, the power and the
Liberty figures will be filled in here from the routed runs.
