Verification
============

The top-level testbench ``cre_tb`` checks the engine at its ports against a
reference model written from the interface specification alone. The design
stands once as ``dut``, and everything around it is modelled in the bench: the
west neighbor that sends to our ``rx_`` port, the east neighbor that receives
from ``tx_``, two further tiles that close a three-tile ring, the scratchpad
behind the AXI4 port and the software that masters the register ring. The
bench never looks inside the design, because sign-off runs the same bench on
the netlists and with each partition as the design under test.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/cre_ref_pkg.sv``
     - register and descriptor encodings, binary32 add with the flush and NaN
       rules, BF16 through binary32, the bit-serial CRC-32, random operands
       with special values
   * - ``tb/cre_axi_memory.sv``
     - AXI4 subordinate with random and long stalls on every channel, chosen
       SLVERR, DECERR and wrong IDs, reset with ``core_rst_n``, and checks of
       every burst and store
   * - ``tb/cre_tb.sv``
     - clocks, port rules in and after reset, neighbor and ring tile models,
       register ring master, group planner, the BF16 table
   * - ``tb/cre_tb_tests.svh``
     - the runs
   * - ``tb/cre_kit_cells.sv``
     - models of the two kit cells that the RTL instantiates (see `Misses
       found and fixed`_)
   * - ``tb/bench.mk``
     - ``make bench`` runs the twelve runs in Verilator, ``make bench-sim``
       runs them in the team simulator, ``make bench-cases`` runs the bad
       designs of ``tests/cases``, and ``make bench-run RUN=test=ring`` runs
       one in Verilator. ``BENCH_DIR`` sets the build folder.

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
would. Each registers the other side's level and credit before use, counts
credits only while the link is up, returns 8 credits each time the link comes
up, and keeps its own level low for at least 16 cycles once it falls. The east
model fails the run on a flit sent without a credit or while ``tx_active`` is
low. In the ring run tiles B and C sit behind the east model, each with a
receive buffer of 8, a send queue of one chunk and its own chunk-major issue
order, and tile C feeds the west model. The register ring master keeps one
request in the ring at a time and checks the framing of every packet out.

Resets are applied at the specification's minimum lengths in time, which at
1.40 GHz are 45.696 ns for ``core_rst_n`` (64 core cycles, longer than 8
register cycles) and 40 ns for ``reg_rst_n``. Both ends of every reset pulse
are kept at least 30 ps away from an edge of either clock, so the edge counts
of the release rules are exact in a simulation without delays. The first
reset of a run falls after time 0, so that no process of the design misses
the edge.

The reference is checked at the start of every run: the three CRC examples of
the specification, a zero remainder with the CRC appended, directed sums, the
BF16 table below in both operand orders, and 2,000 binary32 sums against the
simulator's double arithmetic, whose precision is more than twice binary32's,
so that rounding once more gives the correctly rounded sum.

BF16 sums
---------

In BF16 each lane adds eight elements, and adders 4 to 7 of a lane are
BF16-width, so they see BF16 elements only. The table below is typed in from
the specification's rounding of the binary32 sum, and the reference must give
the same results. In the steps run, flits 49 to 106 of every BF16 reduce
chunk carry the table, rotated by one element per flit, so every adder of
every lane meets every case once with the ring value first and once with the
operand first. Flit 0 carries a further 16 directed pairs in elements 0 to 15.

.. list-table::
   :header-rows: 1

   * - case
     - ring
     - operand
     - sum
   * - tie, even kept
     - ``3F80``
     - ``3B80``
     - ``3F80``
   * - tie, odd rounded up
     - ``3F81``
     - ``3B80``
     - ``3F82``
   * - negative ties
     - ``BF80``, ``BF83``
     - ``BB80``, ``BB80``
     - ``BF80``, ``BF84``
   * - just above a tie, and a tie reached by subtraction
     - ``3F80``, ``3F81``
     - ``3B81``, ``BB80``
     - ``3F81``, ``3F80``
   * - rounding carry into the exponent
     - ``3FFF``, ``407F``
     - ``3B80``, ``3C00``
     - ``4000``, ``4080``
   * - rounding overflow to infinity, and a tie at the largest value
     - ``7F7F``, ``FF7F``, ``7F7E``
     - ``7B00``, ``FB00``, ``7B00``
     - ``7F80``, ``FF80``, ``7F7E``
   * - sum overflow
     - ``7F7F``
     - ``7F7F``
     - ``7F80``
   * - subnormal result flushed to signed zero
     - ``00C0``, ``80C0``, ``0080``
     - ``8080``, ``0080``, ``8081``
     - ``0000``, ``8000``, ``8000``
   * - smallest normal result
     - ``0100``
     - ``8080``
     - ``0080``
   * - subnormal inputs
     - ``0040``, ``8040``, ``3F80``
     - ``8040``, ``8040``, ``0001``
     - ``0000``, ``8000``, ``3F80``
   * - NaN in, and opposite infinities
     - ``7F81``, ``FFC1``, ``7F80``
     - ``3F80``, ``0000``, ``FF80``
     - ``7FC0``
   * - infinity and a finite value
     - ``FF80``
     - ``3F80``
     - ``FF80``
   * - signed zeros
     - ``0000``, ``8000``
     - ``8000``, ``8000``
     - ``0000``, ``8000``
   * - cancellation
     - ``3F80``, ``4000``, ``C2F7``, ``3F80``
     - ``BF80``, ``BFFF``, ``42F6``, ``BF7F``
     - ``0000``, ``3C00``, ``BF00``, ``3B80``

Runs
----

Every run has a watchdog that ends it with ``BENCH FAIL``. The port rules
below hold in every run. An edge number counts rising edges of the pin's own
clock from the first one after the reset pin rises.

* From the first rising edge of ``core_clk`` after ``core_rst_n`` falls until
  it rises, ``rx_ready``, ``rx_credit``, ``tx_active``, ``tx_valid``, every
  AXI4 valid, ``axi_rready`` and ``axi_bready`` are low.
* After edges 1 to 4 all nine are low. After edge 5 only ``rx_ready`` and
  ``tx_active`` may be high, and after edge 6 they and ``axi_rready`` and
  ``axi_bready`` must be high. From edge 9 on no control output is unknown.
* From the first rising edge of ``reg_clk`` after ``reg_rst_n`` falls until
  it rises, ``reg_out_valid`` and ``reg_irq`` are low.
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
       with the formats mixed in one group, with random stalls, credit delays
       and gaps. Operands have 30 to 50% special values and built-in rounding
       ties. Flit 0 of every chunk carries directed pairs (signed zeros,
       subnormals, opposite infinities, NaN payloads, overflow, ties,
       cancellation to a subnormal), flits 1 to 48 of every reduce chunk
       cancel in every element at every depth with exponents equal or one
       apart, and flits 49 to 106 of every BF16 reduce chunk carry the BF16
       table. Then a group of 14 descriptors that takes the queue past entry
       32, with bits 31:24 of both addresses set, and a step_done interrupt
       while the east neighbor takes 3% of the flits, so the send queue is
       full when the step ends.
     - Arithmetic, Data layout, Framing, Descriptors, Groups and order
     -
   * - ``test=ring``
     - three-tile ring all-reduce (PUT, REDUCE_PUT, REDUCE_STORE_PUT,
       STORE_PUT, STORE, two chunks each) with step_done and group_done
       interrupts, the group PUT, REDUCE_PUT, REDUCE_STORE of two chunks that
       deadlocks in descriptor order (within 6,000 cycles), a fenced PUT of
       what a REDUCE_STORE_PUT stored with B responses 50 cycles late, and a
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
       rate after it, links down before a group (no error), an idle link
       bounce, and register packets cut after 1 and 2 words and one of 5 words
     - Link state, Errors and the stopped state, Register ring
     - R2, R3
   * - ``test=reset_traffic``
     - a minimum-length core reset with a read and a write burst open. From
       the third cycle of the reset the west neighbor sends a flit in every
       cycle until ``rx_ready`` is high at the pins, and the east neighbor
       drives ``tx_ready`` and a credit pulse in every cycle until
       ``tx_active`` is. A write to ``IRQ_ENABLE`` starts in the first
       register cycle after the reset, and its effect must agree with its
       answer. The next group then starts with the east neighbor holding its
       buffer, so exactly 8 flits must go out before it frees an entry.
       Then a minimum-length register reset in mid-packet while a group runs,
       with an access in its first cycle after, and one while a response goes
       out.
     - Resets
     - R2, R4
   * - ``test=reset_minimum``
     - random inputs from the start with no reset, then both resets at their
       minimum together, each alone, and overlapping in both orders, each
       followed by every reset value and a group. After the register reset
       alone the first word is sent for edge 4 and must be answered. The core
       reset keeps the register node, and the register reset keeps the core.
       Then neighbor resets at every offset from -16 to 16 cycles from ours,
       after which the west neighbor must hold exactly 8 credits.
     - Resets, Registers
     - M2
   * - ``test=reset_sweep``
     - a minimum-length reset that starts at every core cycle of one register
       access: the core reset over a read of ``ID`` (link), a write of
       ``THROTTLE`` (top) and a write of ``DESC_DATA1`` (link), the register
       reset over a write of ``THROTTLE``, and both resets together over a
       write of ``DESC_DATA1``. Every answer is well formed, an error when the
       core reset came first, no response after a register reset, and a
       write's effect agrees with its answer.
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
   * - ``then=retire_loss`` (release 2.3 on)
     - a neighbor's fall swept cycle by cycle from 6 cycles before a group's
       last event to at least 3 after, on both links: the 8th B response of
       a REDUCE_STORE, and the last credit for flit 127 of a PUT. Every trial
       either stops the tile with the group queued and no group_done, or ends
       the group without a stop, and a fall by the cycle of flit 127 on tx
       stops. The stopped tile is restarted and finishes the group.
     - Errors and the stopped state
     -
   * - ``then=axi_id`` (release 2.3 on)
     - ``AXI_ID`` written with write bursts open and then with read bursts
       open, behind a memory that answers the newest ID first whenever
       bursts of two IDs are open; sums, stores and ERROR must be right. A
       response with a wrong ID still sets ``ERROR.axi_read`` and
       ``ERROR.axi_write``.
     - AXI4 manager, Registers
     -

The review findings R5, R6, R8 and R9 concern timing, layout and IR drop.
They are covered by the sign-off runs and the floorplan checks, not by the
bench.

Simulators
----------

Sign-off runs the bench in Verilator, and ``make bench`` does the same, from
random flop and memory contents (``+verilator+rand+reset+2``). ``make
bench-sim`` runs the same twelve runs in the team simulator, two-state from a
random start of ``cre``, with ``SEED`` as the seed of that start. Its command
is ``SIM2`` of the tools' make include, whose versions are listed in the
Team tools document.

From release 1.1 the bench also passes four-state. ``make bench-sim4`` runs
the twelve runs in the team simulator's four-state mode on release 1.1's RTL,
the copy of ``rtl/`` with the release's patch that ``make eco-rtl`` makes
(``BENCH_SIM4_RTL`` names another folder). Its command is ``SIM4_BENCH`` of
the tools' make include. All twelve runs passed on the RTL of commit 3d82daf
with the patch of release 1.1 applied.

Release 1.0 fails the five runs with a STORE or STORE_PUT step. The operand
slice of a pass step is read from a staging slot that was never written, and
its unknown exponent sets the align shift amount in ``cre_fp32_add``. The
passed data then goes unknown at ``tx_data`` and in the stores to memory.
Two-state runs and Verilator give the right result, because the shifted
mantissa is zero on a pass. Release 1.1 registers a shift of zero on a pass.

``make bench-sim4-base`` runs the list four-state on release 1.0's ``rtl/``
and passes only when exactly these five runs fail and the other seven pass.
A run counts as failed only when the bench ends it with its error count and
unknown bits were seen in a flit at tx or in a store, so a run that did not
start or broke off fails the target. Run on release 1.1's RTL instead
(``BENCH_SIM4_BASE_RTL``), the target fails, as it must. The errors on the
RTL of commit 3d82daf, as the bench counted them:

.. list-table:: Four-state runs of release 1.0
   :header-rows: 1

   * - run
     - errors
     - tx flits
     - stores to memory
   * - ``test=steps,seed=1``
     - 243
     - 122
     - 121
   * - ``test=ring``
     - 41
     - 0
     - 41
   * - ``test=errors``
     - 256
     - 128
     - 128
   * - ``test=random,seed=1``
     - 128
     - 0
     - 128
   * - ``test=random,seed=2``
     - 128
     - 0
     - 128

CI ran both targets up to release 2.3. It now runs the four-state bench
on the RTL of releases 2.0 and 2.3, and ``make bench-sim4-base`` runs by
hand. The mutants of sign-off run two-state, so a mutant
that only a four-state run can see would survive there. The new select of
release 1.1 is such a place: stuck at 0 it gives release 1.0's RTL back,
which ``make bench-sim4-base`` shows failing, and stuck at 1 it zeroes every
add's shift, which the two-state runs catch. No mutant of sign-off's draw on
release 1.1's lane falls on that line (run s011).

Bad designs
-----------

``make bench-cases`` copies ``rtl/``, applies one patch of ``tests/cases``,
builds the bench on it and requires the run named in the patch to fail.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - run
     - caught by
   * - ``bench_bf16_ties_away``
     - BF16-width adders round a tie away from zero
     - steps
     - flit 49, element 5 (the BF16 table, ``3F81 + BB80``)
   * - ``bench_ready_early``
     - ``axi_rready`` and ``axi_bready`` rise at edge 4
     - registers
     - the release rule at edge 4 of the first reset
   * - ``bench_credit_in_reset``
     - the sender's ready and credit registers are not reset, and a credit
       counts without ``tx_active``
     - reset_traffic
     - the east model, a ninth flit sent on 8 credits
   * - ``bench_active_in_reset``
     - ``tx_active`` keeps its level through the core reset
     - reset_traffic
     - the port rules in reset, ``tx_active`` high while ``core_rst_n`` is
       low (`The bench at 0.666 ns`_)

Measured figures
----------------

These come from ``make bench`` and ``make bench-sim`` on the RTL of commit
70653f0 and the bench described here, with every run passing in both
simulators.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``ring_gbps``, BF16 REDUCE_PUT
     - 89.6 (96.1 at 0.666 ns with the grade's mend)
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
   * - ``rx_ready`` and ``tx_active`` after a core reset
     - high after edge 5
     - every run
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
     - 3.9 to 4.3 s (reset_sweep 1.9 s), build 76 s
     -
   * - all twelve runs in the team simulator
     - 4.6 s, each run compiled afresh
     -

Results
-------

All twelve runs pass in Verilator and in the team simulator, with seeds 1 to
4 of the random start in each. The sign-off bench check passes with them at
all three levels (runs ``h_tb_cov_top``, ``h_tb_cov_link`` and
``h_tb_cov_lane``, with the partition as the design under test in the last
two). All three bad designs of `Bad designs`_ that stood then are caught,
and so is the fourth, added with the grade's mend of the bench.

Misses found and fixed
----------------------

Two misses were found on the first complete RTL. Both are fixed, and the runs
that found them stay in the list.

1. After ``core_rst_n`` rose, ``rx_ready`` and ``tx_active`` were high one
   edge early. The cause was in the simulation, not the RTL: the kit's model
   of the set/reset flop runs as blocking code, so the second flop of the
   reset synchronizer took the first one's new value at the same edge. The
   bench now uses its own models of the two kit cells that the RTL
   instantiates, and Resets gives the release in clock edges.
2. A flit presented on ``rx_`` in the cycle in which ``rx_ready`` rose was
   taken into the receive buffer, although ``rx_ready`` was still low at the
   pins when it was sent. The receive port now judges each flit by the
   levels on the pins in its own cycle, and the send port does the same for
   credits.

The reset runs of the new reset scheme found no miss in the RTL. The bad
design ``bench_credit_in_reset`` found one in the bench: the neighbors' stale
flits and credits stopped at once, because ``rx_ready`` and ``tx_active`` were
still high when the reset began. They now start in the third cycle of the
reset.

The bench at 0.666 ns
---------------------

The 1.50 GHz grade runs the same twelve runs with ``+period_ns=0.666``.
Every file of the bench but ``tb/cre_tb_tests.svh`` is as at commit 0394c34,
whose bench was locked for the grade.

The miss of the bench of commit 0394c34
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With that bench, eleven runs passed at 0.666 ns, in Verilator and four-state
in the team simulator, and ``reset_traffic`` failed at its core reset in
mid-traffic (run s022, and every whole run of the grade before it)::

    BENCH FAIL 716.616 ns cycle 1076: tx flit with no flit expected: header 2100005e

The run dropped the flits that it expected on ``tx_`` at 0.37 of a core
period after a falling edge, and only then pulsed ``core_rst_n``, after
stepping the pulse 11 ps at a time until both of its ends stood 30 ps clear
of every edge of both clocks. At 0.666 ns that step passed one more
``core_clk`` edge: a waveform of the run showed ``core_rst_n`` falling at
716.649 ns, 33 ps after the edge at 716.616 ns at which the bench counted
the flit. That flit was on ``tx_`` before the reset, where Resets allows it.
The step depends only on the bench's two clocks and the traffic's cycle
behaviour, which the grade keeps, so no design change that keeps release
1.1's cycles could avoid it. The RTL was not changed for it.

The mend
~~~~~~~~

``git diff 0394c34 -- tb/`` holds these hunks, all in
``tb/cre_tb_tests.svh``:

.. list-table::
   :header-rows: 1

   * - hunk
     - change
     - reason
   * - ``test_workload``, the ``ring_gbps`` figure
     - flits per cycle in the window times 64 bytes over ``core_clk``'s
       period in ns, in place of times 1.4; the check against 89.6 is
       unchanged
     - the figure was the 1.40 GHz rate whatever the period, so the grade's
       96.0 GB/s could only be derived. Now 0.714 ns prints 89.6 as before
       (64 / 0.714 = 89.64) and 0.666 ns prints 96.1, which the grade's goal
       of at least 96.0 judges
   * - ``test_reset_traffic``, the core reset in mid-traffic
     - ``west_stream``, ``east_expect`` and ``east_label`` are emptied in a
       branch of the reset's fork that waits for ``core_rst_n`` to be low,
       in place of before the fork. The pulse, its edge clearance, the
       three-cycle check of ``rx_ready`` and ``tx_active`` (still counted
       from the fork's start, not from the reset), the neighbors' junk flits
       and credits, and everything after are unchanged
     - the expectations stand for the flits of the traffic before the
       reset, and the reset takes effect when ``core_rst_n`` falls. A flit
       sent before the fall is now matched against what was expected, and
       after the fall the east model counts no flit (it counts only with
       ``core_rst_n`` high and five edges after the release). The wait is on
       the level, not the falling edge: a first version waited for the edge,
       and when the clearance step needs no step the pulse falls in the
       fork's first time step, before the branch waits; in four-state at
       0.714 ns that run hung until its watchdog at 251,000 ns (seen once,
       not landed)
   * - ``test_steps``, a new case after "step_done behind held sends"
     - "step_done behind a full send queue, sends paced": an interrupting
       two-chunk FP32 REDUCE_PUT while the east neighbor takes the 8 flits
       of its credits and holds them (exactly 8 must go out), and then
       takes one flit in every 40 cycles, the changes made a quarter period
       clear of the model's falling edge. ``reg_irq`` must not rise before
       all 256 flits are out, and the group must end with step_done set
     - the grade's mutant check at 0.666 ns left link mutant 95 alive
       (`Mutants of the grade`_): the send counter's snapshot loses bit 7
       when it holds 128 and no flit is sent. The case before it meets that
       state only by chance, at 0.714 ns but not at 0.666 ns with seed 1;
       pacing the sends makes every issue after the queue fills go from 127
       to 128 outstanding flits with no send in the next cycle, the step's
       last one included
   * - the comments of the hunks
     - say what the figure, the wait and the new case are
     -

No check, test or expectation was removed, loosened or given a longer wait;
the one new case was added where the grade's mutant check called for it.

The rest of the file was searched for the same pattern, expectations dropped
and then a clearance step or a wait before the event they stand for:

* ``bad_descriptor_case`` empties ``east_expect`` before it pushes a group
  that must not run, so that any flit fails; no reset or clearance step
  follows, and the group before it has finished and been restarted.
* ``link_case`` empties ``west_stream`` at the same falling edge at which the
  west neighbor leaves, and ``test_errors`` and ``test_registers`` empty it
  after a forced flit, with no reset involved.
* The register reset in mid-packet and during a response in
  ``test_reset_traffic`` empty ``out_packets`` after the pulse has ended,
  not before it, so the drop follows the event.
* ``sweep_access`` empties ``out_packets`` before it sends the request and
  steps the reset clear of the edges first, then takes ``reset_time`` and
  pulses; the pulse's own clearance step is then empty, so the time that the
  checks judge by is the reset's. No expectation is held across it.
* ``test_reset_minimum`` and ``neighbor_offsets`` pulse resets with no
  traffic and no expectation open.

None of these can race as ``reset_traffic`` did.

What the mend was seen to do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bench, run
     - 0.666 ns
     - 0.714 ns
   * - bench of commit 0394c34, Verilator and four-state
     - 11 of 12, ``reset_traffic`` fails (s022)
     - 12 of 12 (s018, CI)
   * - mended bench, Verilator (``make bench``, sign-off's bench check)
     - 12 of 12, ``ring_gbps`` 96.1
     - 12 of 12, ``ring_gbps`` 89.6
   * - mended bench, four-state in the team simulator (``make
       grade-bench-sim4``, ``make bench-sim4``)
     - 12 of 12
     - 12 of 12
   * - mended bench on ``bench_active_in_reset`` (``make bench-cases``)
     - ``reset_traffic`` fails: ``port not idle in core reset``, ``tx_active``
       high at 717.282 ns
     - fails the same way at 712.572 ns

``bench_active_in_reset`` (`Bad designs`_) keeps ``tx_active`` at its level
through the core reset, the fault of the reset behaviour that
``reset_traffic`` exists to catch; the mended bench still fails it. Every
run of this table was made first with the first two hunks and again after
the third (the case of ``test_steps``), with the same results; the
sign-off runs s023 to s025 ran the first two hunks, and s026, a ``make
signoff`` of the release commit, all three.

Mutants of the grade
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutants check with the mended bench at 0.666 ns, on release 1.1's
RTL. The first function-only runs, with the first two hunks alone, caught
every mutant but those of the table below and link 95; the new case of
``test_steps`` was then added for link 95, and the whole runs give:

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85%)
     - control logic (bar 70%)
     - survivors
   * - ``cre_1500``
     - 26 of 30 (1 proved equivalent, 1 set aside)
     - 20 of 20
     - top 2, 22, 23, 30
   * - ``cre_link_1500``
     - 30 of 30 (1 proved equivalent)
     - 19 of 20
     - link 106
   * - ``cre_lane_1500``
     - 28 of 30
     - 17 of 20 (2 proved equivalent)
     - lane 3, 6, 102, 104, 106

Every survivor is the one of the same number explained under `Mutants`_.
Link 95, which the new case kills, sets bit 7 of the value that
``cre_issue`` keeps in ``step_sends`` when it does not load a snapshot to 0.
``step_sends`` holds 128 when a step's last flit is issued into a full send
queue with no flit sent in that cycle, and the mutant then clears it in the
next cycle without a send, so step_done comes 128 flits early. The case
"step_done behind held sends" reaches that state only by chance: with the
mutant it fails at 0.714 ns (``step_done with 128 of 256 sends out``) and
passes at 0.666 ns, seed 1. The new case fails it at both periods
(``step_done with 128 of 256 paced sends out`` at 0.666 ns), and the RTL
passes it at both periods, with seeds 1 to 3 of the random start at
0.666 ns. The top still meets its bar with nothing to spare.

Clock gates of release 2.1
--------------------------

Release 2.1 adds clock gates (doc/power.rst) and runs the same locked bench,
all six files as at commit 0655055. Each gate has an assertion beside it in
the RTL, a concurrent property on the free clock that every bench run
checks, in Verilator and in the four-state simulator alike. Where the
registers keep their own load condition, it states that the condition
implies the gate's enable. Where data registers load only with their valid,
it states that whatever sets that valid for the next cycle implies the
gate's enable in the same cycle, so no read can find the registers stale.
Every property looks at one cycle: forms with ``$past`` or ``|=>`` fired
from random starts before the first reset (at time 0 on seeds 1 to 3 in
Verilator, and in sign-off's gate-level runs, where the RTL around the
netlist starts at random too).

Each kind was seen to fail on a narrowed enable, in a scratch copy of the
RTL. The lane's result and stage flag checks failed so in their earlier
forward form, before they were rewritten to one cycle, and were not tried
again:

* the lane's result gate opened only for sends: ``a_result_gate`` at
  3,346 ns of ``test=steps +seed=1``, on the first result that is only
  stored;
* the lane's skid head gate without ``ring_pop``, and its stage flag gate
  without ``issue``: ``a_head_gate`` and ``a_control_gate`` on the first
  edges of a run, where the all-zero start moves the skid and stages before
  reset acts;
* the link's receive CRC gate without ``!running``: ``a_crc_gate`` at time 0
  of ``test=linkloss`` and ``test=workload``;
* the W presented registers' gate without the reset term:
  ``a_presented_gate`` at 1,000 ps of ``test=workload``;
* the W FIFO's gate opened by the address channel's busy flag alone:
  ``a_fifo_gate`` at 3,248 ns of ``test=steps +seed=1``;
* the link's issue bus gates opened only for steps with a ring:
  ``a_issue_gate`` at 3,625 ns of ``test=steps +seed=1``, on the first PUT.

The W FIFO's gate opens on a burst that is requested or owes beats. Opened
on owed beats alone it passed every run tried, since the bench's address
channel takes each request at once; no run shows that the request term is
needed.

With the gates, every run passes at 0.666 and 0.714 ns, two-state and
four-state (``make lp-bench-sim4``), and prints release 2.0's figures at
0.666 ns: cycles, latencies 12 and 14, ``ring_gbps`` 96.1, throttle, link
stop, register access and ring group. The lane was also run with four adders
in scratch copies of both releases: ``test=random +seed=1`` and
``test=steps +seed=1`` gave the same figures in both, and ``test=workload``
failed alike in both on its throughput (48.0 of 89.6 GB/s), as four adders
must.

The runs of release 2.3
-----------------------

Release 2.3 runs two more tests, ``retire_loss`` and ``axi_id``. Sign-off
allows twelve runs, so each follows one of the twelve in the same run,
from a fresh reset: ``test=linkloss,then=retire_loss`` and
``test=errors,then=axi_id`` (``BENCH_RUNS_MENDED`` in ``tb/bench.mk``, the
plusargs of the release's sign-off configurations). Release 2.1's RTL fails
both tests, and so does every earlier release, whose sequencer and AXI4
manager are the same there. ``make fix-bench-sim4`` runs the twelve
four-state on the release's RTL.

In ``test=retire_loss`` on release 2.3, a fall up to 2 cycles after the
last B response of case A, and up to 3 cycles after the last credit pulse of
case B (flit 127 is on tx in cycle 3), stops the tile with the group queued.
Later falls end the group. The four sweeps print the last offset that stops
as ``FIGURE retire_loss_CASE_LINK_last_stop``, the same on both links and at
0.666 and 0.714 ns. The run fails a trial that ends the group after a fall
that came before the last B response of case A, which reads the rule that a
group waiting for its last response is still active.

Release 2.3 never opens bursts of two IDs at once, so the memory's
newest-ID-first answer order is used only against earlier releases' RTL. The
wrong-ID check covers one direction on each channel, an old burst answered
with the new ID. The bench's models share one random stream, so a change
to how often any of them draws moves the traffic of other runs too. The new
settings draw nothing while they are off, and the twelve runs' logs on
release 2.1's RTL are unchanged by them.

Choices where the specification is open
---------------------------------------

* ``rx_ready`` and ``tx_active`` may rise at edge 5 or 6, as Resets allows for
  the pins. Both simulators show edge 5.
* A reset pin that is low from time 0 has not fallen, so the port rules
  judge that first reset only from its release.
* ``STATUS`` resets to 0, but drained and the two link-up bits follow the
  port at once. The bench leaves those three bits out of the reset value and
  checks the link bits separately.
* The forwarding delay "1 to 3 cycles after it has taken the last word in"
  may count from the edge that takes the word or from the cycle after it. The
  bench accepts 1 to 4 cycles from the cycle in which the last word is at the
  pins.
* A write to a read-only register may be answered done or error. The bench
  accepts both and requires the value unchanged.
* A packet whose first word comes before edge 4 of ``reg_clk`` after
  ``reg_rst_n`` rises may find the node still in reset. The bench accepts no
  response or a correct one, never a wrong one, and then retries.
* "At once" for the stop has no cycle count. The bench allows 4 cycles from
  the neighbor's level change at our pins to our level falling on the other
  link.
* The specification does not order step_done and group_done when both
  fall due on the same response. After group_done of a group with an
  interrupting descriptor, the bench reads ``IRQ_STATUS`` once more before
  it requires step_done. A group without one must not set step_done.
* After an error response under a core reset, the bench requires only that
  the written value, when it is seen, came with a done response.
* A flit sent while our ``rx_ready`` is low may or may not set
  ``ERROR.rx_overrun`` once the link partition is out of reset. The bench
  accepts either after a core reset.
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
* Scan and ``test_mode``, which stay at 0. The reset bypass of test mode is
  not run.
* The contents of a full queue after an overflow are not run.
* The throttle on FP32 or on PUT-only traffic.
* A random start state beyond what the simulators' random initialization and
  a phase of random inputs give. The bench cannot load flop state.
* A reset pin that moves within the recovery time of an edge. The bench keeps
  every reset edge 30 ps clear of both clocks.
* Gate-level runs of this bench, which only the whole sign-off runs make
  (gatesim). They were not repeated for the changes here.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all twelve runs.
The last figures are those of the whole sign-off runs recorded in run records
s003 and s004, on commit ecfa990 and the bench of that time.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off run
     - lines
     - branches
   * - ``cre``
     - ``cre_whole_2``
     - 99.6% (1,133 of 1,137)
     - 98.6% (492 of 499)
   * - ``cre_link``
     - ``cre_link_whole_2``
     - 100% (584 of 584)
     - 99.6% (237 of 238)
   * - ``cre_lane``
     - ``cre_lane_whole_2``
     - 100% (218 of 218)
     - 97.7% (85 of 87)

The same check was run again with ``--only bench,coverage`` on the RTL of
commit 70653f0 and this bench. The figures hardly move. The lines and
branches left are the same as before.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off run
     - lines
     - branches
   * - ``cre``
     - ``h_tb_cov_top``
     - 99.6% (1,132 of 1,136)
     - 98.8% (491 of 497)
   * - ``cre_link``
     - ``h_tb_cov_link``
     - 100% (584 of 584)
     - 99.6% (237 of 238)
   * - ``cre_lane``
     - ``h_tb_cov_lane``
     - 100% (218 of 218)
     - 97.7% (85 of 87)

The top's misses are the register bridge's abandoned access (a register
reset that drops the request while the core side is busy, a window of one
or two core cycles that the sweeps do not hit), two branches of the register
node, the sequencer's check step without a grant, and two ``else`` arms of
loops in ``cre_lane`` that constants make unreachable with 8 adders.

Mutants
-------

The sign-off mutants check was run at the top, the link and the lane level
with the twelve runs on commit 70653f0, the new reset scheme, and the bench
as described here (runs ``h_tb_mut2_top``, ``h_tb_mut2_link`` and
``h_tb_mut2_lane``). The bar is 26 of 30 over all modules and 14 of 20 in
control logic.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - before the reset scheme and these tests
   * - ``cre``
     - 26 of 30 (1 proved equivalent, 1 set aside)
     - 20 of 20
     - 27 of 30, 20 of 20
   * - ``cre_link``
     - 30 of 30 (1 proved equivalent)
     - 19 of 20
     - 30 of 30, 19 of 20
   * - ``cre_lane``
     - 28 of 30
     - 17 of 20 (2 proved equivalent)
     - 29 of 30, 18 of 20

The new tests killed none of the earlier survivors, and the two-flop reset
synchronizer that each partition now holds added three (top 23, lane 6 and
lane 102). The top now meets its bar with no mutant to spare.

No test at the ports can see any survivor. Each changes only internal state
that no port shows. An assertion in the bench on the internal signal would see
most of them (an adder's clock enable, the request station's ready, a lane's
reset), but the bench must not reach inside the design. Sign-off runs the
same bench with each partition as the design under test and on the netlists,
where those names are gone. The reasons follow.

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
* Top 23, lane 6 and lane 102, a lane's own reset synchronizer passing
  ``rst_n`` straight through, as it does in test mode. The lane then leaves
  reset with the top at edge 3 instead of edge 5. Nothing reaches a lane
  before edge 6. The link is still in reset and issues nothing,
  ``axi_rready`` is low, so no operand beat comes, and the throttle is off
  after every core reset. The lane's registers at edge 5 are therefore the
  same either way.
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
* Lane 3 and lane 106, the staging hold register's read term forced and its
  index loaded every cycle. A beat is held only when a read of its bank
  meets it, and the link never reads one bank twice in a row. In the next
  cycle the lane's read slot is the next slot, in the other bank, whether or
  not a read is issued, so the hold drains after exactly one cycle, with the
  index it was loaded with.
* Lane 104, ``send_valid`` not cleared by the lane's flush. The lane's own
  output does change, for one cycle at the start of a stop. The link takes
  lane results through a register that is cleared by its stop, which leads
  the lane's flush by a cycle and lasts until the restart, so the flit never
  reaches ``tx_``.

Equivalence
-----------

``make <block>-equiv`` proves each level's last netlist equal to its RTL with
the team's equivalence checker (the command is in ``tools/tools.mk``). The
top is proved with the partitions and the monitor compared at their pins,
and the partitions have proofs of their own. Values that the RTL leaves
undefined are taken as don't care, where the reference's own findings name
them. At the top that is the write station's read past its 14th entry
(pointers 14 and 15), which cannot happen after reset; at the link, constant
x values. Before that setting the top's proof ended without an answer
(r025), because the checker found no invariant that keeps the pointer below
14. Glitches and clock crossings are not covered by this check, since the
partitions' own reset synchronizers count as a second clock and the control
rule is off at every level; sign-off's crossings check covers the crossings.
On the netlists of run r036 the lane, link and top proofs pass in seconds,
well inside CI's 600 s budget, and copies of the top's netlist with one gate
changed fail it (tools/log_excerpts.rst, Top equivalence).
