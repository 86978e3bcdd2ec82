r001: first placement of the lane
=================================

The first lane netlist (17,344 cells, 4,523 flops) was placed at its full
size with the team's constraints. All 4,523 flops became scan flops in four
chains of 1,130 to 1,131 flops. The lane is 84.24 x 107.46 um at 65% after
repair, and it meets the 714 ps clock at the slow corner with 32.6 ps to
spare (ideal clocks, placement parasitics). The worst path is an adder's
carry chain in stage 3::

    g_adder[4].u_add.subtract_2$_DFF_P_/QN    96.2
    ... MAJx2 x5, FAx1 x2 ...
    g_adder[4].u_add.total_3[27]$_DFF_P_/D   623.4   slack 29.2 (MET)

Threshold mix after repair: LVT 15.0%, RVT 79.8%, SLVT 5.3% of 18,642 cells.
Synthesis estimated a 19 ps miss on the path from ``result_q[3]`` to
``store_data[3]``, and placement met it. Hold, the clock tree and routing
were not run.
