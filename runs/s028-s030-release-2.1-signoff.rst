s028 to s030: release 2.1's whole sign-off runs
================================================

Whole runs with ``--record`` of ``cre_lane_lp``, ``cre_link_lp`` and
``cre_lp`` on the layouts of flow runs r074 (lane, link) and r075 (top), at
commit 39e9cf6's RTL and flow (the RTL's last change before them rewrote
its assertions, and left the synthesized netlists equal byte for byte).
Excerpts: ``runs/signoff/*_lp_s02[89].txt`` and ``cre_lp_s030.txt``.

===== ============ =============== ========= ========= ============ =====================
run   level        verdict         setup SS  hold      power_mw     mutants (all, control)
===== ============ =============== ========= ========= ============ =====================
s028  cre_lane_lp  SIGNOFF PASS    +22.8 ps  +7.4 ps   32.821       28/30, 18/20
s029  cre_link_lp  SIGNOFF PASS    +5.7 ps   +4.7 ps   66.204       30/30, 18/20
s030  cre_lp       SIGNOFF PASS    +9.0 ps   +2.7 ps   207.121      27/30, 20/20
===== ============ =============== ========= ========= ============ =====================

Each run's goal on ``power_mw`` (release 2.0's s026 figure) passed, and at
the top ``[frozen]`` (outline, ports, pins and their order against release
1.2's DEF, to which release 2.0's were frozen) and ``levels`` passed. Hold
is the worst over SS, TT and FF; it falls at FF.

What went wrong on the way
--------------------------

* The first whole runs of the lane and the link, started beside a dry run of
  CI, failed: the lane's gate-level runs stopped on the link's issue gate
  assertion (``a_issue_gate``, a ``$past`` form) from a random start before
  the first reset, and the link's routing check was killed for memory
  (``openroad exited with -9``). The assertions were rewritten to look at one
  cycle (commit b0e2f92), the dry run was stopped, and the runs started
  again alone.
* A second link run shared its ``--out`` folder with the first one, still
  running, and failed on files that the other had removed; both were
  stopped and the link run made once more.
* The mutants' prover could not model the top while the W FIFOs and the
  receive buffer were unpacked arrays written from several gated clocks
  (``Cannot find the model for subcircuit $mem_v2``), and the top's draw
  fell to 24 of 30; each entry is now a register of its own behind the
  array, and the top's draw passes.

Surviving mutants that the locked bench does not reach, and that stay
listed here: at the lane, ``read_valid`` stuck at 1 in the staging's
``hold_blocked`` and ``~flush_q`` stuck at 1 in ``send_valid``; at the link,
the CRC load condition of a send metadata entry stuck at 1
(``u_tx.g_meta[2].crc``); and, as in release 2.0, the reset
synchronizer's test mode term at the lane and the top, the sequencer's
record reset term, ``wr_req_ready_q`` stuck at 1 and one bit of an adder's
leading-zero count.
