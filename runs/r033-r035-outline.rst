r033 to r035: the outline from the netlists
===========================================

Until r029 the tile was 407.808 x 272.160 um, an outline that dated from the
estimate of 56,000 cells per lane. The lanes synthesized to a third of that,
so the south strip took the height that they left and the top's own cells
filled about 17% of its free rows, while the link strip stood at 47 to 50.5%
against its 62%. These runs size the tile from the synthesized netlists
(``make outline``, doc/floorplan.rst, Sizes) and take every level through the
final stage on the new outline.

r033: first runs on a derived outline
-------------------------------------

With the r029 growth figures the script gave a die of 368.496 um and lanes
74.736 um wide (the first trial at a typed-in 363.312 um routed the lane at
73.44 x 131.22 um, +22.6 ps). On the RTL of 7c222cb:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - setup at final
     - hold at final
     - utilization
   * - ``cre_lane``
     - 74.736 x 129.06
     - +17.4 ps
     - +10.3 ps
     - 64%
   * - ``cre_link`` (send queue as in r027)
     - 355.536 x 76.68
     - +0.7 ps
     - +8.8 ps
     - 56%
   * - ``cre``
     - 368.496 x 247.86
     - -69.1 ps
     - +10.2 ps
     -

The top missed on its scan ports only::

   u_link/scan_in[3] (cre_link)          781.90  851.00  -69.10 (VIOLATED)
   u_lane3/scan_in[0] (cre_lane)         865.08  884.30  -19.22 (VIOLATED)
   scan_out[1] (output)                  702.00  721.19  -19.19 (VIOLATED)

A scan port stands on the north edge right over the link's scan pin, but
there are no rows above the link, so the buffer that sign-off asks for at
each port went into the channel below it, and the wire ran 80 um down and
back up. The chains are quiet in the functional mode, so their ports now
have 250 ps outside the tile there (357 ps before).

A top hold margin of 30 ps, tried against the flat hold miss at the AXI4
inputs (r030), took 9,623 hold buffers. The flow instead gives the AXI4
inputs alone 20 ps less minimum input delay at FF (``block_constraints`` in
``flow/cre/setup.tcl``), which the repair meets with few buffers.

r034: reset RTL and the link at 62%
-----------------------------------

The reset scheme of 70653f0 and the link arrangement of r031 (the tx port
between the two send queue SRAM pairs):

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - setup at final
     - hold at final
     - utilization
   * - ``cre_lane``
     - 74.736 x 129.06
     - +21.3 ps
     - +4.5 ps
     - 64%
   * - ``cre_link``
     - 355.536 x 70.74
     - +0.7 ps
     - +8.1 ps
     - 61.7%
   * - ``cre``
     - 368.496 x 245.70
     - +2.5 ps
     - +10.7 ps
     -

Sign-off's clocks check then failed the lane (``lane_s005a``)::

   fail slew/func/TT: 91.076 ps (at most 60), result_q[35]$_DFF_P_/CLK; 49 of 4525 pins over

The flow hung each SRAM clock pin on the nearest register leaf after the
tree, and the SRAM's pin and its wire pushed that leaf to 139 ps at SS. Each
SRAM clock pin now gets a BUFx12 of its own, driven from the same net as
that leaf's driver. The lane's worst clock slew at SS fell to 39 ps.

r035: growth measured again, the M7-clean grid
----------------------------------------------

With its own SRAM clock buffers the link needed far fewer hold buffers and
came out at 58.6%, which the floorplan check failed. The growth from the
scan-swapped netlist to the routed link is now 1.145 (was 1.26), and from
synthesis to the routed levels 1.236 for the lane and 1.28 for the link. The
outline script then gives a die of 365.040 um and lanes 73.872 um wide.

The top's grid was drawn anew for the chip's M7 tracks and for the IR
drop (r032): no supply shape crosses one of the chip's tracks, and the
partitions' supply current is spread over their area (doc/floorplan.rst,
Power grid). Its first floorplan left the monitor's VSS apart from the core,
and its first route had 33 markers where new M6 straps of the top met the
ring port wires at the link's east pins. The monitor's middle M8 VSS strap
is now joined to a core VSS strap at its height, and the port strips along
the link keep no M6.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - setup at final
     - hold at final
     - utilization
   * - ``cre_lane``
     - 73.872 x 130.68
     - +56.9 ps
     - +1.7 ps
     - 63%
   * - ``cre_link``
     - 352.080 x 67.50
     - +0.4 ps
     - +9.9 ps
     - 63%
   * - ``cre``
     - 365.040 x 243.54 (88,902 um2)
     - +6.5 ps
     - +10.2 ps
     -

Sign-off's slack check read the link 6.5 ps short at SS on 33 input paths
from the lanes' ``send_data`` (``link_s006a``), where the flow's extraction
had +0.4 ps. The ECO stage of the link now repairs to 10 ps of setup and
3 ps of hold.

Not run here: whole sign-off runs (s005 onward), flat timing and the
two-tile run on this outline.
