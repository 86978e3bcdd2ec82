r082: release 2.3, its layout and its hand-off SDCs
===================================================

Release 2.3 is release 2.1 with two RTL mends (``eco/2.3/rtl.patch``) and
the hand-off's SDCs written with the signed-off budgets. Run r082 is ``make
-j2 fix THREADS=4``, the whole flow of every level from synthesis, with the
files of commit 68459c1; the hand-off runs after it used the scripts of
commits f93b7dd and 3bd49c8.

The bench runs behind the RTL mends
-----------------------------------

Both new tests fail four-state at 0.666 ns on release 2.1's RTL and pass on
release 2.3's, first as runs of their own and then, since sign-off allows
twelve runs, each after one of the twelve (``test=linkloss,then=retire_loss``,
``test=errors,then=axi_id``; ``make fix-bench-sim4``: 12 of 12, 7.4 s, every
figure as before). Lines of ``test=retire_loss`` on release 2.1's RTL, case A
(8th B response held, then given at offset 0) and case B (flit 127 waiting
for the last credit pulse)::

    retire_loss A tx fall 0: stopped, kept (STATUS 00000106 IRQ_STATUS 00000004 ERROR 00000008)
    retire_loss A tx fall 1: stopped, group retired (STATUS 00000006 IRQ_STATUS 00000006 ERROR 00000008)
    retire_loss A tx fall 1, restarted: the ring hangs, STATUS 0000001c, 120 rx flits not taken, 0 tx flits missing
    retire_loss A tx fall 3: completed (STATUS 0000000c IRQ_STATUS 00000002 ERROR 00000000)
    retire_loss B rx fall 3: stopped, group retired, flit 127 at 3 (STATUS 00000006 IRQ_STATUS 00000006 ERROR 00000004)
    BENCH FAIL 16 errors in test retire_loss

.. list-table::
   :header-rows: 1

   * - sweep
     - release 2.1: stop and retire together
     - release 2.3: stops, group kept
     - release 2.3: group ends
   * - A, tx and rx
     - falls at +1 and +2
     - -6 to +2
     - +3, +4
   * - B, tx and rx
     - falls at +2 and +3
     - -6 to +3 (flit 127 on tx at +3)
     - +4, +5

``test=axi_id`` on release 2.1's RTL ended with 125 errors: ERROR.axi_write
(0x20) set by correct B responses of the bursts issued before the write of
AXI_ID, then sums from chunk 0 flit 16 on added to another burst's
operands, once the memory answered the ARID 5 burst before the older ID 0
ones. On release 2.3 no burst of the new ID went out while one of the old
ID was open, every sum and store was right and ERROR stayed clear.

The layout
----------

Slack is the flow's final report, setup at SS and hold at FF. Sign-off's
figures are ``signoff run --only timing`` of each level on these layouts,
and flat timing is ``make flat-timing`` on the release's tree.

.. list-table::
   :header-rows: 1

   * - level
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
     - cells, SLVT
     - release 2.1 (r079, s031)
   * - ``cre_lane``
     - +18.4 / +8.9
     - +22.8 / +7.4
     - 21,073, 5.1%
     - +18.4 / +8.9, +22.8 / +7.4
   * - ``cre_link``
     - +1.4 / +8.1
     - +3.0 / +7.7
     - 60,790, 12.3%
     - +2.0 / +6.4, +5.7 / +6.1
   * - ``cre``
     - +6.8 / +20.0
     - +9.3 / +18.8
     - 52,956, 2.8%
     - +12.9 / +19.2, +8.9 / +17.7
   * - flat
     - +1.4 / +8.1
     -
     -
     - +3.3 / +6.4

The lane's RTL is release 2.1's, and its flow figures are too. The link's
worst paths are the same classes as release 2.1's, the tx header behind a
gate and the rx CRC remainder (``u_tx.tx_header[27]``,
``u_rx.remainder[23]``); the sequencer's new term is not among them. The
link's utilization is 66% in the flow's report (release 2.1: 65.1% in the
floorplan check). Nothing was tuned: the run uses release 2.1's settings
unchanged.

The partitions' power at their own workload, for the top's configuration
(run p004, ``--only power``): lane 32.818 mW, link 66.370 mW, against
release 2.1's 32.821 and 66.204 (p002).

The hand-off SDCs
-----------------

The hand-off script of commit 990004c, run on these layouts, wrote files
that the new check (``scripts/check_sdc_budgets.py``, commit 779c3fa) fails
with 120 findings. Ports that differ from the signed-off budget, in ps, func
mode (shift is the same):

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - SS
     - TT
     - FF
     - signed off
   * - ``cre``
     - AXI4 outputs (680)
     - 315
     - 270
     - 270
     - 270
   * - ``cre``
     - ring outputs (548)
     - 380
     - 360
     - 360
     - 360
   * - ``cre``
     - scan outputs (23)
     - 295
     - 250
     - 250
     - 250
   * - ``cre``
     - AXI4 inputs, minimum (530)
     - 0
     - 0
     - -20
     - 0
   * - ``cre_link``
     - ring outputs (548)
     - 420
     - 400
     - 400
     - 435
   * - ``cre_link``, ``cre_lane``
     - every input, minimum
     - 0
     - 0
     - 0
     - 25

The top's rows are its ``block_constraints`` margins, which the hand-off
session ran. The partitions' rows come from the grade's budgets, which make
exports only to targets under each level's own folder, so the hand-off's
files fell back to 60% of the period; the link's SS row has its margin of
20 ps on top. With the mended script and each level's SDC written with its
sign-off mode's variables, all 18 files pass::

    SDC budget check: PASS, 31548 port delays in 3 levels equal their budgets
    timing model check ss: PASS    (worst difference 3.2 ps over 68 arcs)
    timing model check ff: PASS    (worst difference 2.8 ps over 68 arcs)
    handoff-check: PASS

The views stage also drops the margins now. The link's three Liberty views
written so are byte for byte those written with them, so the top's stages
kept their input hashes and were not run again.

Not checked: the top's own views were written only with the change, so
whether its margins had moved them before was not seen.
