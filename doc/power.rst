Power recovery of the 1.50 GHz grade
====================================

In a training step the engine waits between collectives for much of the
time, so across the processor's 64 tiles its idle draw counts as much as its
busy draw. Release 2.0 gates only the lanes' adders. Every other register is
clocked in every cycle, so the engine draws most of its clock and register
power with no step running. Release 2.1 adds clock gates to the register
groups that load only now and then, with the same function cycle for cycle,
the same 666 ps period, and the same outline and top pins.

"Logic power" below is sign-off's ``power_mw`` less its ``macro_power_mw``.
At the top that is the top's own cells, since the partitions and the monitor
are macros there. The tile's logic power is the top's own, four lanes and
the link. Power is at the typical corner, sign-off's default, and every
figure that includes the SRAMs rests on their typical-only views and is an
estimate.

Windows
-------

The workload window is sign-off's own: the whole ``test=workload`` run of
the testbench at 0.666 ns (3,931 ns), which programs a twelve-chunk BF16
REDUCE_PUT group and a four-chunk FP32 one over the register ring and runs
them at one flit per cycle.

The idle window is 9,150 to 10,550 ns of the ``test=registers`` run at
0.666 ns, 2,102 cycles of ``core_clk`` with ``reg_clk`` at 5 ns. By then the
run has reset the tile, configured it and brought both ring links up. The
descriptor queue is empty and the sequencer is stopped, and no ``valid`` is
high on the ring, AXI4 or register ring ports from 9,119 to 10,586 ns. The
window is set in configurations of its own (``signoff/*_idle.toml``), which
include the level's configuration and are run with ``--only power``. The
same window serves release 2.0 and release 2.1, since the testbench is the
same and the cycles are unchanged.

Release 2.0, measured
---------------------

Run p001, ``signoff run --only power`` on the layouts of release 2.0
(commit a4c9c75), in milliwatts:

========== ======== ======== ======= ========== ============= ======= ======= =======
level      window   power    clock   sequential combinational macro   leakage logic
========== ======== ======== ======= ========== ============= ======= ======= =======
lane       workload 38.704   2.661   7.253      2.030         26.759  0.532   11.945
lane       idle     34.606   2.307   5.611      0.017         26.671  0.537   7.935
link       workload 81.050   7.164   18.698     11.182        44.007  0.899   37.044
link       idle     69.195   7.164   17.910     0.115         44.006  0.935   25.189
top        workload 266.481  7.214   17.075     4.092         238.100 0.074   28.381
top        idle     262.276  7.215   16.890     0.072         238.100 0.079   24.176
========== ======== ======== ======= ========== ============= ======= ======= =======

Leakage is part of each group. The tile's logic power is 113.2 mW on the
workload and 81.1 mW at idle, 72% of it. Nearly all of the idle draw is
clock and sequential power: registers that take their clock in every cycle
and hold the same value.

By unit (``scripts/power_units.py`` on ``power/instances.tsv``; cells
without a unit's name are the gates of synthesis and repair):

========== ========================================== ======== =======
level      unit                                       workload idle
========== ========================================== ======== =======
lane       skid (``u_skid``), 7 ring entries and head 3.82     3.45
lane       clock tree                                 2.65     2.31
lane       adders' registers (gated)                  1.32     0.02
lane       flit and beat registers, result register   1.45     1.38
lane       staging hold and data registers            0.57     0.56
link       receive port (``u_rx``), buffer of 8 flits 9.08     9.19
link       clock tree                                 7.16     7.16
link       send port (``u_tx``) with the send queue   6.63     5.96
link       issue (``u_issue``)                        1.68     1.44
link       registers and sequencer                    1.22     1.23
top        AXI4 manager (``u_axi``), W and R stations 16.71    16.53
top        clock tree                                 7.21     7.22
top        register node, bridge, registers, monitor  0.36     0.36
========== ========================================== ======== =======

The four lanes' W stations hold a FIFO of 14 slices of 128 bits each, and
the link's receive buffer 8 flits of 544 bits. Each entry loads only when it
is written, yet each takes the clock in every cycle. So do the lanes' skids,
which fill only when the throttle stops the adders.

Targets
-------

On the workload the tile's logic power must come down by at least 10%, to
101.9 mW or less, with no level above its release 2.0 ``power_mw``. At idle
it must be at most 25% of release 2.0's workload figure, that is 28.3 mW.
The idle target is the harder one: it needs the clock to stop at nearly
every register of the tile, the clock tree's lower branches with it.

Levers
------

Clock gates by register group
  A group of data registers that load together gets one clock gate
  (``cre_clock_gate``, the ICG with its test enable on ``test_mode``), whose
  enable is the group's load condition, one gate for each 128-bit slice
  where a group spans the lanes. Each buffer, FIFO and skid entry gets a
  gate of its own, enabled by a write to it, and each pipeline register
  group by the valid that qualifies it. The groups are listed below.

Whole units
  A lane, the send path and the W path are idle as units for long stretches
  (the W stations for the whole of a REDUCE_PUT). A gate at a unit's root
  lands early in the tree, so its enable must come from registers with a
  cycle to spare. The W FIFOs use such a gate, with a registered enable that
  is high from a write burst's request to its last beat; elsewhere the
  group gates serve.

The clock tree's structure
  The tree is built through the gates, so the branches below a closed gate
  stop with it. With most registers behind group gates, the tree above the
  gates drives the gates and the few free registers only.

Sizing on slack
  Combinational power is 2.0, 11.2 and 4.1 mW on the workload and next to
  nothing at idle, so downsizing on slack can save at most a few percent of
  the workload figure. It is not used in this release.

Threshold-voltage mix
  Leakage is 3.1 mW of the tile at the typical corner, under 3% of the
  workload figure, and SLVT is 7.6% of the cells. Swapping SLVT for LVT on
  slack saves a few tenths of a milliwatt. It is not used in this release.

Expected saving
---------------

The estimates scale each group's release 2.0 power by the share of cycles in
which it loads: below 5% for the buffer, FIFO and skid entries, about 35%
for the pipeline groups on the workload window (the rest of that window is
spent programming the steps and idle), and none at idle. The clock tree is
taken to fall with the registers it serves, leaving about 40% of it above
the gates.

======== ================= ================= =================
level    release 2.0       expected 2.1      expected 2.1
         workload / idle   workload          idle
======== ================= ================= =================
lane     11.9 / 7.9        about 6           about 1.5
link     37.0 / 25.2       about 24          about 4
top      28.4 / 24.2       about 9           about 3
tile     113.2 / 81.1      about 57          about 13
======== ================= ================= =================

Release 2.1, measured
---------------------

``make signoff RELEASE=2.1`` of a clean clone of the release commit (run
s031) gives the workload by its whole runs, and the idle window by the
``--only power`` runs of ``signoff/*_lp_idle.toml`` that ``make lp-power``
makes after them (run p003), in milliwatts:

========== ======== ======== ======= ========== ============= ======= ======= =======
level      window   power    clock   sequential combinational macro   leakage logic
========== ======== ======== ======= ========== ============= ======= ======= =======
lane       workload 32.818   1.209   2.711      2.140         26.758  0.533   6.060
lane       idle     27.911   0.655   0.566      0.019         26.671  0.539   1.240
link       workload 66.174   3.171   7.633      11.364        44.007  0.897   22.168
link       idle     52.066   2.692   5.260      0.107         44.006  0.933   8.060
top        workload 207.103  1.333   1.973      4.697         199.100 0.080   8.003
top        idle     202.242  1.316   1.752      0.074         199.100 0.084   3.142
========== ======== ======== ======= ========== ============= ======= ======= =======

The top's macro power holds the partitions at 32.9 and 66.3 mW: release
2.1's first whole runs of the lane and the link (s028 32.821 mW, s029
66.204 mW), rounded up. The link of the release draws 66.174 mW (s031),
under the figure that the top counts. The tile's logic power is 54.4 mW
on the workload, 51.9% below release 2.0's 113.2 mW (the target is at
most 101.9 mW), and 16.2 mW at idle, 14.3% of release 2.0's workload
figure (the target is at most 25%, 28.3 mW). Every level's ``power_mw`` is
below its release 2.0 figure, which the limits files hold as a goal
(``make lp-power`` judges the tile's two targets from the six reports).
The first whole runs of release 2.1 (s028 to s030, layouts of r074 and
r075, before the threshold swaps of r077 and r079) and their idle runs
(p002) gave 54.5 and 16.2 mW.

Each lever's share of the saving, release 2.0 less release 2.1 by group
(negative is a rise), in milliwatts:

===== ========= ============================ ============================= ========= ============
level window    clock gates (sequential)     tree below the gates (clock)  sizing    Vt mix
===== ========= ============================ ============================= ========= ============
lane  workload  4.542                        1.452                         -0.110    -0.001
lane  idle      5.045                        1.652                         -0.002    -0.002
link  workload  11.065                       3.993                         -0.182    0.002
link  idle      12.650                       4.472                         0.008     0.002
top   workload  15.102                       5.881                         -0.605    -0.006
top   idle      15.138                       5.899                         -0.002    -0.005
===== ========= ============================ ============================= ========= ============

The gates' share is the fall of sequential power, the registers' own clock
pins and internal power. The tree's share is the fall of clock power: the
branches below a closed gate stop with it, and the trees are built through
the gates without skew on purpose. The sizing column is the change of
combinational power, and the Vt mix column the change of leakage. Sizing
was not used as a lever; the rebuilt layouts have more repair cells. The
Vt mix was used only on the routed databases, to bring the SLVT share back
under release 2.0's: SLVT cells with 60 ps of setup slack took their LVT
twin (lane 117, link 673, top 1,628 cells, r077), which took the top's
leakage from 0.114 to 0.080 mW at the typical corner and the lane's and
the link's by under 0.01 mW. Leakage at the typical corner, sign-off's
power corner, is a small part of the whole, so the lever moves little
here. Where the saving went by unit (p002): the lanes' skids fell from 3.82
to under 0.03 mW, the link's receive port from 9.08 to 2.09 mW and its send
port from 6.63 to 3.22 mW on the workload, and the top's stations from
16.71 to 1.61 mW. At idle the largest parts left are the link's send port
(2.59 mW, its free send input and tx output registers), the clock trees
(0.64, 2.66 and 1.31 mW) and the free flit and beat registers of each lane
(0.47 mW).

Clock trees
-----------

``make clock-measure`` on release 2.1's layouts (run m002 on r074 and r075,
run m003 in s031 on r079, with the same figures at SS), insertion delay
at SS by the midpoint of each register's early and late arrival:

========== ============ ============ ======= ============================
level      release 2.0  release 2.1  skew    gates (register sinks)
========== ============ ============ ======= ============================
lane       167 to 183   205 to 227   22.1    22 (4,525)
link       228 to 257   251 to 287   35.9    64 (9,399)
top        377 to 418   356 to 389   32.5    12 (9,250)
tile flat  377 to 418   354 to 393   38.7    164 (36,749)
========== ============ ============ ======= ============================

The link's registers spread 35.9 ps by that midpoint (28.9 ps in release
2.0). The gates sit 90 to 150 ps ahead of their registers in the partitions,
so each partition's tree is 20 to 40 ps deeper than release 2.0's, and the
views now give the registers' arrival as their shortest clock tree path
(flow/lib/views.tcl), which the top balances to.

Scan enable and test mode trees
-------------------------------

The flow builds and repairs both trees in the clock and route stages with
their case analysis lifted, and checks them on the extracted wires of the
eco stage. Worst slew at SS by the flow's own measure on the release's
layouts (m002, m003 the same; it reads 3 to 9 ps above sign-off, whose extraction carries
less capacitance, doc/grade_1500.rst), limit 320 ps:

========== ========================= =========================
level      scan enable               test mode
========== ========================= =========================
lane       181.6 ps, 138.4 ps margin 235.0 ps, 85.0 ps margin
link       261.1 ps, 58.9 ps margin  256.4 ps, 63.6 ps margin
top        79.5 ps, 240.5 ps margin  110.0 ps, 210.0 ps margin
========== ========================= =========================

Release 2.0 had 27 to 36 ps of margin on the lane's and the link's scan
enable trees. Sign-off's electrical check passes at every level (s028 to
s030, s031).

Gated groups
------------

A gated group holds data and header registers only. Valid bits, pointers,
counters and state registers stay on the free clock, since each of them can
change on a reset, clear or flush, where a gate opened by a load would stay
closed. Where a gated register has a synchronous reset or clear of its own
(the W stations' strobes, the receive CRC), that term is part of its gate's
enable.

Groups that span the four lanes' slices (the issue bus, the send queue's
hold and slot registers, the receive buffer) have one gate for each 128-bit
slice, so that each gate sits with its slice. Every enable comes from
registers. The tree builder put every gate 90 to 160 ps ahead of its
registers, so a gate enabled straight from a partition input or a top port
missed the pin's budget (r064): the registers that take the pins (the lanes'
flit and beat registers, the link's receive and send input registers, the
R stations) stay on the free clock, and so do the tx output registers, which
as port registers behind a gate sat late in the tree and missed the ring's
output budget (r066). Where the natural load condition is the link's issue
decision, a long control path, the gate opens on a register that is high
whenever that condition can be true (a step record held,
``current_valid``). The W FIFO of each station has one gate, open while a
write burst is requested or owes beats: the link requests each burst with
the issue of its first flit, at least ten cycles before that flit's sum
reaches the station, and the burst owes beats until its last one is on the
bus. Per-entry gates there spread the top's registers over 66 ps and missed
the top's budgets by 40 to 100 ps (r064 to r068).

The release adds 14 gates to each lane, 64 to the link and 12 to the top,
beside the eight adder gates of each lane. In release 2.1's RTL they are:

.. list-table:: Clock gates of release 2.1 (flop counts at eight adders per lane)
   :header-rows: 1

   * - gate
     - registers behind it
     - enable
     - reason
   * - lane ``u_read_gate``, ``u_staged_gate``
     - staging read and data stages of the flit (133 each)
     - ``in_valid``, ``read_valid``
     - loads each flit in flight only
   * - lane ``u_staging.u_data_gate``
     - staging data register (128)
     - the lane's ``read_valid``
     - loads each staged operand only
   * - lane ``u_staging.u_hold_gate``
     - staging hold register (137)
     - ``beat_valid & beat_blocked``
     - loads on a bank conflict only
   * - lane ``u_skid.g_entry[0..6].u_entry_gate``
     - one skid ring entry each (261)
     - ``ring_push & write_pointer == i``
     - fills only while the throttle holds flits
   * - lane ``u_skid.u_head_gate``
     - skid head (261)
     - ``head_load``
     - loads on a push into an empty skid or a pop
   * - lane ``u_control_gate``
     - stage flags of stages 1 to 4 (16)
     - ``issue | valid_1 | valid_2 | valid_3``
     - flags move only while a flit is in flight
   * - lane ``u_result_gate``
     - ``result_q`` (128)
     - ``valid_4``
     - loads each sum only, for any number of adders
   * - link ``u_rx.u_crc_gate``
     - frame index, CRC state and remainder (71)
     - ``!rst_n | !running | accept``
     - loads on an accepted flit, and clears on reset and link loss
   * - link ``u_rx.g_entry[0..7]``, one header gate and four slice gates each
     - one receive buffer entry (33 + 4 x 128)
     - ``accept & write_pointer == i``
     - one entry in eight loads a flit
   * - link ``u_tx.u_crc_gate``
     - send CRC state (32)
     - ``!rst_n | stop | lane_in_valid``
     - loads on each reduced flit, clears on reset and stop
   * - link ``u_tx.g_meta[0..3]``
     - chunk metadata of entry i (58)
     - a push, poison or CRC write to entry i
     - loads once a chunk
   * - link ``u_send_queue.g_hold[0..3]``
     - send queue hold register, one slice each (128)
     - ``write_hold``
     - loads on a bank conflict only
   * - link ``u_send_queue.g_slot[0..1].g_slice[0..3]``
     - send queue slot data, one slice each (128)
     - ``reading[b]``
     - loads on a queue read only
   * - link ``u_issue.u_record_gate``
     - step record (71)
     - ``record_valid``, a superset of ``record_take``
     - loads once a descriptor chunk
   * - link ``u_issue.g_issue[0..3]``
     - one lane's copy of the issue bus (142)
     - ``current_valid``, a superset of an issue
     - loads only while a step record is held
   * - link ``u_issue.u_meta_gate``
     - send metadata (25)
     - ``current_valid``
     - loads only while a step record is held
   * - top ``u_axi.g_lane[k].u_write_station.u_fifo_gate``
     - the station's W FIFO, 14 entries of 128 bits (1,792)
     - ``write_open``: a write burst requested or owing W beats
     - loads only while a store group writes
   * - top ``u_axi.g_lane[k].u_write_station.g_presented[0..1]``
     - one presented register with its strobes (144)
     - ``!rst_n | load[r]``
     - loads each W beat only, and clears the strobes on reset

A lane's 16 W entries of the specification are the FIFO's 14 and the two
presented registers. Left on the free clock on purpose: every valid,
pointer, counter and state register; the AXI4 request registers, whose load
condition is high at idle; the sequencer, descriptor queue, read-ahead and
register blocks, which are small; the register node on ``reg_clk``; and
every synchronizer.

The gated data registers load with their valid, or with a registered
superset of it, and keep their value otherwise. Nothing reads them without
their valid, so every output that a valid qualifies is the same as in
release 2.0 in every cycle. A data pin carries meaning only while its valid
is high, as the interface specification states. In between, the pins of
release 2.1's RTL behave as follows:

.. list-table:: Data pins between transfers
   :header-rows: 1
   :widths: 30 70

   * - pins
     - between transfers
   * - ``tx_header``, ``tx_data``
     - The tx output registers load in every cycle, so the pins change
       between flits and in the cycle after the last flit. Between flits
       ``tx_data`` shows the send queue's head slot, which is unknown in
       four-state simulation until a flit has been read into it.
   * - ``axi_wdata``, ``axi_wstrb``
     - Each lane's slice is driven by one of its W station's two presented
       registers, and the pins switch to the other register with every beat
       taken, so they change in the cycle after the last W beat. A presented
       register loads only with a beat. Its data are unknown after reset
       until its first beat, and its strobes reset to zero.
   * - link to lanes, the issue bus (``issue_op``, ``issue_fp32``,
       ``issue_slot``, ``issue_to_send``, ``issue_to_store``,
       ``issue_data``)
     - Each lane's copy loads in every cycle while the issue stage holds a
       step record, so it changes between issues, and keeps its value
       between records. ``issue_data`` then shows the receive head (a
       buffered flit, or the receive input register while the buffer is
       empty), also in a PUT step, where the lanes ignore it. The bus is
       unknown after reset until the first record.
   * - top to lanes, ``operand_data``
     - The R stations' data registers take ``axi_rdata`` in every cycle, so
       the pins follow the R channel one cycle later whether or not a beat
       is taken.
   * - lanes to link and top, ``send_data``, ``store_data``
     - Both are driven by the lane's result register, which loads with every
       sum (``valid_4``). Each output therefore also changes for a sum that
       goes only to the other one or that a stop discards, and, with fewer
       than eight adders, with each pass of a slice. Between sums the
       register keeps its value, and it is unknown after reset until the
       first sum.
   * - link to top, ``rd_req_block``, ``wr_req_block``, ``csr_rdata``
     - ``rd_req_block`` loads only with a new read request, and
       ``csr_rdata`` at the end of each register access, and both keep their
       value in between. ``wr_req_block`` loads in every cycle in which no
       write request waits, so it changes while ``wr_req_valid`` is low.

Each gate has an assertion beside it, checked in every bench run. Where the
registers keep their own load condition, it states that the condition,
written from the registers' code with its reset and clear terms, implies the
enable. Where data registers now load only with their valid, it states that
the condition that sets the valid qualifying their data, the valid's own
next state, implies the enable in the same cycle. Both look at one cycle
only, so a random start before the first reset cannot trip them. Each was
seen to fire on a narrowed enable (doc/verification.rst).

Sign-off's proof replaces a mutant that only widens a gate's enable, or that
drops a load condition behind an exact gate, because neither changes an
output (the mutant analysis reads the RTL without its assertions). Scan
keeps its chains: test mode holds every gate open, the gates add no flop,
and the flow builds and repairs the trees of ``scan_en`` and ``test_mode``
for slew in the clock, route and eco stages, with their case analysis
lifted.
