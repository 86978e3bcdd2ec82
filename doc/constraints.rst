Timing constraints
==================

Each level has one SDC in ``constraints/`` (``cre.sdc``, ``cre_link.sdc``,
``cre_lane.sdc``) that serves both modes. Sign-off sets ``SIGNOFF_MODE``
(``func`` or ``shift``) and ``SIGNOFF_ROLE`` (``slow``, ``typical`` or
``fast``) as Tcl or environment variables. Without them the files give the
flow ``func`` at the slow role. Times are in ps and loads in fF, the units of
the ASAP7 Liberty files.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - levels
     - func
     - shift
   * - ``core_clk``
     - all
     - 714 ps (1.40 GHz)
     - 10,000 ps
   * - ``reg_clk``
     - top
     - 5,000 ps (200 MHz)
     - 10,000 ps

Every clock has 21 ps of setup and 8 ps of hold uncertainty. In ``func`` the
SDC holds ``scan_en`` and ``test_mode`` at 0 by case analysis, so the chains
are idle and the reset synchronizers are in use. In ``shift`` both are held
at 1. The chains then shift, the clock gates are open and the reset pins
bypass the synchronizers. The switch between shift and capture is not timed
by either mode.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the
registers, through ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. The
tile's own clock insertion is therefore not charged to the budget, and each
interface's registers must be balanced within the port skew bar. Minimum
delays are 0. The functional budgets stay in force in shift mode, where they
are easily met.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max delay outside
     - driver
     - load
   * - ring links (``rx_*``, ``tx_*``)
     - ``core_clk``
     - 360 ps
     - BUFx4_ASAP7_75t_R
     - 20 fF
   * - AXI4 manager (``axi_*``)
     - ``core_clk``
     - 270 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - register ring (``reg_in_*``, ``reg_node_id``, ``reg_out_*``, ``reg_irq``)
     - ``reg_clk``
     - 2,000 ps
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``core_clk``
     - 250 ps
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``reg_clk``
     - 250 ps
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``core_rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``
     -
     - none (see below)
     - BUFx2_ASAP7_75t_R
     -
   * - ``core_clk``, ``reg_clk``
     -
     -
     - BUFx8_ASAP7_75t_R
     -

The top's ring, AXI4 and register ring budgets are the locked limits. The
scan ports get 250 ps outside the tile at both clock rates, since the
chains are quiet in the functional mode. That leaves the top's wire from the
north edge across the link strip to a lane 150 ps of the lane's 400 ps
input budget (178 ps of 428 ps in releases 1.0 to 1.2). We take chain 23 to be the top's
own chain on ``reg_clk`` and every other chain to be on ``core_clk``.

Every partition port is registered on its side of the boundary, except
``rst_n``. So every partition input and output, scan ports included, gets a
maximum delay of 428 ps, 60% of 714 ps. That leaves 286 ps inside each
partition between its pin and its register. Between two partitions the top
keeps 714 - 2 x 286 = 142 ps, about 20% of the period, for its wire and
buffers. A ring port of the link partition faces the die edge, where the top
needs 360 ps outside plus its own short wire, which fits in the 428 ps.
Partition ports are driven by BUFx2_ASAP7_75t_R and loaded with 5 fF, and
their ``core_clk`` by BUFx8_ASAP7_75t_R. ``rst_n`` fans out to every flop of a
partition without a register, so its tree has the 286 ps inside.

The 1.50 GHz grade (doc/grade_1500.rst) reads the same SDCs with variables
that default to the values above: ``CORE_PERIOD`` (666 ps) sets the period,
the bound on the resets and the bound between the clocks, ``INPUT_BUDGET``
and ``OUTPUT_BUDGET`` the partitions' port budgets (400 ps, 60% of 666 ps),
``INPUT_MINIMUM`` their inputs' shortest outside path (25 ps in place of
zero), and ``RING_INPUT_BUDGET`` and ``RING_OUTPUT_BUDGET`` the link's ring
ports (400 ps in with a shortest path of zero, 435 ps out, since the top
needs 360 ps outside plus its port buffer). The flow takes them from the
environment and sign-off from each mode's ``vars``.

Derates
-------

Cells and nets are derated by 5% early and late at every corner. The three
SRAMs (``fakeram_256x64``, ``fakeram7_64x256``, ``fakeram7_128x64``) have
typical views only. The kit's own flops are 1.47 times slower at SS than at
typical, so we stretch the SRAMs' cell delays to 1.5 at the slow role and
shrink them to 0.7 at the fast role. The other side of each role, and both
sides at the typical role, take the 10% that sign-off requires of a
typical-only view.

.. list-table::
   :header-rows: 1

   * - instances
     - slow
     - typical
     - fast
   * - standard cells and nets
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.95 / 1.05
   * - SRAMs (in the partitions)
     - 0.9 / 1.5
     - 0.9 / 1.1
     - 0.7 / 1.1
   * - ``droop_temp_monitor``
     - 0.9 / 1.1
     - 0.9 / 1.1
     - 0.9 / 1.1

The monitor's SS, TT and FF views carry the same figures, because the analog
team gave one set. Sign-off therefore treats it as a typical-only view, and
it gets 10% each way. The SRAMs sit inside the partitions, so only their SDCs
carry the SRAM derates. The top times the partitions by their own timing
views.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - levels
     - reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode`` (0 in func, 1 in shift)
     - all
     - the mode's test settings
   * - ``set_max_delay -ignore_clock_latency`` 714 ps between ``reg_clk`` and ``core_clk``, both ways, with ``set_false_path -hold``
     - top
     - the register ring handshake. Request, acknowledge, interrupt and core
       reset state cross through two-flop synchronizers, and the fields they
       qualify are held meanwhile. One ``core_clk`` period keeps the skew
       between bits well inside the synchronizer delay.
   * - ``set_max_delay -ignore_clock_latency`` from ``core_rst_n`` and ``reg_rst_n`` (714 ps in func, 5,000 ps in shift), with ``set_false_path -hold``
     - top
     - asynchronous resets. In func they reach only their synchronizers and
       the outputs that are forced low during reset. In shift the bypass takes
       them to every flop while they are held inactive.
   * - ``set_max_delay -ignore_clock_latency`` 5,000 ps from ``reg_rst_n`` to ``reg_out_valid`` and ``reg_irq``
     - top
     - the node forces these low straight from the reset pin. The general
       714 ps bound less the 2,000 ps outside share would be negative, so this
       path gets one ``reg_clk`` period at the next node's pins.

The SDCs set no maximum transition, capacitance or fanout beyond the
Liberty limits. The clock-tree slew is left to sign-off's own bar.

Margins for flat timing
-----------------------

The top is timed with the partitions as their timing views, so its port
budgets count from the mean clock arrival of the top's own 9,248 registers.
Flat timing (``make flat-timing``) reads every partition copy with its own
netlist and parasitics, and the same SDC then averages all 36,759 registers
of the tile. The clock reaches the partitions' registers earlier than the
top's stations on the south edge, so the mean moves earlier. The means below
are the midpoint of the early and late arrival at each register clock pin,
in ps, from run r030.

.. list-table::
   :header-rows: 1

   * - corner
     - top's registers
     - lanes
     - link
     - whole tile
     - shift
   * - FF
     - 220.2
     - 195.5 to 199.6
     - 190.6
     - 201.2
     - -19.0
   * - SS
     - 369.2
     - 332.4 to 337.1
     - 322.6
     - 339.9
     - -29.3

With the earlier mean every input arrives earlier and every output is
required earlier. Hold on paths from the top's input ports and setup on paths
to its output ports lose the shift, while the other two checks gain it. The
register that ``at_mean_arrival`` takes as the reference moved by 18.2 ps at
FF and 27.7 ps at SS, and the worst port paths lost exactly that:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - top alone
     - flat
   * - ``axi_rdata[42]`` to ``u_axi.g_lane[0].u_read_station.operand_data[42]``
     - hold, FF
     - +11.6 ps
     - -6.6 ps
   * - ``u_axi.g_lane[0].u_write_station.select[6]`` to ``axi_wdata[101]``
     - setup, SS
     - +55.8 ps
     - +28.0 ps

The read station is a register of the top, so the partitions play no part in
the hold miss. Inside the partitions flat timing agrees with each partition
alone: the worst loss is 0.3 ps of hold at FF (``u_link/u_rx.frame_index[1]``)
and 3.8 ps of setup at SS (``u_lane1/g_adder[1].u_add.inf_1``). The views are
safe as well. Through them the top reads hold within 0.4 ps of flat timing at
FF (``u_link`` to ``tx_data``), and setup 10.3 ps pessimistic at SS
(``u_lane2`` to ``scan_out[12]``).

Until the top's own timing counts from the mean of the whole tile, every level
keeps the margins below in its own timing, so that flat timing passes.

.. list-table::
   :header-rows: 1

   * - level
     - paths
     - hold at FF
     - setup at SS
   * - ``cre``
     - from input ports (hold), to output ports (setup)
     - 20 ps
     - 30 ps
   * - ``cre_lane``
     - inside the partition
     - 1 ps
     - 4 ps
   * - ``cre_link``
     - inside the partition
     - 1 ps
     - 1 ps

Flat timing reads the parasitics before the SDC, as sign-off does, so that
the reference register is chosen from extracted arrivals. Read after it, the
choice rested on arrivals without wires, and the reference lay a further
4.9 ps (FF) and 11.0 ps (SS) before the mean. That order gave -11.5 ps of
hold at FF and -13.7 ps of setup at SS on the layout of run r030, against
-6.6 ps and +3.9 ps now.

The flow keeps these margins as follows. The top's flow, and not sign-off,
gives the AXI4 inputs 20 ps less minimum input delay at FF once the tree is
built, and the AXI4 and scan outputs 45 ps more maximum output delay at SS
(``block_constraints`` in ``flow/cre/setup.tcl``); the final stage reports
against the budgets alone. A 30 ps hold margin on every path of the top did
the inputs' job with 9,623 hold buffers (r033). The outputs' margin is 45 ps
rather than 30, because the AXI4 write outputs carry hold buffers for their
own minimum delay and the flow met 30 ps with no room left (r037). The
partitions' ECO stages repair to 10 ps of setup (link) and 5 ps of hold
(both), and read the SDC again over the extracted wires, so that their
budgets count from the same reference register as sign-off's. The top's
routed repair keeps 5 ps of setup, since sign-off read two write-station
paths 2.5 ps slower than the router. On the layout of commit 3491b4b flat
timing passes at both corners: +13.1 ps setup at SS and +10.1 ps hold at FF.
