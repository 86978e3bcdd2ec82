s004: first whole sign-off run of the routed top
================================================

We ran ``signoff run signoff/cre.toml`` on the top of run r025 (commit
ecfa990), with the routed partitions' views. The excerpt is in
``runs/signoff/cre_whole_2.txt``. The partitions' grids were being rebuilt
while it ran, so its LVS saw a lane GDS that no longer matched the lane's
view.

Timing closed at sign-off: +9.0 ps setup at SS and +10.5 ps hold at FF, with
clocks, sdc, constrained and exceptions passing. Bench, coverage, mutants,
design and size pass at the top. What is left:

.. code-block:: text

   OPEN  crossings   u_link.irq to u_reg_node.u_irq_sync.first with no entry
                     reset/core_rst_n: core_rst_n reaches u_lane0.rst_n, which is no flip-flop, ... and 340 more
   OPEN  electrical  port_buffers: 1104 ports meet logic with no buffer or pad between: rx_active, rx_credit, ...
   OPEN  ir          drop/VDD: 4.7566 % (at most 2); drop/VSS: 5.9276 % (at most 2)
   OPEN  drc         M6.W.2: 193, M7.W.2: 89, V6.S.1-2-3: 18597 (stock blocks have none)
   figures: power_mw=104.63 setup_slack_ns=0.009014 hold_slack_ns=0.010452

Causes and what follows:

* The interrupt crossing was listed under a net name of the RTL that the
  netlist does not keep; the entry now names ``u_link.irq``.
* The raw core reset gates the AXI4 and register ring valid outputs, and the
  synchronizer's asynchronous set carries its assertion to the partitions.
  Both were meant (outputs drop at once in reset), but sign-off's reset
  scheme wants the raw reset to reach synchronizer chains only. This stays
  open and needs a design decision.
* The ring ports were left unbuffered on purpose (run r003 showed buffers
  wandering 150 um away), which sign-off does not accept. Buffers placed at
  the ports are the fix.
* The top had no ``[power]`` feed points, so the drop was taken over the
  block pins, and the monitor's grid uses straps wider than M6 and M7 allow.
