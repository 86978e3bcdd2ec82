Design plan
===========

fagersta-cre is built as a top level (``cre``) that holds five hardened
partitions: the link partition ``u_link`` and four identical reduce lanes
``u_lane0`` to ``u_lane3``. The link partition owns the ring ports, the step
sequencer and both queues. Each lane owns one 128-bit slice of every flit, with
its staging banks and adders. The top holds what joins them and what faces the
scratchpad and the register ring. This page is the implementation's
specification, with its floorplan, clocking and budgets. What is seen at the
pins is specified in the interface specification (doc/interface.rst).

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 10 10 10

   * - level (module)
     - instances
     - contents
     - cells estimated
     - cells synthesized
     - cells routed
   * - ``cre`` (top)
     - 1
     - AXI4 manager with a read (R) and a write (W) station per lane, register
       ring node on ``reg_clk``, CSR router and registers 0x40 to 0x7F,
       monitor interface and throttle, reset synchronizers, monitor macro
       ``u_monitor``
     - 28,000
     - 30,937
     - 46,370
   * - ``cre_link``
     - ``u_link``
     - rx port with receive buffer and CRC check, tx port with send queue and
       CRC generation, sequencer with descriptor queue, issue logic, CSRs
       0x00 to 0x3F
     - 58,000
     - 40,023
     - 53,451
   * - ``cre_lane``
     - ``u_lane0`` to ``u_lane3``
     - staging banks, ``ADDERS_PER_LANE`` adders with a clock gate each (four
       binary32 adders and four BF16 adders), BF16 and FP32 unpack, round and
       pack, issue skid
     - 56,000 each
     - 17,718 each
     - 20,724 each

The synthesized and routed counts are standard cells without the SRAMs, the
monitor, taps and fillers, from the RTL of commit 70653f0 and run r036. The
tile holds 141,850 cells at synthesis and 182,717 placed and routed, with 22
SRAMs and the monitor, against the statement of work's estimate of about
310,000. The routed counts include the scan flops, clock tree, port buffers
and repair buffers that layout adds.

The difference lies in the lanes. The estimate gave each lane 56,000 cells,
but at N = 8, the sizing parameter's maximum, a lane synthesizes to 17,718.
A lane's registers (4,525) are mostly its eight adders' four stages and its
skid, and its staging lives in SRAM, so the lane holds little else that could
grow. The link and the top come out near their estimates. Every function of
the specification is built, and nothing was added to reach a size, so the
design stays at about 46% of the estimate. The signed-off figures use these
counts and the outline derived from them (doc/floorplan.rst, Sizes).

The sizing parameter is
``ADDERS_PER_LANE`` (N) in ``cre_pkg``, planned 8 and accepted from 1 to 8. A
lane takes its slice (eight BF16 or four FP32 values) in ``ceil(8/N)`` or
``ceil(4/N)`` passes, and the link issues no faster (``issue_interval``). The
lanes are hardened once and instantiated without a parameter override. With
N = 8 the engine issues one flit per cycle, which is 64 bytes at 1.40 GHz, or
the ring's 89.6 GB/s.

Adders
------

A lane's slice is four binary32 values or eight BF16 values. Adders 0 to 3
take both formats, and adders 4 to 7 see only BF16 elements, because in FP32
a slice holds four values. Adders 4 to 7 are therefore BF16-width
(``cre_fp32_add`` with ``WIDE`` = 0): their operands are 16 bits, and they
deliver only the BF16 result.

The specification's BF16 result is the binary32 sum, with subnormals flushed,
rounded to BF16 with round to nearest even. Each adder rounds the exact sum
once, to BF16, and that gives the same value for three reasons. First, the
exact sum of two BF16 values rounded to binary32 and then to BF16 equals the
exact sum rounded once to BF16, since binary32 keeps 24 significant bits, at
least twice BF16's 8 plus 2, and double rounding to nearest is innocuous at
that precision for a sum. Second, both BF16 operands are multiples of
2^-133, so a sum below 2^-126 is exactly a binary32 subnormal, and the
adder flushes it to signed zero as the binary32 path does. Third, BF16 and
binary32 share the exponent range, so a binary32 sum that is finite rounds to
BF16 infinity exactly when the exact sum reaches the BF16 overflow threshold,
which the adder detects on the exact sum. The testbench checks the BF16 adders
against the reference model on random data, and with directed cases of exact
ties (even and odd), a rounding carry into the exponent, overflow to infinity,
subnormal results, NaN inputs, signed zeros and cancellation.

Data flow
---------

Operands are fetched ahead of the ring data. The link asks the top for whole
1 KB blocks in issue order, and the R stations hand each lane its 128-bit
slice of every beat, which the lane writes into its next staging slot. A ring flit waits in the
8-entry receive buffer until its operand is staged. It is then issued to all
four lanes in the same cycle, and nothing after the issue point stalls. Before
it issues a flit the link reserves its send queue entry and, for a store, one
entry in each lane's W station. Each lane reads the staged slice, adds, and
sends its result slice north to the send queue and south to its W station.

The two tables give the register that captures the flit in each cycle. In the
first the ring flit is the later of the two inputs, in the second the operand
beat is later. Cycle 0 is the flit at the rx pins, or the beat at the R pins.

.. list-table:: Flit later (operand already staged)
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - register
   * - 1
     - rx input register in the link's rx port
   * - 2
     - issue decision and the link's issue output register (``issue_*`` pins)
   * - 3
     - lane input register, staging read address to the SRAMs
   * - 4
     - SRAM read (clock to output)
   * - 5
     - staging data register
   * - 6 to 9
     - adder stages: align, add, normalize, round and pack
   * - 10
     - lane output register (``send_*`` and ``store_*`` pins)
   * - 11
     - link input register, send queue bypass, header and CRC
   * - 12
     - tx output register (``tx_*`` pins)

.. list-table:: Operand later (flit already buffered)
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - register
   * - 1
     - R station register at the top, below the lane, driving ``operand_*``
       and ``rd_beat``
   * - 2
     - lane operand input register and link beat register
   * - 3
     - staging write (at 4 if the bank is being read), issue decision
   * - 4
     - the link's issue output register
   * - 5 to 14
     - as cycles 3 to 12 above

So the latency without contention is 12 or 14 cycles, 4 and 2 cycles inside
the specification's 16. A lane's ``send_valid`` and ``store_valid`` follow its
``issue_valid`` by exactly 8 cycles unless the throttle holds the flit in the
skid. PASS operations take the same 8 cycles to keep the lanes in lockstep and
in issue order.

A pass element (``OP_PASS_RING`` or ``OP_PASS_OPERAND``) goes through the
adder like a sum. From release 1.1 its result does not depend on the operand
that is not passed, also in four-state simulation. That operand may come from
a staging slot that was never written. On a pass the align stage registers a
shift of zero and a zero smaller mantissa, so no register of the adder takes
a value from it.

Staging in each lane is 512 slots of 128 bits in two banks. Slot ``s`` lies in
bank ``s[0]`` at index ``s[8:1]``, and a bank is two 256x64 SRAMs side by
side. Beats are written in arrival order to slots 0, 1, 2 and on around, by
the lane's own write counter, and the link allocates slots to reads in the
same order. The slot numbers therefore agree without being sent. A read and a
write in the same bank in one cycle cannot both go ahead. The read wins and
the write waits one cycle in a 128-bit hold register. Because both streams
step through the banks alternately, one hold register is enough. The send
queue (128 flits in two banks interleaved by flit parity) follows the same
rule with a 512-bit hold register. When the queue and its hold register are
empty and a credit is at hand, the lane data goes from the link input register
straight to the tx output register.

The buffer sizes follow from their loops:

* Receive buffer, 8 entries. A pop in cycle 2 leaves as ``rx_credit`` in cycle
  3, is registered by the neighbor in cycle 4, and the flit that it allows is
  in our rx input register by cycle 6. Eight entries cover the loop of about 6
  cycles with 2 to spare.
* W station, 16 entries per lane. An entry reserved at issue (cycle 2) comes
  back with ``wr_beat_done`` at about cycle 13 when the scratchpad accepts at
  once. Sixteen entries are one burst and leave 3 to spare.
* Staging, 512 slots (32 bursts). This covers a scratchpad read round trip of
  several hundred cycles at one flit per cycle.
* Send queue, 128 entries. Chunk-major order keeps a tile at most one chunk
  ahead of what its east neighbor consumes, and one chunk is 128 flits.
* Descriptor queue, 128 entries. A 64-tile all-reduce is one group of 127
  descriptors (PUT, 62 REDUCE_PUT, REDUCE_STORE_PUT, 62 STORE_PUT, STORE).

The throttle path runs as follows. The top captures the droop code (cycle 1),
compares it into the throttle register (cycle 2) and sends it to each lane and
to the link, which register it (cycle 3). No add issues from cycle 4, against
the specification's 5 cycles. The flits between a lane's input register and its
first adder stage wait in the lane's skid FIFO and continue in order after
release. At one flit per cycle at most 4 flits are caught (those issued in
cycles 0 to 3), so the 8 entries leave 4 to spare.

When the tile stops, ``flush`` rises from a link register to all lanes and the
top. The lanes empty the skid, drop results and hold their slot counter at 0.
The top drops queued read and write requests, discards R beats, empties the W
stations and completes accepted write bursts with zero strobes.

Partition interfaces
--------------------

Every partition boundary is registered. A partition output comes straight from
a flop, and an input goes into a flop before any logic. Only ``rst_n``,
``scan_en`` and ``test_mode`` are exempt. Each partition also has
``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and
``scan_out[3:0]``.

.. list-table:: Link to lanes (one copy per lane, lane k takes bit or field k)
   :header-rows: 1
   :widths: 28 10 62

   * - signal
     - bits per lane
     - meaning
   * - ``issue_valid``
     - 1
     - a flit is issued this cycle, to all four lanes at once
   * - ``issue_op``
     - 2
     - ``OP_ADD`` (ring slice plus staged operand), ``OP_PASS_RING``,
       ``OP_PASS_OPERAND``
   * - ``issue_fp32``
     - 1
     - data type, 0 BF16 and 1 FP32
   * - ``issue_slot``
     - 9
     - staging slot of the operand slice (for ``OP_ADD`` and
       ``OP_PASS_OPERAND``)
   * - ``issue_to_send``, ``issue_to_store``
     - 1, 1
     - where the result goes
   * - ``issue_data``
     - 128
     - ring data, bits ``128k+127:128k`` of the flit
   * - ``flush``
     - 1
     - tile stopped (one copy, also to the top)
   * - ``send_valid``, ``send_data``
     - 1, 128
     - lane to link, result slice for the send queue (``send_valid`` is the
       same in all lanes)

.. list-table:: Lanes and top
   :header-rows: 1
   :widths: 28 10 62

   * - signal
     - bits
     - meaning
   * - ``operand_valid``, ``operand_data``
     - 1, 128
     - top to lane, an R beat's slice from the lane's R station
   * - ``throttle``
     - 1
     - top to lane, registered throttle (cycle 2)
   * - ``store_valid``, ``store_data``
     - 1, 128
     - lane to top, result slice for the lane's W station

.. list-table:: Link and top
   :header-rows: 1
   :widths: 34 10 56

   * - signal
     - dir
     - meaning
   * - ``rd_req_valid``, ``rd_req_block[21:0]``, ``rd_req_ready``
     - out
     - one 16-beat read of the 1 KB block ``{block, 10'b0}``, valid held
       until ready; the link registers ``ready``, so the top drops it for at
       least one cycle after it takes a request (the same for writes)
   * - ``wr_req_valid``, ``wr_req_block[21:0]``, ``wr_req_ready``
     - out
     - one 16-beat write, presented no later than the issue of its first flit
   * - ``rd_beat``, ``rd_error``
     - in
     - one pulse per R beat from the R stations, with an error flag for
       SLVERR, DECERR or a wrong ID
   * - ``wr_beat_done``
     - in
     - one pulse per W beat with data, frees one W station entry in each lane
   * - ``wr_resp``, ``wr_error``
     - in
     - one pulse per B response, with an error flag
   * - ``axi_idle``
     - in
     - nothing queued or outstanding on AXI4
   * - ``throttle``
     - in
     - registered throttle (cycle 2)
   * - ``flush``
     - out
     - tile stopped
   * - ``csr_valid``, ``csr_write``, ``csr_addr[5:0]``, ``csr_wdata``
     - in
     - register access to 0x00 to 0x3F, held until ``csr_ready``
   * - ``csr_ready``, ``csr_rdata``, ``csr_error``
     - out
     - one-cycle answer, error for an unmapped number
   * - ``irq``
     - out
     - level, ``(IRQ_STATUS & IRQ_ENABLE) != 0``

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 20 16 30

   * - instances
     - macro
     - per level
     - role
   * - ``u_descriptor_ram[0:1]`` in ``u_link``
     - ``fakeram7_128x64``
     - 2 in ``cre_link``
     - descriptor queue, 128 entries of 128 bits
   * - ``u_send_ram[0:3]`` in ``u_link.u_tx``
     - ``fakeram7_64x256``
     - 4 in ``cre_link``
     - send queue, two banks of 64 x 512 bits
   * - ``u_staging_ram[0:3]`` in each lane
     - ``fakeram_256x64``
     - 4 in each ``cre_lane``
     - staging, two banks of 256 x 128 bits

Every SRAM sits behind a wrapper module (``cre_sram_256x64``,
``cre_sram_64x256`` and ``cre_sram_128x64``). All three macros have a typical
Liberty view only, with a clock-to-output of 218 ps. Sign-off derates such
views by 10% (240 ps), but the kit's flops are 1.47 times slower at SS than at
typical, which suggests about 320 ps. The flow therefore times the SRAM arcs
with a late derate of 1.5 at the slow corner (327 ps) and an early derate of
0.7 at the fast corner (153 ps). The staging read then leaves about 714 - 327
- 21 - 20 = 346 ps for the wire and setup to the staging data register. All
timing on these views is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 714 ps (1.40 GHz)
     - all partitions and the top except the register node's ring side
   * - ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous
     - register ring node

Both clock pins sit on the north edge. The top's ``core_clk`` tree drives the
partitions' clock pins and the top's registers, balanced with the
partitions' insertion from their timing models. Its insertion to the AXI4
registers on the south edge is about 300 ps at SS (an estimate). The tree is
built to meet the clock slew limit at the slow corner.

The register node crosses into the core domain by a request and acknowledge
handshake with two-flop synchronizers, and its data are held while the request
is pending. The crossing paths keep a bound of one ``core_clk`` period.

Both resets are asynchronous, active low, and reach only their own
synchronizer at the top (two kit flops with asynchronous set behind
``cre_reset_sync``). The synchronized core reset goes to the partitions as
``rst_n``, and each partition passes it through a synchronizer of its own, so
that its release is timed by the partition's own clock tree. Inside, the
reset is synchronous, because the kit's scan flops have no asynchronous
reset. Every output comes from a flop on a synchronized reset, so no reset
pin reaches a port or a partition pin without a clock edge in between. In
``test_mode`` the synchronizer's flops are held open by their set and clear
pins, so the reset pin passes straight through. The interface specification
(Resets) gives the minimum lengths and the release edges.

There are two modes. In ``func`` both clocks run at speed with ``scan_en`` and
``test_mode`` at 0. In ``shift`` both clocks run at 100 MHz (10 ns) with
``scan_en`` and ``test_mode`` at 1. All flops are scan flops except those of the
reset synchronizers, and no chain ends on a synchronizer's first stage. A chain
holds flops of one partition and one clock.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - partition
     - clock
   * - 3:0
     - ``u_link``
     - ``core_clk``
   * - 7:4, 11:8, 15:12, 19:16
     - ``u_lane0`` to ``u_lane3``
     - ``core_clk``
   * - 22:20
     - top
     - ``core_clk``
   * - 23
     - top
     - ``reg_clk``

Each adder has its own clock gate, ``cre_clock_gate`` around the kit's
``ICGx1_ASAP7_75t_R``, enabled by the adder's valid and forced open by
``test_mode`` so that the chains shift through the adders. At N = 8 that is 32
gates.

Release 2.1 adds gates to the register groups that load only now and then:
14 more in each lane, 64 in the link and 12 at the top, each with its
enable and reason in the power plan (doc/power.rst, Gated groups).

Floorplan
---------

The outline is a 3:2 rectangle, wide in the ring's east-west direction. It
is sized from the synthesized netlists, with the lanes at 64% and the link at
62% (the specification's targets) and the top's own cells at 55%. The
released layout (run r036, release sign-off run s010) is 365.040 x 243.540 um
(88,902 um2), with lanes of 73.872 x 130.68 um and a link strip of
352.080 x 67.50 um (run r035). The Floorplan document (Sizes) gives the
derivation, which ``make outline`` repeats from the netlists. The RTL was
frozen at commit f4fbc94. The reset scheme was changed after the freeze
(commit 70653f0), because sign-off's crossings check found the raw resets
reaching outputs and partition pins, and the outline was derived again on
that RTL. Run r035 derived it once more from growth figures measured again.

Before synthesis the outline was estimated from the planned cells at an
average of 0.16 um2 per cell, which gave about 400 x 267 um. The lanes then
synthesized to a third of their estimate, and that outline was replaced.

The placement follows the data flow::

                 north: clocks, resets, register ring, scan
     +--------------------------------------------------------------+
     | rx port, buffer | sequencer | send RAMs, tx port, send RAMs  |  u_link
     +--------------------------------------------------------------+
     |   L0   |   L1   |  centre column  |   L2   |   L3   |           lanes
     |        |        |  monitor, node  |        |        |
     +--------------------------------------------------------------+
     | R W L0 | R W L1 |  AXI4 manager   | R W L2 | R W L3 |           south
     +--------------------------------------------------------------+
       west: rx_                                          east: tx_

* ``u_link`` is a full-width strip on the north edge. The rx port sits at its
  west end and the sequencer with the two descriptor SRAMs in the middle. The
  four send SRAMs (33.25 x 46.8 um each) stand in two pairs in the east half
  with the tx port between them, so that no flit half passes under an SRAM.
* The four lanes sit in a row under the link, in the order L0 L1, centre
  column, L2 L3. Each lane sits directly under its own pins on the link's south
  edge, so the issue and send buses cross the 8.2 um channel straight on M5 and
  need no M7. Channels between partitions are 12 um at most.
* The centre column is a placement region of the top, 40.2 um wide. It holds
  the monitor, the register node, the CSR bus and the stations between the
  link and the AXI4 manager. The monitor needs 24 + 2 x 4 = 32 um of width with
  its keep-out, so it could not sit in a 12 um channel, and it must be within
  40 um of the lanes' centre, which lies in this column.
* The south strip (23.5 um in run r036) holds the AXI4 manager. Each lane's
  128-bit R and W slices have their pins and stations directly below that
  lane.
* Each lane's four staging SRAMs (16.72 x 42.0 um) face the lane's logic with
  their pin edge.

.. list-table:: Pins per edge of the top
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``rx_``
     - 548
   * - east
     - ``tx_``
     - 548
   * - south
     - ``axi_`` (AR 51, R 521, AW 51, W 579, B 8)
     - 1,210
   * - north
     - clocks, resets, ``reg_``, ``scan_``, ``test_mode``
     - 95

The west and east pins use M4 and M6 (pitches 48 and 64 nm) within the link
strip's 67.50 um. The south pins are on M5.

Routing layers and power
------------------------

The partitions route M1 to M6 and bring their supplies up on M6. The top routes
signals on M1 to M7 and leaves every third M7 track free for the chip, which is
1,901 tracks across the 365.040 um of the tile in the layout of the release
run s010. M8 and M9 carry VDD and VSS. No cell lies within 4 um of the
monitor and no signal wire crosses it, so M7 is blocked over the monitor's
24 um. That interrupts 126 of the chip's tracks over 18 um in the same
layout, a conflict between two requirements that the tile abstract records
as a blockage.

The top's grid is a mesh of VDD and VSS straps on M8 and M9 over the whole
outline. Via stacks from M8 land on the partitions' M6 supply pins, and in the
top's regions on lower straps that reach the rails of its rows. ``VDD_MON``
is fed at a pin on M8 directly above the monitor, in a gap between the VDD and
VSS straps, and runs from there down a stack to the monitor's pin.

Static IR is shared out between the levels because their drops add. On VDD and
VSS the top gets 2% (12.6 mV at 0.63 V) and each partition 1% (6.3 mV). The
monitor's ``VDD_MON`` has a limit of 2%. The monitor draws 1.2 mW / 0.63 V
= 1.9 mA. One via stack from M8 to M4 is about 46 ohm, which would drop 87.6 mV
(14%). Seven cuts at every via level bring this to 12.5 mV (1.99%), which uses
the whole budget and leaves nothing for the straps. We therefore draw the pin
and the stack for fourteen cuts per level, which gives 6.3 mV (1.0%) and leaves
1% for the straps.

The IR analysis uses the estimated SRAM powers below, since the views carry
none.

.. list-table::
   :header-rows: 1

   * - macro
     - power each
     - count
     - total
   * - ``fakeram_256x64``
     - 2.5 mW
     - 4 per lane
     - 10 mW per lane
   * - ``fakeram7_64x256``
     - 4 mW
     - 4 in ``u_link``
     - 16 mW
   * - ``fakeram7_128x64``
     - 1.5 mW
     - 2 in ``u_link``
     - 3 mW

Port budgets
------------

The top's budgets count from the mean clock arrival at the registers, as
sign-off does, so the tile's own insertion (about 300 ps from the north clock
pin to the south AXI4 registers, an estimate) is not charged to them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max, min)
     - left inside (less 21 ps uncertainty)
   * - ``rx_``, ``tx_``
     - ``core_clk``
     - 360 ps, 0
     - 333 ps
   * - ``axi_``
     - ``core_clk``
     - 270 ps, 0
     - 423 ps
   * - ``reg_``
     - ``reg_clk``
     - 2.0 ns, 0
     - 2.98 ns

The partitions' budgets are ours. A port path inside a partition is a
register and a few buffers. Each partition input therefore gets
``set_input_delay -max`` of 60% of the period (428 ps) and ``-min 0``, and
each output ``set_output_delay -max`` of 428 ps and ``-min 0``, also from the
partition's mean clock arrival. That leaves 40% (286 - 21 = 265 ps) inside the
partition on each side. A path from one partition to another then has
714 - 21 - 2 x 265 = 163 ps for the top's wire, which is the remaining 20% plus
the uncertainty that the two halves both counted. The same percentages apply
in the shift mode on its 10 ns period.

The longest top wires run between the R stations in the south strip and the
link in the north, through the centre column, about 250 um. This is why
``rd_beat`` is driven from the R station register directly and registered at
the link with no logic in between. The link requests, ``flush`` and
``throttle`` are built the same way.

Inside the link the longest paths are the slice for L3 from the rx input
register at the west end to the issue register above L3, and L0's send slice
from the link input register to the tx output register at the east end. Each
is about 300 um with a mux in one cycle.

.. list-table:: Drivers and loads (the same in both modes)
   :header-rows: 1

   * - ports
     - input driven by
     - output load
   * - ring (``rx_``, ``tx_``)
     - ``BUFx4_ASAP7_75t_R`` (a neighbor's output buffer)
     - 20 fF (a neighbor's input buffer and about 105 um of wire)
   * - ``axi_``
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF (scratchpad port next to the tile)
   * - ``reg_``, ``scan_``, ``test_mode``
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - ``core_clk``, ``reg_clk``
     - ``BUFx8_ASAP7_75t_R``
     -
   * - ``core_rst_n``, ``reg_rst_n``
     - ``BUFx2_ASAP7_75t_R``
     -
   * - partition ports
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF

Clock offset between adjoining tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Adjoining tiles are identical, so the tx registers of one tile always drive the
rx registers of an identical tile, and with the clock reaching both tiles' pins
at the same time the two tiles have the same mean clock arrival M. Both the rx
and the tx budgets count from this one mean, taken over all registers of
``core_clk`` as sign-off does.
Both register groups are balanced within the port skew bar of that mean at each
corner (5% of the period or 30 ps on ASAP7, and we hold both to 30 ps). For
example, an rx group at 260 ps and a tx group at 320 ps are 60 ps apart, so no
mean lies within 30 ps of both except exactly 290 ps, and with any other mean
one group fails the bar.

With both groups within 30 ps of the mean M, the forward path from tile A's tx
registers to tile B's rx registers works out as follows (setup, SS):

* A's check puts the data on its pin by M + 714 - 360 - 21 = M + 333 ps. With
  A's tx group 30 ps late, A's path gets 303 ps.
* B's check takes the data at its pin at M + 360 ps. With B's rx group 30 ps
  early, B's path gets 303 ps less setup.
* Joined at the pins, 360 - 333 = 27 ps remain for the wire between the tiles,
  and the 60 ps offset is paid inside the two tiles, where sign-off sees it.

The backward signals (``rx_credit`` and ``rx_ready`` of B to A's ``tx_credit``
and ``tx_ready``) show the hold case. B's check, with an output minimum of 0,
keeps its data from changing before M + 8 ps (the hold uncertainty). A's
check, with an input minimum of 0, holds if the data change no earlier than M.
With B's group 30 ps early its minimum path must be 38 ps, and with A's group
30 ps late A's must be 30 ps plus the hold time and 8 ps. Both are met by a
clock-to-output and a few buffers, which hold repair adds where needed.

The per-tile checks see one clock tree at a time. A flat timing run of two
adjoining tiles at both corners is planned as the check of the joined path.

Monitor views
-------------

The project writes the monitor's LEF and its Liberty at SS, TT and FF from the
analog team's figures. Figures from these views are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell, instance
     - ``droop_temp_monitor``, ``u_monitor``
   * - size
     - 24 x 18 um, signal pins on the north edge on M4
   * - pins
     - ``clk``, ``en``, ``trim[3:0]``, ``droop[7:0]``, ``temp[7:0]``,
       ``VDD_MON``, ``VSS``
   * - timing
     - ``droop`` and ``temp`` valid 150 ps after ``clk``, inputs 80 ps setup
       and 20 ps hold
   * - power
     - 1.2 mW from ``VDD_MON``
   * - placement
     - 4 um keep-out for cells, no signal wire over it, within 40 um of the
       lanes' centre

Targets and who measures them
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 28 26

   * - target
     - limit
     - measured by
   * - setup at SS (0.63 V, 100 C, 5% OCV), hold at SS and FF, both modes
     - 21 ps and 8 ps uncertainty
     - sign-off, every level
   * - port budgets and port skew
     - tables above, 30 ps
     - sign-off
   * - slew, capacitance, fanout
     - Liberty and SDC
     - sign-off
   * - static IR
     - 2% top, 1% partition, 2% ``VDD_MON``
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - sign-off
   * - SLVT share
     - at most 32% of cells
     - project script
   * - utilization, channel widths
     - lanes 64%, link 62%, channels at most 12 um
     - project script
   * - monitor distance, keep-out, wires over it
     - 40 um, 4 um, none
     - project script
   * - free M7 tracks
     - every third
     - project script
   * - clock-tree slew
     - SDC limit at every pin, both corners and modes
     - project script
   * - scan chains
     - all 24 shift
     - shift simulation
   * - reset
     - no unknown control output
     - four-state simulation
   * - flat timing across levels, two adjoining tiles
     - SS and FF
     - project script
   * - latency, droop to adder stop
     - 16 cycles, 5 cycles
     - testbench
   * - throughput
     - ``FIGURE ring_gbps`` at least 89.6
     - testbench, sustained BF16 REDUCE_PUT

Status
------

The README gives what is closed and what is open, with the runs and the
commit that its figures come from. Figures on this page that rest on the
SRAMs' typical-only views or on the monitor's views written from the analog
team's figures are estimates.
