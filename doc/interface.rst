Interface specification
=======================

fagersta-cre is the all-reduce engine of one compute tile. It receives 8 KB
chunks from the west neighbor tile on one ring link, adds them to local
operands read from the tile scratchpad over AXI4, and sends the result to the
east neighbor on a second ring link, stores it in the scratchpad, or both.
Software programs it through the register ring. This document gives
everything that can be seen at the ports and registers. A testbench written
from this page alone must be able to check the design.

All data ports are synchronous to ``core_clk`` except the register ring ports,
which are synchronous to ``reg_clk``. A signal is sampled on the rising edge.
"Cycle" means a ``core_clk`` cycle unless stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.40 GHz (714 ps) or 1.50 GHz (666 ps), both served
       from release 2.4 on (release 2.3 serves 1.50 GHz); releases 1.0 to 1.2
       (1.40 GHz) and 2.0 to 2.2 (1.50 GHz) carry the group retire and
       ``AXI_ID`` faults (doc/releases.rst)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low; also the AXI4 ARESETn
   * - ``reg_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register ring reset, active low
   * - ``rx_valid``, ``rx_header``, ``rx_data``
     - in
     - 1, 32, 512
     - core
     - flit from the west neighbor
   * - ``rx_active``
     - in
     - 1
     - core
     - west neighbor's sender is out of reset
   * - ``rx_credit``
     - out
     - 1
     - core
     - one pulse per receive buffer entry returned to the west neighbor
   * - ``rx_ready``
     - out
     - 1
     - core
     - our receiver is out of reset and running
   * - ``tx_valid``, ``tx_header``, ``tx_data``
     - out
     - 1, 32, 512
     - core
     - flit to the east neighbor
   * - ``tx_active``
     - out
     - 1
     - core
     - our sender is out of reset and running
   * - ``tx_credit``, ``tx_ready``
     - in
     - 1, 1
     - core
     - credit pulses and ready from the east neighbor
   * - ``axi_ar*``
     - out/in
     -
     - core
     - ``axi_arid[3:0]``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arvalid``, ``axi_arready``
   * - ``axi_r*``
     - in/out
     -
     - core
     - ``axi_rid[3:0]``, ``axi_rdata[511:0]``, ``axi_rresp[1:0]``, ``axi_rlast``,
       ``axi_rvalid``, ``axi_rready``
   * - ``axi_aw*``
     - out/in
     -
     - core
     - ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``,
       ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awvalid``, ``axi_awready``
   * - ``axi_w*``
     - out/in
     -
     - core
     - ``axi_wdata[511:0]``, ``axi_wstrb[63:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
   * - ``axi_b*``
     - in/out
     -
     - core
     - ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
   * - ``reg_in_valid``, ``reg_in_data``
     - in
     - 1, 16
     - reg
     - register ring words from the previous node
   * - ``reg_out_valid``, ``reg_out_data``
     - out
     - 1, 16
     - reg
     - register ring words to the next node
   * - ``reg_node_id``
     - in
     - 6
     - reg
     - this tile's node number, static while ``reg_rst_n`` is high
   * - ``reg_irq``
     - out
     - 1
     - reg
     - interrupt, level, high while any enabled interrupt status bit is set
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in/out
     - 24, 24
     -
     - 24 scan chains

The data and header outputs (``tx_header``, ``tx_data``, ``axi_wdata``,
``axi_wstrb``) carry meaning only while their valid is high, and may change
or be unknown in between and after a reset. The same holds at the
partitions' pins for the issue, operand, send and store data.

Data layout
-----------

A flit has 512 data bits. Byte ``b`` of a flit is ``data[8b+7:8b]``, and it is
the byte at address ``A + b`` when the flit is stored at address ``A`` in the
scratchpad (AXI4 little-endian order). Element ``e`` of a flit is
``data[16e+15:16e]`` in BF16 (32 elements) and ``data[32e+31:32e]`` in FP32
(16 elements). Reduce lane ``k`` owns ``data[128k+127:128k]``.

A chunk is 128 flits (8 KB). Flit ``i`` of chunk ``j`` of a descriptor lies at
``address + 8192 j + 64 i``. Addresses wrap modulo 2^32.

Arithmetic
----------

Reduce steps add each element of the received flit to the same element of the
local operand.

* FP32 elements are added as IEEE 754 binary32 with round to nearest, ties to
  even.
* Subnormal inputs are taken as zero of the same sign. A subnormal result is
  returned as zero of the sign that the exact rounded result has.
* Any NaN result, including one from a NaN input or from adding opposite
  infinities, is returned as the quiet NaN ``0x7FC00000``.
* The sum of two zeros follows IEEE 754 (``+0 + -0 = +0``).
* A BF16 element is the upper half of a binary32 value. Both inputs are
  widened to binary32, added as above, and the binary32 result is rounded to
  BF16 with round to nearest, ties to even. A NaN result is ``0x7FC0``. An
  overflow in that rounding gives infinity.

PUT, STORE_PUT and STORE pass their data through unchanged, bit for bit, NaN
payloads and subnormals included. From release 1.1 the passed result does not
depend on the other operand, also in four-state simulation. That operand may
be read from a staging slot that was never written, and none of its bits
reaches the result.

Ring link
---------

Each link carries ``valid``, ``header[31:0]`` and ``data[511:0]`` forward, and
``credit`` and ``ready`` backward, with ``active`` forward. On our west link we
are the receiver (``rx_``); on the east link we are the sender (``tx_``).

Link state
~~~~~~~~~~

The receiver drives ``ready`` high while it is out of reset and not stopped
(see `Errors and the stopped state`_). The sender drives ``active`` high under
the same condition. A link is up in a cycle in which both are high, as
registered by each side at its inputs. Each side judges a flit or a credit
pulse by the levels on the pins in the cycle in which it arrived. Either side
treats the other's signal falling as the link going down.

* The sender holds zero credits while the link is down, and counts credit
  pulses only while it is up.
* The receiver empties its buffer when the link goes down. Each time the link
  comes up it returns its full credit count, 8, as one pulse per cycle over 8
  consecutive cycles.
* A sender sends a flit (``valid`` high for one cycle) only while it holds a
  credit, and each flit spends one credit. The receive buffer has 8 entries,
  and each flit that leaves it returns one credit as a one-cycle pulse.
* A flit that arrives while the receive buffer is full, or while the link is
  down, is discarded and sets ``ERROR.rx_overrun``, except while the tile is
  stopped, when flits still on the wires are discarded without it.

Once ``ready`` or ``active`` falls, it stays low for at least 16 cycles,
longer than the link's round trip. Every flit and credit pulse sent before the
other side saw the fall then arrives while the link is still down, and is
discarded rather than counted after the link comes up again.

Tiles may leave reset at any offset from each other. A link that is down
before a group starts is not an error: the sender waits for credits.

Framing and header
~~~~~~~~~~~~~~~~~~

Every ring flit belongs to a chunk of exactly 128 flits, sent in order. The
header of flits 0 to 126 is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - step tag, from the sending descriptor
   * - 23:8
     - chunk number ``j`` within the descriptor
   * - 7:1
     - flit index ``i``, 0 to 126
   * - 0
     - data type, 0 BF16, 1 FP32

The header of flit 127 is the chunk's CRC-32, or its complement for a poisoned
chunk.

The CRC is computed with the method of the reference documents on UHF RFID tag
design (CRC checksum generation), with the CRC-32 polynomial ``0x04C11DB7``:
the register is preset to zero, the data are fed most significant bit first,
starting with bit 511 of flit 0 and ending with bit 0 of flit 127, and there is
neither reflection nor a final inversion. The CRC covers the 65,536 data bits
of the chunk and no header. Appending it makes the remainder of the whole
message zero. Three examples, for checking an implementation:

.. list-table::
   :header-rows: 1

   * - chunk data
     - CRC-32
   * - all zero
     - ``0x00000000``
   * - flit 0 data bit 0 set, all else zero
     - ``0x15CB3C5C``
   * - every byte ``0xA5``
     - ``0x3E5A8556``

The receiver checks the header of every flit 0 to 126 that it consumes against
the descriptor that consumes it: the step tag must equal the descriptor's
receive tag, the chunk number the chunk being processed, the flit index the
flit's position, and the data type the descriptor's. A mismatch sets
``ERROR.rx_header`` and stops the tile. At flit 127 the receiver checks the
CRC. A mismatch sets ``ERROR.rx_crc``, counts in ``CRC_ERRORS``, and, if the
chunk is forwarded, the tile sends that chunk with its CRC inverted, so every
tile downstream flags the same chunk. A CRC mismatch does not stop the tile.

Descriptors
-----------

A descriptor is 128 bits, written as four 32-bit registers and pushed into the
128-entry descriptor queue.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - type (table below); 6 and 7 are invalid
   * - 3
     - data type, 0 BF16, 1 FP32
   * - 4
     - fence
   * - 5
     - interrupt when done
   * - 6
     - group end
   * - 7
     - reserved, written as 0
   * - 15:8
     - step tag, sent in the headers of this descriptor's flits
   * - 31:16
     - chunk count, 1 to 65,535; 0 is invalid
   * - 63:32
     - operand address; bits 41:32 (the low 10 address bits) must be 0
   * - 95:64
     - result address; bits 73:64 must be 0
   * - 103:96
     - receive tag, expected in the headers of the flits that this descriptor consumes
   * - 127:104
     - reserved, written as 0

.. list-table::
   :header-rows: 1

   * - code
     - type
     - ring in
     - operand read
     - result to
     - result
   * - 0
     - PUT
     - no
     - yes
     - send
     - operand
   * - 1
     - REDUCE_PUT
     - yes
     - yes
     - send
     - ring + operand
   * - 2
     - REDUCE_STORE_PUT
     - yes
     - yes
     - send and scratchpad
     - ring + operand
   * - 3
     - REDUCE_STORE
     - yes
     - yes
     - scratchpad
     - ring + operand
   * - 4
     - STORE_PUT
     - yes
     - no
     - send and scratchpad
     - ring
   * - 5
     - STORE
     - yes
     - no
     - scratchpad
     - ring

Both addresses are 1 KB aligned, so every AXI4 burst is a whole 1 KB block.
Fields that a type does not use (the operand address of STORE, for example)
are ignored. A descriptor with an invalid type, a zero chunk count or a
misaligned address that it uses sets ``ERROR.bad_descriptor`` and stops the
tile before any of its group is run.

Groups and order
~~~~~~~~~~~~~~~~

A group is the run of descriptors from the queue head up to and including the
first one with the group-end flag. All descriptors of a group must have the
same chunk count; a group whose counts differ is a bad descriptor. While
``CONTROL.run`` is set and the queue holds a complete group, the sequencer
runs it, chunk-major: chunk 0 of every descriptor of the group in queue order,
then chunk 1 of every descriptor, and so on. Within a chunk, flits run from 0
to 127. This order of (chunk, descriptor, flit) is the issue order. When the
last flit of the group has been issued, every send has left the tx port and
every write has its response, the group's descriptors leave the queue,
``IRQ_STATUS.group_done`` is set and the next group may start. Clearing
``CONTROL.run`` starts no new group, and the active group runs to its end.

Flits are issued strictly in issue order. Sends leave the tx port in issue
order, and writes are issued in issue order. Operand reads run ahead of issue
in issue order, limited by free staging slots.

A descriptor with the fence flag issues no operand read for any of its chunks
until every flit before that chunk in issue order has been issued and every
write issued for them has its response. This is how a step that reads data an
earlier step stored sees the stored data.

A descriptor with the interrupt flag sets ``IRQ_STATUS.step_done`` once its
last chunk has been issued, every send issued up to its last flit has left
the tx port and every write issued up to it has its response, earlier steps'
included. If another descriptor with the flag issues its last flit before
then, the bit also waits for that descriptor's sends and writes, and is set
once for both.

Results that a step stores may overlap the operands of a later step only
behind a fence. Without a fence the order of a read and an earlier write to
the same address is free: the read may return the old or the new data.

AXI4 manager
------------

* Every burst is 16 beats of 64 bytes (``axi_arlen``/``axi_awlen`` = 15,
  ``axi_arsize``/``axi_awsize`` = 6, ``axi_arburst``/``axi_awburst`` = INCR),
  on a 1 KB aligned address, so no burst crosses a 4 KB boundary.
* Reads carry ``AXI_ID.read_id`` and writes ``AXI_ID.write_id``. A burst
  with a new ID is issued only once every burst of the old ID on its channel
  has been answered, so the open bursts of a channel share one ID. Responses
  of one ID return in order, so all reads complete in order and all writes
  complete in order. A response whose ID differs from that of the burst it
  answers sets ``ERROR.axi_read`` or ``ERROR.axi_write`` and is taken as if
  its ID matched.
* ``axi_wstrb`` is all ones, except for beats sent to complete a burst after
  the tile stopped (below), which have ``axi_wstrb`` all zero.
* The W beats of a burst follow its address: the first one is presented at
  the earliest one cycle after ``axi_awvalid`` rises for that burst. The
  manager never waits for ``axi_awready`` before it presents W beats, as the
  AXI4 handshake dependencies require, so a subordinate may wait for
  ``axi_wvalid`` before it gives ``axi_awready``.
* ``axi_rready`` and ``axi_bready`` are high whenever the core is out of reset,
  apart from the first 6 edges after reset given in `Resets`_, because
  staging slots are reserved before a read is issued.
* ``RRESP`` or ``BRESP`` of SLVERR or DECERR sets ``ERROR.axi_read`` or
  ``ERROR.axi_write``, also for a burst that completes after a stop. The
  beat's data are used as delivered, and the group goes on, so the ring
  stays framed.
* Outstanding reads are limited by the 512 staging slots of each lane (32
  bursts), and outstanding writes by the 16 write-station entries of each lane.
* ``core_rst_n`` is the port's ARESETn. The scratchpad port is reset with it,
  so no burst is left half done on one side only.

Register ring
-------------

The register ring joins the tiles' register nodes in a ring that software
masters. A packet is exactly three consecutive 16-bit words with
``reg_in_valid`` high, followed by at least one cycle with ``reg_in_valid``
low.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15:10
     - node number
   * - 0
     - 9:7
     - operation: 000 read, 001 write, 100 read done, 101 write done, 110 read error, 111 write error
   * - 0
     - 6:0
     - register number
   * - 1
     - 15:0
     - data bits 15:0
   * - 2
     - 15:0
     - data bits 31:16

The node takes in a whole packet. A packet whose node number is not
``reg_node_id``, or whose operation is not a request, is forwarded unchanged.
A request to this node is carried out, and the node sends a response in its
place: the same node number and register number, operation done or error, and
for a read the register's value (for a write, the data written). A node sends
a packet starting 1 to 3 ``reg_clk`` cycles after it has taken the last word
in, or after its register access ends, and always leaves at least one idle
cycle between packets.

The node handles one packet at a time. A packet that starts while the node is
still sending or carrying out the previous one is discarded, so the master
keeps one request in the ring at a time and waits for its response. When
``reg_in_valid`` falls after fewer than three words, or a packet runs on past
three words, the node discards that packet and takes the next word after a
gap as the start of a new packet.

A register access crosses into the core clock domain by a request and
acknowledge handshake. It ends with an error response when the register
number is not in the map, or when the core is in reset at any time during the
access.

Registers
---------

All registers are 32 bits. Fields not listed read 0 and ignore writes. W1C
bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x43524501
     - engine identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] run; [1] restart, write 1 to leave the stopped state, reads 0;
       [2] clear_queue, write 1 to empty the descriptor queue while no group
       is active, acts before a run or restart written with it, reads 0
   * - 0x02
     - STATUS
     - RO
     - 0
     - [0] group active; [1] stopped; [2] drained (no AXI4 transfer
       outstanding); [3] rx link up; [4] tx link up; [15:8] descriptors in
       the queue (0 to 128)
   * - 0x03
     - ERROR
     - W1C
     - 0
     - [0] rx_crc; [1] rx_header; [2] rx_link_lost; [3] tx_link_lost;
       [4] axi_read; [5] axi_write; [6] bad_descriptor; [7] queue_overflow;
       [8] rx_overrun
   * - 0x04
     - IRQ_STATUS
     - W1C
     - 0
     - [0] step_done; [1] group_done; [2] error (set with any ERROR bit)
   * - 0x05
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] enables for IRQ_STATUS
   * - 0x06 to 0x09
     - DESC_DATA0 to DESC_DATA3
     - RW
     - 0
     - descriptor bits 31:0, 63:32, 95:64 and 127:96
   * - 0x0A
     - DESC_PUSH
     - WO
     -
     - any write pushes DESC_DATA0 to 3 at the queue tail; with 128
       descriptors queued it sets ERROR.queue_overflow and is dropped
   * - 0x0B
     - CRC_ERRORS
     - RO
     - 0
     - received chunks that failed their CRC, saturating
   * - 0x0C
     - FLITS_SENT
     - RO
     - 0
     - flits sent on the tx port, wrapping
   * - 0x0D
     - FLITS_RECEIVED
     - RO
     - 0
     - flits consumed from the receive buffer, wrapping
   * - 0x40
     - AXI_ID
     - RW
     - 0
     - [3:0] read_id; [7:4] write_id; a new ID waits until the old ID's bursts are answered
   * - 0x41
     - THROTTLE
     - RW
     - 0x000000FF
     - [7:0] threshold; [8] enable
   * - 0x42
     - MONITOR
     - RO
     - 0
     - [7:0] droop code; [15:8] temperature code; [16] throttle active.
       Both codes are captured in every cycle, and may take any value while
       the monitor enable (MONITOR_CONTROL[0]) is clear.
   * - 0x43
     - MONITOR_CONTROL
     - RW
     - 0x00000001
     - [0] monitor enable; [4:1] trim
   * - 0x44
     - THROTTLE_CYCLES
     - RO
     - 0
     - cycles with the throttle active, saturating

Writes to a register while a group is active take effect at once, except
that DESC_PUSH only appends behind the active group.

Errors and the stopped state
----------------------------

The tile stops on ``rx_header``, ``bad_descriptor``, and on the loss of either
ring link while a group is active (``rx_link_lost``, ``tx_link_lost``). A link
is lost when it goes down while a group is active, whether or not a chunk is in
progress. A stop records in ERROR the causes seen up to the cycle in which
the tile stops, and links that fall after it record nothing.

When the tile stops it issues no more flits, drops ``rx_ready`` and
``tx_active`` at once, and keeps them low until software restarts it. The drop
is seen by both neighbors as a lost link, so they stop too, and the stop
spreads around the ring. Flits already issued finish in the lanes and are
discarded. Write bursts whose address has been presented on the AW channel are
completed, and their beats not yet presented on the W channel go out with
``axi_wstrb`` all zero. Reads already issued complete and their data are
discarded. The receive buffer, the send queue, the staging banks and the write
stations are emptied, and the active group is abandoned, with its descriptors
left in the queue. An abandoned group does not also end, so
IRQ_STATUS.group_done stays clear. STATUS.drained is set once no AXI4 transfer is
outstanding, and no earlier than 16 cycles after the stop.

Writing CONTROL.restart while STATUS.stopped and STATUS.drained are set
leaves the stopped state. ``rx_ready`` and ``tx_active`` rise, the links come
up with full credits, and the sequencer starts the group at the queue head
again if CONTROL.run is set. A restart while not drained is ignored. Software
restarts every tile of the ring, and can clear the queue and push new
descriptors before it does. A tile whose group had completed before a
neighbor stopped is not stopped itself, so software pushes the group again
there, and every tile then runs it from its start.

Monitor and throttle
--------------------

The droop and temperature monitor (``u_monitor``) is clocked by ``core_clk``.
Its droop code rises with the supply droop. Each cycle the top captures the
code (cycle 1), compares it with ``THROTTLE.threshold`` into the throttle
register (cycle 2), and registers the result at every lane and at the link
partition (cycle 3). With THROTTLE.enable set and the code above the threshold,
no add issues in any lane from cycle 4 on, and the link partition issues no
flit from cycle 4 on. Flits already between the issue point and the adders wait
in each lane's skid buffer and continue in order when the throttle is
released. Issue resumes in the same way 4 cycles after the code is at or below
the threshold.

Cycle 0 is the cycle in which the monitor's output first shows the code above
the threshold. With the send queue empty and credits at hand, a reduced flit
appears at the tx port 6 cycles after its add issues. So the last reduced
flit before a throttle appears at the tx port by cycle 9, and in no case later
than cycle 10 (droop to adder stop at most 5 cycles).

Latency and throughput
----------------------

Latency is counted from the later of two events, the flit at the rx pins and
the last operand beat for it at the R pins, to the reduced flit at the tx pins.
Without contention (send queue empty, credits at hand, no throttle) it is 12
cycles when the flit is later and 14 cycles when the operand is later, and
never more than 16. Flit 127 of a chunk that reaches an empty receive buffer
takes one cycle more when it is the later event (13), because its CRC check
result is registered before the flit can be issued.

With ``ADDERS_PER_LANE`` = 8 the engine issues one flit per cycle in BF16 and
FP32. With N adders it issues one flit every ``ceil(8/N)`` cycles in BF16 and
every ``ceil(4/N)`` cycles in FP32. In a sustained BF16 REDUCE_PUT pass at 8
adders it sends 64 bytes per cycle, 89.6 GB/s at 1.40 GHz.

Resets
------

The tile has two resets, one for each clock domain. Both are active low and
may be asserted at any time. Each reset pin goes only to a two-flop
synchronizer on its own clock, which asserts its output at once and releases
it after two clock edges. The core reset then passes a second synchronizer
of the same kind at the entry of the link partition and of each lane, so the
partitions leave reset two ``core_clk`` edges after the top-level logic
(the AXI4 manager, the register bridge, the top registers and the monitor
interface). Every output is driven by a flop on a synchronized reset, so no
reset pin reaches an output without a clock edge in between.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be held for at least the lengths below, with both clocks
running. Both columns apply, so a reset lasts whichever is longer in time.

.. list-table::
   :header-rows: 1

   * - reset
     - ``core_clk`` cycles
     - ``reg_clk`` cycles
     - what it clears
   * - ``core_rst_n``
     - 64
     - 8
     - all core logic, the link partition and the lanes included, and
       empties the descriptor queue
   * - ``reg_rst_n``
     -
     - 8
     - the register node on ``reg_clk``

The lengths cover the following. Every flop on a synchronized reset needs
one edge with its reset asserted. Once ``rx_ready`` and ``tx_active`` fall
they must stay low for 16 cycles (see `Link state`_), and a core reset keeps
them low for its own length plus 4 cycles, which needs at least 12 cycles.
The register node sees the core reset through a two-flop synchronizer on
``reg_clk`` and must see it low at one ``reg_clk`` edge at least to end an
access in progress with an error, which 2 ``reg_clk`` cycles ensure. The
scratchpad's AXI4 port is reset by the same pin. The 64 and 8 cycles leave
margin over all of these.
``reg_rst_n`` has no ``core_clk`` requirement, because the core side of an
interrupted register access finishes on its own.

Assertion
~~~~~~~~~

When ``core_rst_n`` falls, the core logic is reset at the first rising edge
of ``core_clk`` after the fall. From that edge until the release below,
``rx_ready``, ``rx_credit``, ``tx_active``, ``tx_valid``, ``axi_arvalid``,
``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and ``axi_bready`` are low.
Between the fall and that edge the outputs may still show their last values,
and at power-up they are unknown until that edge. A subordinate that is reset
by the same pin samples none of them.

When ``reg_rst_n`` falls, ``reg_out_valid`` and ``reg_irq`` are low from the
first rising edge of ``reg_clk`` after the fall until the release.

Release
~~~~~~~

Edges are counted from the first rising edge of the clock after the reset
pin rises, which is edge 1. A pin that rises within the recovery time before
an edge can be counted from the next edge instead.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` edge after ``core_rst_n`` rises
     - event
   * - 3
     - the top-level logic leaves reset
   * - 5
     - the link partition and the lanes leave reset; ``rx_ready`` and
       ``tx_active`` rise (unless the tile is stopped by software later)
   * - 6
     - ``axi_rready`` and ``axi_bready`` rise

The partitions take the top's reset as an asynchronous input, so in silicon
a partition may leave reset at edge 6 instead of 5. A check of the pins must
therefore accept ``rx_ready`` and ``tx_active`` rising at edge 5 or 6. In
simulation, RTL and netlist alike, they rise at edge 5. ``axi_rready`` and
``axi_bready`` rise at edge 6 in every case. No AXI4 valid and no
``rx_credit`` pulse comes before edge 6.

The register node must see ``reg_in_valid`` low out of reset before it takes
a packet, so the first word of a packet is taken at edge 4 of ``reg_clk``
after ``reg_rst_n`` rises at the earliest.

No transfer into reset
~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. This holds
in the edges in which the top has left reset and the partitions have not.

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - ``rx_``
     - ``rx_ready`` is low until the link partition is out of reset. A flit
       that arrives before ``rx_ready`` is high at the pins is discarded.
   * - ``tx_credit``, ``tx_ready``
     - ignored until ``tx_active`` is high at the pins
   * - ``axi_r*``, ``axi_b*``
     - ``axi_rready`` and ``axi_bready`` are low until the lanes and the
       link partition are out of reset, so no R beat or B response is taken
       before the lanes can stage it and the link can count it
   * - ``axi_ar*``, ``axi_aw*``, ``axi_w*``
     - no valid is raised before edge 6
   * - register ring
     - while the core is in reset the node answers core register accesses
       with an error response; while ``reg_rst_n`` is low it takes nothing

A register access that reaches the link partition's registers in the two
edges before the partition leaves reset waits for it and then completes
normally.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone leaves the register node running. The node answers core
register accesses with an error response while it sees the core in reset,
and an access that is in the core domain when the reset comes ends with an
error response. The core reset also drops both ring links, so both
neighbors, if a group is active there, stop with a lost link. Read and write
bursts that were open on the AXI4 port are abandoned, which is why the
scratchpad's port must be reset with the same pin.

A register reset alone leaves the core running, groups included. The node
drops its outputs as given above, ignores ``reg_in_valid`` and discards any
packet in progress. A register access that had reached the core domain
completes there on its own (a write takes effect), and its response is not
sent. After the reset ends the node takes the first word after a gap as the
start of a packet.

Test mode
~~~~~~~~~

In ``test_mode`` every reset synchronizer, at the top and in the
partitions, passes its reset pin straight through, so the reset pins reach
the flops without a clock edge during scan. Both resets are held high while
the chains shift.
