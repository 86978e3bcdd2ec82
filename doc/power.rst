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
  A group of registers that share one load condition gets one clock gate
  (``cre_clock_gate``, the ICG with its test enable on ``test_mode``), whose
  enable is that condition. The registers keep their own load condition as
  well, so the gate cannot change what they hold. Each buffer, FIFO and skid
  entry gets a gate of its own, enabled by a write to it, and each pipeline
  register group by the valid that qualifies it. The groups are listed in
  the table below.

Whole units
  A lane, the send path and the W path are idle as units for long stretches
  (the W stations for the whole of a REDUCE_PUT), but each unit's entry
  groups are already gated on their own writes. A gate at a unit's root
  would add an enable path that lands early in the tree, 170 to 250 ps
  before the registers' clock at SS, for little more saving than the group
  gates give. We use group gates only.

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

Gated groups
------------

================================== ================================ ========================================
register group                     gate enable                      reason
================================== ================================ ========================================
lane flit registers (``in_*``)     ``issue_valid``                  loads each issued flit only
lane beat register                 ``operand_valid``                loads each operand beat only
lane staging read and data groups  the stage's valid                loads each flit in flight only
lane result register               adder stage 4 valid              loads each sum only
lane skid head, each ring entry    its load (pop, or push to it)    fills only while throttled
lane staging hold register         a beat blocked by a read         loads on a bank conflict only
link receive input register        ``rx_valid``                     loads each ring flit only
link receive buffer, each entry    a flit accepted into that entry  one entry in eight loads a flit
link receive CRC and remainder     a flit accepted                  loads each accepted flit only
link issue step record             a record taken                   loads once a descriptor chunk
link issue output group            an issue                         loads each issued flit only
link send input register           the lanes' valid                 loads each reduced flit only
link send queue hold, slot data    its write or read                loads on a queue access only
link tx output register            a send                           loads each sent flit only
top R stations                     an R beat taken                  loads each operand beat only
top W FIFO, each entry             a push to that entry             one entry in fourteen loads a slice
top W presented registers          their load                       loads each W beat only
================================== ================================ ========================================

Data registers that loaded in every cycle (the input, pipeline and output
data registers above) now load only with their valid, and hold their value
in between. Nothing reads them without their valid, so every output that a
valid qualifies is unchanged in every cycle. Data pins between transfers
(``tx_data`` with ``tx_valid`` low, ``axi_wdata`` with ``axi_wvalid`` low)
keep the last transfer's value instead of following the pipeline.

Each gate's enable comes from registers through a few gates, so it reaches
the gate, which sits near its registers at the end of the tree, with most of
the cycle to spare. Sign-off times each enable as a clock-gating check.

An assertion beside each gate, checked in every bench run, states that the
gate is open in every cycle in which a register behind it loads. In test
mode the gate is open, so the chains keep their count and order and shift
through the gated registers.
