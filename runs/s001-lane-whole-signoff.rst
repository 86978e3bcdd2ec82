s001: first whole sign-off run of the routed lane
=================================================

We ran ``signoff run signoff/cre_lane.toml`` on the lane as routed by the
flow at commit 6c34157 (run r008's flow, with the floorplan grown by 5% for
taps and repair), while the link partition's RTL was still being written.
The excerpt is in ``runs/signoff/cre_lane_whole_1.txt``.

Every layout, logic and timing check found nothing of its own to fail. Each
one failed only because ``signoff/pending`` still listed it for all levels,
and a pending row under which nothing fails must go:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row cre*:slack: remove the row
   figures: setup_slack_ns=0.02102 hold_slack_ns=0.010702 clock_skew_ns=0.0172
            port_skew_ns=0.0107 clock_slew_ps=47.0 utilisation_pct=66.1 drc_violations=0

The bench did not build (the link partition's sequencer was half written),
so bench, mutants, coverage, gate simulation, power and IR could not run, and
the lane's power and drop are unknown.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +21.0 / +105.7 / +139.9 ps
   * - hold slack, SS / TT / FF
     - +30.9 / +18.7 / +10.7 ps
   * - clock latency, skew, port skew
     - 177 ps, 17.2 ps, 10.7 ps
   * - clock slew at the registers (TT)
     - 47 ps (limit 60)
   * - utilization
     - 66.1% (target 64%)
   * - router and DRC markers
     - 0 and 0 (12,332 stock markers not judged)

What follows: the pending rows are narrowed to the levels that still fail
them, and the lane's floorplan is sized for 64% after repair.
