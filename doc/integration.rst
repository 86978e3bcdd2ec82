Integration notes
=================

fagersta-cre is handed to tile integration as one hardened block, ``cre``,
with its two partitions and the monitor macro inside. It sits between the
tile's west and east neighbors on the ring, next to the tile scratchpad's AXI4
port, and on the register ring. The adjoining tiles are identical copies of the
same block. The behaviour at the pins is given in the interface specification,
and the implementation with its budgets in the design plan.

Hand-off views
--------------

The block is handed off as the views below. ``make handoff`` builds all of
them into ``build/handoff/``, one folder a level (``cre``, ``cre_link``,
``cre_lane``) and one for the monitor (``droop_temp_monitor``). It starts from
the final stage of every level, so make rebuilds through the flow whatever is
out of date, and it ends with the check of the timing model below. The layout
sessions that write the views leave their logs in ``build/handoff/logs``.

Release 1.1 is handed off the same way by ``make eco-handoff``, into
``build/r1.1/handoff/``. Only the lane's views differ from release 1.0's
content: its netlist, SPEF and Liberty carry the ECO's 40 gates. The lane's
LEF abstract is identical to release 1.0's, and the top's own netlist, DEF
and SPEF are release 1.0's files, so a chip that placed release 1.0 takes
release 1.1 without any change to its floorplan or routing.

Release 1.2 is handed off by ``make spares-handoff``, into
``build/r1.2/handoff/``. It adds a spare list to each level's folder, the
view that the chip's ECO engineers need for a metal-only fix (doc/spares.rst).
The ports, pins and outline of every level are release 1.1's, so the chip's
floorplan and routing take release 1.2 unchanged, but its GDS, netlists,
SPEF and the partitions' abstracts are new files.

Release 2.0, the 1.50 GHz grade, is handed off by ``make grade-handoff``,
into ``build/r2.0/handoff/``, with the same views, the spare lists among
them. Its timing model, SDC and parasitics are those of a 666 ps
``core_clk``, and its partition budgets table gives the grade's split
(doc/grade_1500.rst). The tile's outline and top pins are release 1.2's,
which the top's ``[frozen]`` table checks, so a chip that placed release
1.2 places the grade in the same site; everything inside the outline is new.

Release 2.3 is handed off by ``make fix-handoff``, into
``build/r2.3/handoff/``, with release 2.0's outline and top pins, 666 ps
views and spare lists. Its SDCs are the first whose port delays are the
signed-off budgets at every corner. Those of releases 1.0 to 2.2 carry the
flow's repair margins at SS and FF (AXI4 outputs 315 ps and scan outputs
295 ps at SS, AXI4 input minimum -20 ps at FF), and from release 2.0 the
partitions' files carry the period's 60% split in place of the grade's
budgets, so a chip that budgets from them takes what no sign-off of the
tile covers.

Release 2.4 is release 2.3's layout at either clock rate. ``make
fix-handoff`` writes its 1.50 GHz views, as above, and ``make
fix-1400-handoff`` its 1.40 GHz views into ``build/r2.3/handoff_1400/``.
The two folders hold the same GDS, LEF, netlists, SPEF and Liberty files.
Only the SDCs differ: those of 1.40 GHz carry a 714 ps ``core_clk`` with
the same port budgets in picoseconds, and the timing model is checked
against flat timing at that period. A chip that placed release 1.2 or 2.0
places release 2.4 in the same site with the same pins.

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - view
     - files
     - used for
     - made by
   * - GDS
     - ``cre/cre.gds``
     - chip assembly, DRC and LVS of the chip
     - the final stage's merge of the top with both partitions' GDS, then
       ``flow/lib/handoff_gds.py``, which draws the monitor's outline
   * - LEF abstract
     - ``cre/cre.lef``, ``cre_link/cre_link.lef``, ``cre_lane/cre_lane.lef``
     - placing the block and routing over it
     - ``flow/lib/handoff_abstract.tcl`` for the top, the views stage
       (``make cre_link-views``, ``make cre_lane-views``) for the partitions
   * - Liberty
     - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing the block as one cell in chip timing
     - the views stage (``make cre-views`` and so on), one layout session a
       corner, from the level's SDC without its ``set_driving_cell`` lines
   * - netlist
     - ``cre/cre.v`` (all three modules), ``cre_link/cre_link.v``,
       ``cre_lane/cre_lane.v``
     - chip timing with the SPEF, equivalence with the RTL
     - the final stage of each level (``make <level>-final``)
   * - SPEF
     - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - timing the netlists with their routed wires
     - the final stage's extraction
   * - SDC
     - ``<level>_func_<corner>.sdc``, ``<level>_shift_<corner>.sdc``
     - constraints of each mode for timing the netlists
     - ``flow/lib/handoff_sdc.tcl``, one layout session a mode and corner
   * - monitor
     - ``droop_temp_monitor.lef``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the monitor inside the block, for chip LVS and timing
     - the generator ``macros/monitor_views.py``
   * - spare list, release 1.2
     - ``<level>_spares.csv``
     - metal-only ECOs: each spare's instance, cell, function, cluster,
       place in um and tie net
     - the spare stage (``flow/lib/spares.tcl``), copied by ``make
       spares-handoff``
   * - checks
     - ``timing_model_ss.txt``, ``timing_model_ff.txt``,
       ``partition_budgets.rst``
     - evidence for the Liberty model and the partition budgets
     - ``make handoff-check``, part of ``make handoff``

Note that the kit has one set of extraction rules. The three SPEF files of a
level therefore hold the same parasitics, and only the Liberty views and the
SDC differ by corner.

The GDS holds every standard cell and the routing of all three levels. The
monitor has no layout of its own, so its cell holds only its 24 x 18 um
outline on the outline layer (235/0). The kit's SRAMs have no layout either,
and their cells are empty. The chip must replace both before sign-off.

The abstract closes M1 to M6 over the whole outline, because the top and the
partitions route there. M7 is closed over the two tracks of every three that
the top's router uses, so the chip's own tracks at x = 0.144 + 0.192 k um
stay open, at the layer's spacing, wherever the top has drawn nothing on them.
The M7 blockage over the monitor and the top's drawn M7 shapes come out as
they are, and so do the supply shapes on M8. The M9 straps are the ``VDD``
and ``VSS`` pins, and the four M9 straps over the monitor are the ``VDD_MON``
pin. In the build of commit 3491b4b (the layout of the release run s010,
365.040 x 243.540 um), the
abstract shows these tracks:

.. list-table::
   :header-rows: 1

   * - chip M7 tracks
     - count
   * - over the outline
     - 1,901
   * - free over the full height
     - 1,775
   * - cut by the M7 blockage over the monitor (x = 170.64 to 194.64 um)
     - 126

The top's supply grid draws on M7 only single-track straps on the top's own
tracks, so no supply shape cuts a chip track (doc/floorplan.rst, Power grid).

The SDC files stand alone. They name no helper of the sign-off command, and
every port budget names the register whose clock arrival it counts from
(``-reference_pin``). That register is the one nearest the mean clock
arrival at the corner, with the extracted wires read first, as sign-off
reads them. It differs from corner to corner, and the partitions' SRAM
derates differ too, so each mode comes in one file a corner. The func and
shift files differ only in the clock periods, the reset bounds and the
values of ``scan_en`` and ``test_mode``. Every port delay in them is the
budget that sign-off timed, the same at every corner: ``make handoff-check``
compares each one with the level's sign-off configuration before the views
are handed off.

Using the timing model
----------------------

The Liberty model's delay arcs carry no derate, so the chip's own 5% OCV
derate applies to the ``cre`` instance as to any cell. Its setup and hold
arcs already hold the block's clock tree and its internal derates. Every arc
counts from the clock edge at the ``core_clk`` or ``reg_clk`` pin, and the
clock pins' own drivers are left out, so the chip's driver is counted once.
The model leaves out path exceptions with ``-through`` or ``-to``. In the
top's SDC these are the bounds between ``reg_clk`` and ``core_clk``, which
concern paths between registers inside the block.

We compare the model with flat timing at SS and FF before it is handed off
(``make handoff-check``). Flat timing reads every level's final netlist and
each copy's SPEF. The model side reads only the Liberty view, instantiated
in a wrapper with the same ports. Both read the top's SDC with the port
delays counted from the clock edge at the clock port, and both write the
setup and hold slack of every ``rx_``, ``tx_``, ``axi_`` and ``reg_`` port.
For each interface the five worst ports of each arc in flat timing are
compared. The difference of slack is the model's error on that arc, because
both sides run the same constraints.

The tolerance is 6 ps. A sound model still differs from flat timing by a few
ps, because it times the partitions through their own Liberty views and
reads its arcs from tables, where flat timing runs through the partitions'
netlists and wires. The errors that the check is meant to catch are far
larger. A view written with several corners loaded takes the slow
clock-to-output at every corner, and a clock driver counted into the arcs
adds that driver's delay to each of them.
6 ps stays below the 8 ps hold uncertainty of every clock, so a model that
passes still leaves the chip a hold margin.

.. list-table:: Model less flat timing, largest difference of slack (``make handoff-check``, build of commit 3491b4b, the layout of the release run s010))
   :header-rows: 1

   * - interface
     - setup at SS
     - hold at SS
     - clock-to-output max at SS
     - clock-to-output min at SS
     - setup at FF
     - hold at FF
     - clock-to-output max at FF
     - clock-to-output min at FF
   * - ``rx_``
     - +3.0
     - -3.1
     - -4.1
     - +3.0
     - +2.5
     - -2.3
     - -3.5
     - +2.3
   * - ``tx_``
     - +1.5
     - -2.2
     - -4.4
     - +3.1
     - +1.1
     - -1.8
     - -3.5
     - +2.4
   * - ``axi_``
     - +1.7
     - -1.5
     - -2.9
     - +1.7
     - +1.5
     - -1.4
     - -2.2
     - +1.4
   * - ``reg_``
     - +0.8
     - -1.4
     - -2.9
     - +2.1
     - -0.6
     - -0.9
     - -2.5
     - +1.9

Figures are in ps. A positive difference means the model shows more slack
than flat timing. Both corners pass, with 4.4 ps at SS and 3.5 ps at FF as the
largest difference, on the layout of the release run s010 (commit 3491b4b). The
model is optimistic by at most 3.1 ps at SS and 2.5 ps at FF,
which the neighbor's hold margin must cover, and its setup and longest
clock-to-output arcs lie on the safe side or within that.

The check was seen to fail on two bad inputs. On a small case
(``make handoff-check-selftest``) a copy of the case's model with the setup
arc of ``rx_valid`` raised by 30 ps fails on exactly that arc. On the block,
the SS model checked against flat timing at FF, as if the fast view had been
written with the slow corner's delays, differs by up to 311 ps (an AXI4
clock-to-output) and fails on every interface.

Partition budgets
-----------------

Every partition port is registered on its side of the boundary, except the
partitions' ``rst_n``, which is bounded like the top's reset pins. Every
input and output of ``cre_link`` and ``cre_lane`` therefore has 428 ps
outside the partition (60% of the 714 ps period) and 0 ps as its minimum
delay, counted from the mean clock arrival at the partition's registers.
That leaves 286 ps inside. Between two partitions the top keeps
714 - 2 x 286 = 142 ps for its wires and buffers. A port whose far end is a
register of the top gets the whole 428 ps for the top's wire, logic and
setup.

The floorplan sets the lengths that these shares must cover. The link's
issue slices stand right above their lanes and the lanes' send pins right
below the link, with an 8.27 um channel between them, but ``flush`` and some
issue bits fan out from the middle of the link to the outer lanes, about
150 um. The throttle runs from the monitor interface in the centre column to
the outer lanes (about 160 um), and the lanes' stores run to the write
stations and the write data mux in the south strip (up to about 260 um). The
ring ports of the link face the die edge, 6.5 um from the tile's pins
through the port buffer. The table gives, for each port group, the longest
of these connections in the routed top, the time that the worst setup path
through the group spends in the top's cells and wires, and the flat slack
at the boundary. It is written by ``make handoff-check`` to
``build/handoff/partition_budgets.rst`` and pasted here.

The longest connections in the top (up to 260 um from the lanes' stores to
the write stations in the south strip) take more than the 142 ps share
between two partitions, but the partitions' own ends take far less than
their 286 ps, so every boundary keeps positive slack. On the layout of the
release run s010 the tightest groups are the lanes' stores (+13.1 ps of
setup at SS, +20.5 ps of hold at FF) and the link's ring inputs (+19.5 ps
of hold at FF).

.. list-table:: Partition budgets and flat timing at the boundary (build of commit 3491b4b, the layout of the release run s010)
   :header-rows: 1

   * - level
     - ports
     - direction
     - budget max / min (ps)
     - longest top connection (um)
     - time in the top (ps)
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``cre_lane``
     - ``issue_*``, ``flush``
     - input
     - 428 / 0
     - 148
     - 233
     - +124.4
     - +52.2
   * - ``cre_lane``
     - ``throttle``
     - input
     - 428 / 0
     - 163
     - 246
     - +152.2
     - +113.9
   * - ``cre_lane``
     - ``send_*``
     - output
     - 428 / 0
     - 64
     - 219
     - +97.3
     - +97.0
   * - ``cre_lane``
     - ``operand_*``
     - input
     - 428 / 0
     - 132
     - 249
     - +157.9
     - +61.8
   * - ``cre_lane``
     - ``store_*``
     - output
     - 428 / 0
     - 263
     - 500
     - +13.1
     - +20.5
   * - ``cre_lane``
     - ``scan_in``
     - input
     - 428 / 0
     - 79
     - 103
     - +143.0
     - +34.4
   * - ``cre_lane``
     - ``scan_out``
     - output
     - 428 / 0
     - 79
     - 239
     - +57.0
     - +68.6
   * - ``cre_link``
     - ``rx_valid``, ``rx_header``, ``rx_data``, ``rx_active``, ``tx_credit``, ``tx_ready``
     - input
     - 428 / 0
     - 6
     - 46
     - +45.8
     - +19.5
   * - ``cre_link``
     - ``rx_credit``, ``rx_ready``, ``tx_valid``, ``tx_header``, ``tx_data``, ``tx_active``
     - output
     - 428 / 0
     - 6
     - 80
     - +65.0
     - +52.1
   * - ``cre_link``
     - ``send_*``
     - input
     - 428 / 0
     - 64
     - 219
     - +97.3
     - +97.0
   * - ``cre_link``
     - ``issue_*``, ``flush``
     - output
     - 428 / 0
     - 148
     - 402
     - +111.6
     - +52.2
   * - ``cre_link``
     - ``rd_req_ready``, ``wr_req_ready``, ``rd_beat``, ``rd_error``, ``wr_beat_done``, ``wr_resp``, ``wr_error``, ``axi_idle``
     - input
     - 428 / 0
     - 30
     - 238
     - +120.0
     - +99.1
   * - ``cre_link``
     - ``rd_req_valid``, ``rd_req_block``, ``wr_req_valid``, ``wr_req_block``
     - output
     - 428 / 0
     - 28
     - 160
     - +309.3
     - +47.2
   * - ``cre_link``
     - ``throttle``
     - input
     - 428 / 0
     - 31
     - 122
     - +228.6
     - +127.2
   * - ``cre_link``
     - ``csr_valid``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - input
     - 428 / 0
     - 32
     - 93
     - +228.6
     - +80.1
   * - ``cre_link``
     - ``csr_ready``, ``csr_rdata``, ``csr_error``, ``irq``
     - output
     - 428 / 0
     - 28
     - 23
     - +79.7
     - +48.5
   * - ``cre_link``
     - ``scan_in``
     - input
     - 428 / 0
     - 3
     - 70
     - +94.5
     - +72.5
   * - ``cre_link``
     - ``scan_out``
     - output
     - 428 / 0
     - 3
     - 99
     - +114.6
     - +97.8

``make handoff`` writes the table again from each build.

Ports and their place on the outline
------------------------------------

The outline is a 3:2 rectangle of 365.040 x 243.540 um, sized from the
synthesized netlists (doc/floorplan.rst, Sizes).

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

``core_clk`` (1.40 GHz or 1.50 GHz, releases from 2.4 on at either, releases
1.0 to 1.2 at 1.40 GHz and 2.0 to 2.3 at 1.50 GHz) and ``reg_clk`` (200 MHz,
asynchronous) enter on the north edge and are expected to be driven by a
buffer as strong as ``BUFx8_ASAP7_75t_R``. The block's own insertion from the
``core_clk`` pin to its registers is 311 to 399 ps at SS in flat timing of the
routed tile (run r036), the shortest to the lanes' registers and the longest
to the write stations on the south edge. It is not charged to the port
budgets, which count from the mean clock arrival at the block's registers, and
each interface's port registers stand within sign-off's port skew bar of 30 ps
of that mean (sign-off clocks check). In the ``shift`` mode both clocks run at
100 MHz, with ``scan_en`` and ``test_mode`` at 1, and the 24 scan chains shift
from ``scan_in`` to ``scan_out``.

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

Test
----

The block has full scan: every flop is a scan flop but the reset
synchronizers' flops. There are 24 chains, ``scan_in[k]`` to ``scan_out[k]``,
on the north edge: 0 to 3 through the link, 4 to 19 through the lanes (four
each), 20 to 22 through the top's flops on ``core_clk`` and 23 through those
on ``reg_clk``. In the ``shift`` mode the chip holds ``scan_en`` and
``test_mode`` at 1 and runs both clocks at 100 MHz. ``test_mode`` opens the
adders' clock gates and passes both reset pins straight to the flops through
the synchronizers' set and clear pins, so the resets must be held inactive
while the chains shift. The scan flops have only an inverted output, so a
chain inverts the data that it passes an odd number of times. The chain
lengths and the shift simulation are in doc/scan.rst. In the ``func`` mode
``scan_en`` and ``test_mode`` must be held at 0.

Monitor
-------

The droop and temperature monitor ``u_monitor`` (``droop_temp_monitor``,
24 x 18 um, signal pins on its north edge on M4) sits in the centre column at
(170.64, 90.624) um in the build of run r036, with its middle at the lanes'
centre. No cell lies within 4 um of it and no signal wire crosses it. The
block carries its views, written from the analog team's figures by
``macros/monitor_views.py``: a LEF and Liberty at SS, TT and FF with the droop
code valid 150 ps after the clock pin and the inputs' 80 ps setup and 20 ps
hold. The views carry no leakage or internal power, and the IR analysis adds
its 1.2 mW on ``VDD_MON``. The monitor's layout is merged at integration,
and every figure that rests on these views is an estimate.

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

The 20 fF ring load stands for the neighbor's input buffer and about 105 um of
wire on M4 or 110 um on M6 (the kit's RC on the pin layers, run r030). Tiles placed farther apart need a repeater that keeps the neighbor's pin
within this load, or a new budget. The 10 fF AXI4 load assumes that the
scratchpad port sits next to the block's south edge.

Ring adjacency
--------------

The neighbors on both links are identical tiles, and the ring timing relies on
it. In each tile the rx and the tx register groups are balanced within 30 ps of
the tile's one mean clock arrival at every corner, so the offset between one
tile's tx registers and the next tile's rx registers is covered by the two
tiles' budgets. A neighbor of another design would have to meet the same 360 ps
budget from the same mean and the same 30 ps balance.

``make two-tile`` checks the rule on two abutted copies of the routed tile,
flat, with the west tile's ``tx_*`` wired to the east tile's ``rx_*`` and the
credits back. At SS each ring wire loads its driver with the 20 fF of the
budget (up to 112 um of wire), at FF it is the bare distance between the
pins (up to 47.6 um). Both tiles take ``core_clk`` at the same time. In run
r036 the tile-to-tile paths have +168.4 ps of setup at SS and +99.5 ps of
hold at FF, and all 548 ring wires are constrained (runs/r030-two-tile.rst).

Power and routing
-----------------

The block carries VDD and VSS on a mesh of M8 and M9 straps over its whole
outline, 1.6 um wide in VDD and VSS pairs every 10.8 um. The abstract shows
the M9 straps as supply pins for the chip's grid and the M8 straps as
obstructions. The block routes signals on M1 to M7 and leaves every third M7
track to the chip's routes across the tile, but for the tracks that the
monitor cuts (section Hand-off views).

The static drop is shared out between the levels: 2% of the supply for the
top, from its bumps to the partitions' pins and its own cells, 1% inside each
partition, and 2% on ``VDD_MON``. The block was analysed with a micro-bump
array at a 40 um pitch with 20 um pads, VDD and VSS alternating, each pad fed
over the M9 straps under it (``scripts/bumps.py``). In the release run of
the top (s009) it drops 1.31% on VDD and 1.30% on VSS at 256 mW, the lane 0.40% and the link 0.66%
(r026, r027), and ``VDD_MON`` 0.19%. A chip grid with bumps farther apart
than 40 um, or fed at fewer points, must be analysed again with the block.

``VDD_MON`` is the monitor's own supply at core voltage. The chip feeds it at
the four ``VDD_MON`` straps on M9 directly above the monitor in the centre of
the block, and the block carries it from there to the monitor. The monitor
draws 1.2 mW, about 1.9 mA at 0.63 V, and the block's share of the static drop
on ``VDD_MON`` is 2%.

No signal wire may cross the monitor, and M7 is vertical, so the chip's
reserved M7 tracks cannot pass over it either. About 125 reserved tracks
(24 um / 64 nm / 3) are interrupted over the monitor's 18 um height, and the
abstract of the current build shows 126. This is a conflict between two
requirements, the chip's free M7 tracks and the monitor's keep-out. The
abstract records it as an M7 blockage over the monitor, and the chip must
route those tracks around it.

What is not done yet
--------------------

- The GDS holds no layout of the monitor or the SRAMs.
- The skew between adjoining tiles' clock pins was taken as zero in the
  two-tile run, and the chip's own wires between them were modelled, not
  extracted.
