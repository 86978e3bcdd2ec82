r043 to r046: spare cells and the metal-only ECO
================================================

Release 1.2 adds spare clusters to every level of release 1.1, and the
metal-only stage makes release 1.1's change with them on release 1.0's lane.
The base build was rebuilt from the committed files first, since the
constraint check that every stage sources changed (commit d359108); its lane,
link and top DEFs and release 1.1's lane DEF came out equal byte for byte to
those of the clean build of commit ea9c4e9 (run s013). Every run below used
4 threads.

r043: first plan
----------------

Clusters of 17 spares (two inverters, an INVx2, BUFx2, BUFx4, two NAND2, a
NOR2, two AND2, an OR2, XOR2, AOI21, OAI21, AO22 and an SDFHx1, plus an ICG
in every fourth lane cluster) went into every 15 um square that holds
registers: 27 in the lane (439 spares), 79 in the link (1,264) and 104 in the
top (1,664). Each level's stage took under two minutes; the detailed route
of the tie nets alone left no marker. No cell of release 1.1 moved, and
setup and hold stayed as they were (top +11.0 ps against +10.6 ps, the tie
nets' detours). The lane's utilization rose from 63.43% to 63.95%.

The first try stopped at the constraint check, which took the tied clock
pins of the spare flops for unclocked registers::

    FLOW ERROR: constraints leave gaps:
    Warning: There are 27 unclocked register/latch pins.
      spare_000_flop_0/CLK

Fix: the check lists a clock pin that a tie cell drives apart from the
gaps (commit d359108), and the scan shift check takes a flop with every
input tied as a spare on no chain (commit 1b488c5).

r044: metal-only with the first plan
------------------------------------

The patch finder gave release 1.1's 40 AND2 gates again, and the stage
mapped them onto the lane with spares of release 1.0. Only 19 found a free
AND2 nearby. The other 21 became a NAND2 with an inverter, since the two
AND2 of the nearest cluster were taken, and the worst path went through such
a pair::

    spare_011_nand2_0/Y (NAND2x1_ASAP7_75t_R)    17.0  804.0
    spare_011_inv_1/Y (INVx1_ASAP7_75t_R)        33.6  837.6
    g_adder[1].u_add.shift_1[2]$_DFF_P_/D        slack -1.8 (VIOLATED)

The pair is two gate delays on the path, 50.6 ps here. The spares could not carry the change within
timing, so this is a finding on the plan: five registers of one adder need
five AND-type gates in the nearest cluster or two.

Fix: four AND2 and two OR2 a cluster, and a pair only where it stands nearer
than any free single gate by more than the pitch.

r045: second plan
-----------------

19 spares a cluster: 27 clusters and 520 spares in the lane, 79 and 1,501 in
the link, 104 and 1,976 in the top.

.. list-table::
   :header-rows: 1

   * - level
     - utilization without, with spares
     - setup, hold at the flow
     - register to cluster, mean and worst
   * - ``cre_lane``
     - 63.43%, 64.02%
     - +27.6 ps, +10.1 ps (as release 1.1)
     - 6.6 um, 14.2 um
   * - ``cre_link``
     - 62.72%, 63.40%
     - +8.8 ps, +10.3 ps (as release 1.1)
     - 6.3 um, 15.1 um
   * - ``cre``
     - own rows 36.0%, 37.0%
     - +10.4 ps, +10.8 ps (release 1.1: +10.6 ps)
     - 6.1 um, 20.3 um (``reg_clk`` 12.9 um)

r046: metal-only with the second plan
-------------------------------------

All 40 gates found a free AND2, in 13 clusters, 10.1 um from their registers
on average and 15.7 um at most. 96 nets were routed again (the patch's 83
and 13 tie nets), with no cell or filler changed. The GDS differs from the
lane with spares on M2 to M6 and V1 to V5 only::

    layer 20/0 M2_drawing changed: 472 shapes differ
    layer 21/0 V1_drawing changed: 392 shapes differ
    ...
    layer 60/0 M6_drawing changed: 38 shapes differ
    layers_changed 10 of 36
    mask_diff: PASS, only metal and via layers changed

.. list-table::
   :header-rows: 1

   * - figure
     - r044
     - r046
     - release 1.1 (r042)
   * - gates on AND2, on pairs
     - 19, 21
     - 40, 0
     - 40 new AND2
   * - nets rerouted
     - 117
     - 96
     - 83
   * - lane setup at the flow
     - -1.8 ps
     - +1.9 ps
     - +27.6 ps
   * - lane setup at sign-off
     - not run
     - +12.7 ps (s016)
     - +36.7 ps (s013)

The worst setup path is the patched shift path of adder 1 in both sign-offs,
so the 24 ps that the metal-only change gives up against release 1.1 are the
wires to spares 10 um away.

Not checked here: an ECO that needs a spare flop or clock gate; the stage
maps them like any gate, but no run has connected a spare clock pin.
