s003: whole sign-off runs of both partitions with a passing bench
=================================================================

With the reset fixes of f4fbc94 and the mutant tests of the bench in, we ran
the whole sign-off of ``cre_lane`` and then ``cre_link`` on their final
layouts of commit ecfa990. Excerpts are in ``runs/signoff/cre_lane_whole_2.txt``
and ``runs/signoff/cre_link_whole_2.txt``.

Both partitions now pass bench, coverage, mutants, equivalence, the RTL
comparison, structure, crossings, placement, macros, grid, routing, antenna,
DRC, LVS, corners, parasitics, electrical, sdc, constrained and exceptions.
What is left:

.. code-block:: text

   cre_lane  OPEN ir     drop/VDD: 2.2727 % (at most 1), 15.9 mV at u_skid.entry[0][156]
   cre_link  OPEN ir     drop/VDD: 1.7709 % (at most 1), 12.4 mV at u_tx.tx_data[511]
   cre_link  OPEN clocks slew/func/TT: 78.338 ps (at most 60), u_tx.tx_data[163]/CLK; 7 of 9397 pins over
   cre_link  OPEN slack  hold/func/FF: -0.013 ps, scan_in[1] to u_rx.buffer_data[3][327]/SI
   both      OPEN gatesim reset_minimum from seed 1: register ring packet of 2 words

.. list-table::
   :header-rows: 1

   * - figure
     - cre_lane
     - cre_link
   * - synthesized cells (plan)
     - 17,590 (56,000)
     - 40,071 (58,000)
   * - die
     - 84.24 x 114.48 um
     - 394.85 x 76.68 um
   * - utilization
     - 63.9% (target 64%)
     - 50.5% (target 62%, height set by wiring, see r010)
   * - setup slack at SS
     - +15.9 ps
     - +6.7 ps
   * - hold slack at FF
     - +11.8 ps
     - -0.013 ps
   * - clock skew, port skew
     - 21.3 ps, 16.4 ps
     - 44.7 ps, 32.2 ps
   * - workload power (estimate: typical-only SRAM views)
     - 37.2 mW
     - 78.0 mW
   * - static IR drop on VDD
     - 2.27%
     - 1.77%

The gate-level miss was the bench's: it judged the register ring output of a
random start state before the first register reset. f453d1a makes it wait for
that reset. The grid, the link's last-stage clock wires and the one hold
endpoint are the next layout work.
