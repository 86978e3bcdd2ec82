Scan chains
===========

Every rising-edge flop of the design is replaced by its ASAP7 scan twin
(``SDFHxN``) after the floorplan, and the chains are stitched by location after
a first global placement (``flow/lib/scan.tcl``). Each partition has four
chains from ``scan_in[3:0]`` to ``scan_out[3:0]``. The top has four chains of
its own on ``scan_in[23:20]`` and ``scan_out[23:20]``, three on ``core_clk`` and
one (chain 23) on ``reg_clk``, and it passes the partitions' chains through its
other ports. The four reset synchronizer flops of the top (``DFFASRHQNx1``) have
no twin and are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - top ports
     - instance
     - chains
   * - ``scan_in/scan_out[3:0]``
     - ``u_link``
     - the link's chains 0 to 3
   * - ``[7:4]``
     - ``u_lane0``
     - the lane's chains 0 to 3
   * - ``[11:8]``, ``[15:12]``, ``[19:16]``
     - ``u_lane1`` to ``u_lane3``
     - the lane's chains 0 to 3
   * - ``[22:20]``
     - top
     - top flops on ``core_clk``
   * - ``[23]``
     - top
     - top flops on ``reg_clk``

In shift mode ``test_mode`` and ``scan_en`` are held at 1. ``test_mode``
opens every clock gate, and ``scan_en`` selects ``SI`` at every scan flop. The
scan twins have only a ``QN`` output, so each flop inverts the data passing
through it. A chain of odd length (counting inverters on the stitch, if any)
delivers the complement of what was shifted in.

Chains of the placed netlists
-----------------------------

These are the lengths found by the check on the placed netlists. Stitching
cuts the flops of a clock into stripes of equal size, so the chains of one
clock differ by a flop at most. The top's chains 0 to 19 are the partitions'
chains, with no top flops on them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 20 20

   * - level
     - chains
     - lengths
     - scan flops
     - inverting
   * - ``cre_lane``
     - 0 to 3
     - 1131, 1131, 1131, 1130
     - 4523
     - 0, 1, 2
   * - ``cre_link``
     - 0 to 3
     - 2348, 2348, 2348, 2347
     - 9391
     - 3
   * - ``cre``
     - 20 to 22
     - 3223, 3223, 3222
     - 9668 on ``core_clk``
     - 20, 21
   * - ``cre``
     - 23
     - 81
     - 81 on ``reg_clk``
     - 23

The longest chain is 3223 flops, which takes 32.2 us to load at the 100 MHz
shift clock.

Shift check
-----------

Sign-off does not trace the chains, so we check them with our own shift
simulation, ``make scan-shift BLOCK=<block> STAGE=place|final``. It reads the
stage's netlist ``build/<block>/<stage>/<block>.v``. Where the stage wrote
none, the netlist is written from the stage's DEF into ``build/scan`` with
OpenROAD (``scripts/scan_shift_netlist.tcl``).

``scripts/scan_shift.py`` first traces every chain from ``scan_in[i]`` through
buffers, inverters and ``SI``/``QN`` pairs to its scan output, which must be
``scan_out[i]``. At the top it enters a partition at its ``scan_in`` pin and
continues from the matching ``scan_out`` pin with the length and polarity
traced in the partition's own netlist. The trace fails on a chain that breaks,
forks, ends at another output, reaches a flop twice, has no flops or mixes
clocks. The traced lengths are then checked against the netlist itself. On each
clock the chains must hold exactly the scan flops of that clock, no flop may be
left out, chains of one clock may differ by 4 flops at most, and every flop
other than a reset synchronizer must be a scan flop. A spare flop of release
1.2, whose every input, the clock too, is on a tie cell, stands on no chain
and is counted apart (doc/spares.rst). A netlist that cannot be read or
parsed fails.

The level's netlist is then simulated in Verilator with the kit's cell models
and the macro models (SRAMs and, at the top, the monitor). The top runs with
the partitions' netlists of the same stage as ``u_link`` and ``u_lane0`` to
``u_lane3``, so all 24 chains are shifted. The testbench
(``scripts/scan_shift_tb.sv``) runs both clocks at 10 ns with ``test_mode``
and ``scan_en`` at 1 and the resets released. Every chain is shifted at once
with a pattern of the longest chain plus 96 bits, which starts with a walking
one in 24 zeros and continues with a PRBS-31 seeded per chain. At every cycle
after the first ``length`` cycles, ``scan_out[i]`` must equal the bit shifted
in ``length`` cycles before, inverted when the chain inverts. A chain fails on
any mismatch, an unknown value or an output that never toggles.

Flops start from random values (``+verilator+rand+reset+2``), so a broken
chain shows random bits where a four-state simulator would show X.

Two details of the simulation copy are worth knowing:

* The kit provides RVT models only, so LVT and SLVT cells are renamed to their
  RVT twins in the copy, and cells without pins (taps) are dropped.
* The models have no delays. A flop behind a clock gate would then see its
  clock one step after the flop that feeds it and take the new value, so every
  scan flop is wrapped with a 20 ps clock-to-output delay. Without it the good
  self-test case fails on its gated flop.

Self-test
---------

``make scan-shift-selftest`` runs the check on small netlists in
``tests/cases/`` built from kit cells. It passes only if the good case passes
and every bad case fails with the expected message.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - case
     - netlist
     - expected result
   * - ``scan_good.v``
     - two chains of 3 flops, one flop of each behind a clock gate, an
       inverter on chain 0, three Vt flavours
     - pass
   * - ``scan_bad_order.v``
     - ``flop2`` takes ``SI`` from chain 1
     - trace fails: chain 0 broken after ``flop1``
   * - ``scan_bad_enable.v``
     - ``SE`` of ``flop4`` tied low
     - trace passes, shift fails on chain 1
   * - ``scan_missing.v``
     - no such file
     - fails, cannot read

The enable case is there because the trace follows wires only. A flop that
never enters shift mode is found by the simulation alone.

Results
-------

The check was run on the placed netlists only. The lane's and the link's
netlists were written by the placement stage. The top's placement wrote no
netlist, so it was written from ``build/cre/place/cre.def``.

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - level
     - chains
     - result
     - run time
   * - ``cre_lane``
     - 4, of 1130 to 1131 flops
     - pass
     - 2.5 min
   * - ``cre_link``
     - 4, of 2347 to 2348 flops
     - pass
     - 7.5 min
   * - ``cre``
     - 24, the top's 4 and the partitions' 20
     - pass
     - 35 min

At the top every chain was shifted through the partitions' netlists. That run
used the link's earlier placed netlist (4 chains of 724 to 726 flops, 2902
scan flops), because the link was placed again with a larger netlist while the
top run was going on. The top has not been placed against the new link yet.

The top run is far slower than the partitions. Verilator flattens the whole
netlist (about 97,000 cells with four lanes) and spends 10 minutes
translating it and 18 compiling it, and the 3319 shift cycles then take 9
minutes in 8.8 GB. The routed
(``final``) netlists have not been checked.
