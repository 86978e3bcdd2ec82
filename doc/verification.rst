Verification
============

The top-level testbench ``cre_tb`` checks the engine at its ports against a
reference model written from the interface specification alone. The design
stands once as ``dut``, and everything around it is modelled in the bench: the
west neighbor that sends to our ``rx_`` port, the east neighbor that receives
from ``tx_``, two further tiles that close a three-tile ring, the scratchpad
behind the AXI4 port and the software that masters the register ring.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/cre_ref_pkg.sv``
     - register and descriptor encodings, binary32 add with the flush and NaN
       rules, BF16 through binary32, the bit-serial CRC-32, random operands
       with special values
   * - ``tb/cre_axi_memory.sv``
     - AXI4 subordinate: random and long stalls on every channel, chosen
       SLVERR, DECERR and wrong IDs, reset with ``core_rst_n``, checks of every
       burst and store
   * - ``tb/cre_tb.sv``
     - clocks, port rules in reset, neighbor and ring tile models, register
       ring master, group planner
   * - ``tb/cre_tb_tests.svh``
     - the runs
   * - ``tb/bench.mk``
     - ``make -f tb/bench.mk bench`` builds into ``build/bench`` and runs all
       twelve runs; ``bench-run RUN=test=ring`` runs one

How the bench works
-------------------

All bench processes on ``core_clk`` drive and sample at the falling edge. A
value driven there is taken by the design at the next rising edge, and an
output read there is the one the design registered at the last rising edge.
This needs no combinational path from our inputs to the design's ready or
credit outputs, which the specification's registered link rules imply. The
register ring master does the same on ``reg_clk``, which starts 1.37 ns after
``core_clk`` and runs at 5.0 ns, so its edges walk across the core clock.
``core_clk`` takes its period from ``+period_ns``.

Cycle numbers in the latency checks follow the specification. A signal is in
cycle *c* when the design samples it at the rising edge that ends *c*, so the
latency is the difference between the cycle of the reduced flit at ``tx_`` and
the cycle of the later of the flit at ``rx_`` and its operand beat at R.

For each group the planner draws the ring and operand data, puts the operands
into the memory model, and computes from the reference what the west neighbor
sends, what must leave ``tx_`` in issue order (headers and CRC included) and
what must be stored at every line. The east model compares every flit as it
arrives, the memory model compares every W beat with a full strobe as it is
taken, and at the end every line must have been stored exactly once. Writes
reach the memory contents only with their B response, and reads return the
contents at their AR handshake, so a fenced read that goes too early sees old
data. After each group the bench checks ``STATUS``, ``ERROR``,
``FLITS_SENT`` and ``FLITS_RECEIVED``.

The neighbor models follow the link rules as a receiving or sending tile
would: each registers the other side's level and credit before use, counts
credits only while the link is up, returns 8 credits each time the link comes
up, and keeps its own level low for at least 16 cycles once it falls. The east
model fails the run on a flit sent without a credit or while ``tx_active`` is
low. In the ring run tiles B and C sit behind the east model, each with a
receive buffer of 8, a send queue of one chunk and its own chunk-major issue
order, and tile C feeds the west model. The register ring master keeps one
request in the ring at a time and checks the framing of every packet out.

The reference is checked at the start of every run: the three CRC examples of
the specification, a zero remainder with the CRC appended, directed sums, and
2,000 binary32 sums against the simulator's double arithmetic, whose
precision is more than twice binary32's, so that rounding once more gives the
correctly rounded sum.

Runs
----

Every run has a watchdog that ends it with ``BENCH FAIL``. The port rules
below hold in every run.

* While ``core_rst_n`` is low (from the second cycle) and for 2 cycles after
  it rises, ``rx_ready``, ``rx_credit``, ``tx_active``, ``tx_valid``, every
  AXI4 valid, ``axi_rready`` and ``axi_bready`` are low. Later,
  ``axi_rready`` and ``axi_bready`` are high, and no control output is unknown.
* While ``reg_rst_n`` is low, ``reg_out_valid`` and ``reg_irq`` are low.
* ``rx_ready`` and ``tx_active`` stay low for at least 16 cycles each time
  they fall.
* AXI4 valids hold until ready, and a W beat is presented only after its
  burst's address was presented in an earlier cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 50 17 17

   * - run
     - what it covers
     - specification
     - review or model case
   * - ``test=workload``
     - BF16 REDUCE_PUT of 12 chunks with the west neighbor at full rate and
       prompt east credits, ``FIGURE ring_gbps`` over chunks 2 to 9 (1,024
       cycles, must reach 89.6), then FP32 at one flit per cycle. Gives the
       activity for power between ``workload_start_ns`` and ``workload_end_ns``.
     - Latency and throughput
     - R7
   * - ``test=steps +seed=1``
     - all six step types in BF16 and in FP32 (two chunks each), then pairs
       with the formats mixed in one group. Random stalls, credit delays and
       gaps; 30 to 50% special values and built-in rounding ties; flit 0 of
       every chunk carries a directed table (signed zeros, subnormals, opposite
       infinities, NaN payloads, overflow, ties, cancellation to a subnormal),
       and flits 1 to 48 of every reduce chunk cancel in every element, at
       every depth and with exponents equal or one apart. Then a group of 14
       descriptors that takes the queue past entry 32, with bits 31:24 of both
       addresses set, and a step_done interrupt while the east neighbor takes
       3% of the flits, so the send queue is full when the step ends
     - Arithmetic, Data layout, Framing, Descriptors, Groups and order
     -
   * - ``test=ring``
     - three-tile ring all-reduce (PUT, REDUCE_PUT, REDUCE_STORE_PUT,
       STORE_PUT, STORE, two chunks each) with step_done and group_done
       interrupts; the group PUT, REDUCE_PUT, REDUCE_STORE of two chunks that
       deadlocks in descriptor order, within 6,000 cycles; a fenced PUT of
       what a REDUCE_STORE_PUT stored, with B responses 50 cycles late; a
       fenced REDUCE_STORE_PUT on a STORE
     - Groups and order, Registers
     - R1, M1, M3
   * - ``test=latency``
     - flit later (flits 0 to 3 and flit 127, BF16 and FP32), operand later
       (8 flits), droop in a full-rate pass and its release, ``MONITOR`` and
       ``THROTTLE_CYCLES`` (509 cycles, so the low byte ends at 0xFD), no
       throttle when disabled or with the monitor off, 40 short throttles in
       a full-rate pass, and at most 32 read bursts ahead of a held ring
     - Latency and throughput, Monitor and throttle
     -
   * - ``test=errors``
     - CRC errors on a forwarded, a stored and a passed chunk (header and
       data damaged), each header field wrong, seven bad descriptors and two
       unused misaligned fields, queue overflow, SLVERR, DECERR and wrong IDs
       on reads and writes, long stalls on every channel, long stalls of
       ``axi_awready`` alone under stores, overrun on a link that is down and
       into a full buffer
     - Framing and header, Descriptors, AXI4 manager, Errors and the stopped
       state
     -
   * - ``test=linkloss``
     - west and east link lost in mid-chunk and between chunks, with the stop,
       drain, zero-strobe completion, restart from the queue head and full
       rate after it; links down before a group (no error); an idle link
       bounce; register packets cut after 1 and 2 words and one of 5 words
     - Link state, Errors and the stopped state, Register ring
     - R2, R3
   * - ``test=reset_traffic``
     - core reset with a read and a write burst open, a flit and a register
       access in the first cycle after it, then a full-rate group; register
       reset in mid-packet while a group runs, with an access in its first
       cycle after; register reset while a response goes out
     - Resets
     - R2, R4
   * - ``test=reset_minimum``
     - random inputs from the start with no reset, then both resets at their
       minimum together, each alone, and overlapping in both orders, each
       followed by every reset value and a group; the core reset keeps the
       register node, the register reset keeps the core; neighbor resets at
       every offset from -16 to 16 cycles from ours, after which the west
       neighbor must hold exactly 8 credits
     - Resets, Registers
     - M2
   * - ``test=reset_sweep``
     - the core reset edge at every core cycle of one register read and one
       write, then the register reset edge at every core cycle of a write:
       every answer is well formed, errors when the reset came first, no
       response after a register reset, and the write's effect agrees
     - Register ring, Resets
     -
   * - ``test=registers``
     - reset values, read-write masks, read-only registers, W1C bits with
       ``reg_irq``, numbers outside the map, forwarding of other nodes and of
       responses with its delay, a request while busy, short and long packets,
       a new node number through a register reset, queue count and clear,
       ``MONITOR_CONTROL``, ``THROTTLE`` and ``AXI_ID`` read back after writes
       to the others
     - Registers, Register ring
     -
   * - ``test=random +seed=1``, ``+seed=2``
     - six random groups of one to four descriptors with random stalls,
       latencies, credits, gaps, throttle pulses and fences
     - all of the above
     -

The review findings R5, R6, R8 and R9 concern timing, layout and IR drop.
They are covered by the sign-off runs and the floorplan checks, not by the
bench.

Measured figures
----------------

These come from commit f4fbc94, with every run passing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``ring_gbps``, BF16 REDUCE_PUT
     - 89.6
     - workload
   * - FP32 REDUCE_PUT
     - 1.000 flit per cycle
     - workload
   * - latency, flit later (flits 0 to 3)
     - 12 cycles
     - latency
   * - latency, flit 127 later
     - 13 cycles
     - latency
   * - latency, operand later (8 flits)
     - 14 cycles
     - latency
   * - last reduced flit at tx after the droop
     - cycle 9
     - latency
   * - first flit at tx after the release
     - cycle 10
     - latency
   * - stop reaching the other link after a link loss
     - 4 cycles
     - linkloss
   * - rate after a restart, a link bounce and each reset
     - 1.000 flit per cycle
     - linkloss, reset_traffic
   * - ring group, 5 steps of 2 chunks
     - 4,860 cycles
     - ring
   * - one register access
     - 133 core cycles
     - reset_sweep
   * - all twelve runs in Verilator
     - 5.4 s (reset_sweep 3.1 s); build 55 s
     -

Results
-------

All twelve runs pass at commit f4fbc94 (``make bench``, 7.7 s of run time in
Verilator).

Misses found and fixed
----------------------

Two misses were found on the first complete RTL. Both are fixed, and the runs
that found them stay in the list.

1. After ``core_rst_n`` rose, ``rx_ready`` and ``tx_active`` were high one
   edge early. The cause was in the simulation, not the RTL: the kit's model
   of the set/reset flop runs as blocking code, so the second flop of the
   reset synchronizer took the first one's new value at the same edge. The
   bench now uses its own models of the two kit cells that the RTL
   instantiates (``tb/cre_kit_cells.sv``), and Resets gives the release in
   clock edges.
2. A flit presented on ``rx_`` in the cycle in which ``rx_ready`` rose was
   taken into the receive buffer, although ``rx_ready`` was still low at the
   pins when it was sent. The receive port now judges each flit by the
   levels on the pins in its own cycle, and the send port does the same for
   credits.

Choices where the specification is open
---------------------------------------

* The bench counts the reset release from the first rising edge after the
  pin rises, as Resets now states.
* ``STATUS`` resets to 0, but drained and the two link-up bits follow the
  port at once. The bench leaves those three bits out of the reset value and
  checks the link bits separately.
* ``MONITOR`` resets to 0 but shows the last captured codes. The bench expects
  the stimulus codes a few cycles after reset.
* The forwarding delay "1 to 3 cycles after it has taken the last word in"
  may count from the edge that takes the word or from the cycle after it. The
  bench accepts 1 to 4 cycles from the cycle in which the last word is at the
  pins.
* A write to a read-only register may be answered done or error. The bench
  accepts both and requires the value unchanged.
* A packet whose first word comes in the first ``reg_clk`` cycle after
  ``reg_rst_n`` rises may find the node still in reset. The bench accepts no
  response or a correct one, never a wrong one, and then retries.
* "At once" for the stop has no cycle count. The bench allows 4 cycles from
  the neighbor's level change at our pins to our level falling on the other
  link.
* Whether a tile's own stop on rx_header also records a lost link is not
  said. The header cases accept either.
* The specification does not order step_done and group_done when both
  fall due on the same response. After group_done of a group with an
  interrupting descriptor, the bench reads ``IRQ_STATUS`` once more before
  it requires step_done. A group without one must not set step_done.
* After an error response under a core reset, the bench requires only that
  the written value, when it is seen, came with a done response.
* The plan's receiver that completes an interrupted chunk with zero flits is
  not in the specification. The bench follows the specification: any link
  loss during a group stops the tile.

What is not checked
-------------------

* Saturation of ``CRC_ERRORS`` and ``THROTTLE_CYCLES`` and the wrap of the
  flit counters. The carry out of the low byte of ``THROTTLE_CYCLES`` is
  checked.
* ``ADDERS_PER_LANE`` below 8. The rate checks take the issue interval from
  the package, but the workload's 89.6 then fails by design.
* Scan and ``test_mode``, which stay at 0.
* The contents of a full queue after an overflow are not run.
* The throttle on FP32 or on PUT-only traffic.
* A random start state beyond what the simulator's random initialization and
  a phase of random inputs give. The bench cannot load flop state.
* Coverage has not been run, and the runs have been made in Verilator only.

Mutants
-------

The sign-off mutants check was run at the top, the link and the lane level
with the runs above. The first sign-off left 7 survivors at the top and 4 and
4 at the link and lane levels. The bench then gained the cancelling flits, the
step_done checks, the long descriptor list with high addresses, the short
throttles, the read-ahead limit, the carry of ``THROTTLE_CYCLES`` and the
register read-back, and caught 8 of them. The table gives the counts after
that change. All twelve runs still pass, in 7.6 s of run time in Verilator.
Gate-level runs and coverage were not repeated for it.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``cre``
     - 27 of 30
     - 20 of 20
   * - ``cre_link``
     - 30 of 30
     - 19 of 20
   * - ``cre_lane``
     - 29 of 30
     - 18 of 20

The survivors that are left change nothing at the top's ports, for these
reasons.

* Top 2, the clock gate of lane 0's adder 7 held open. The gate is a
  power saving. Every stage register of an adder loads in each cycle in which
  a flit that uses the adder is in the stage before it, so a flit takes the
  same path with the gate open. The extra loads reach the lane's result
  register between flits, but the tx port takes lane data only with
  send_valid and the write station only with store_valid. Adder 7 is a BF16
  adder and is not selected in FP32.
* Top 22, the link's registered ``wr_req_ready`` stuck at 1. It would lose a
  write request only if the request were presented while the top's AW
  station still held the one before. The issue stage keeps at most 16 store
  flits between issue and the W channel, so the first flit of burst k+1
  is issued only after a W beat of burst k was taken. That beat needs burst k's
  address in the AW bus register, and moving it there empties the station.
  Long ``axi_awready`` stalls in the errors run confirm that nothing is lost.
* Top 30, bit 4 of the leading-zero count in lane 1's adder 5. The mutant
  shows only when the highest set bit of the sum is bit 12 to 15 of the
  28-bit adder. Adder 5 is a BF16 adder, so both mantissas have 8 bits. When
  they cancel, the exponents are equal or one apart, and the sum keeps bit 18
  or higher, or is zero. The cancelling flits of the steps run reach every
  depth that BF16 and FP32 allow.
* Link 106, the sequencer's ``record_valid`` no longer cleared by a stop, a
  reset or the end of the run state. The run state ends only with a stop, a
  reset or the group's end, and at the group's end no record is waiting. In a
  stop or reset the issue stage has no current record, so it takes the
  waiting one at the next edge and clears ``record_valid`` itself. The stop
  blocks issue, so the record is never used.
* Lane 3 and lane 105, the staging hold register's read term forced and its
  index loaded every cycle. A beat is held only when a read of its bank
  meets it, and the link never reads one bank twice in a row. In the next
  cycle the lane's read slot is the next slot, in the other bank, whether or
  not a read is issued, so the hold drains after exactly one cycle, with the
  index it was loaded with.
* Lane 103, ``send_valid`` not cleared by the lane's flush. The lane's own
  output does change, for one cycle at the start of a stop. The link takes
  lane results through a register that is cleared by its stop, which leads
  the lane's flush by a cycle and lasts until the restart, so the flit never
  reaches ``tx_``.
