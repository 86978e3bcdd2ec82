r036: a top grid that leaves the chip's M7 tracks free and meets 2%
===================================================================

Run r032 had made the top's M8 and M9 mesh twice as dense, and the drop
stayed at 8.22% on VDD. Its grid also joined M5 and the partitions' M6 pins to
M8 and M9 by via stacks, whose M7 shapes cut 309 of the chip's 1,919 M7
tracks outside the monitor (hand-off abstract of the build after r033). The
chip keeps every third M7 track, so that grid broke a requirement as well as
the IR share.

Cause
-----

Two things concentrated the current. The partitions' abstracts wrote each
M6 supply strap as one rectangle across the block, and the analysis draws a
block's current at the middle of each pin rectangle, so the link's 110 mA
were drawn at three points of each strap, the middle and both ends, and left
the grid through the few stacks there. And the grid generator left no core
M8 over a block that it joins by stacks, so over the partitions only M9
spread current.

Fix
---

- The supplies step through M7 on single-track straps (0.032 um), snapped to
  the top's own M7 tracks, a VDD and a VSS strap every 1.152 um. No supply
  shape or via lies on a chip track outside the monitor (671 straps and
  40,326 via shapes on M7 checked on the floorplan).
- The top's rows get M6 straps (0.16 um, a pair every 5.4 um) at the heights
  of the link's own M6 straps. Each M6 strap, the partitions' pins included,
  meets the M7 straps every 1.152 um, and M8 meets them with a column of V7
  cuts.
- The views write the partitions' M6 supply straps in pieces of at most
  5.4 um.
- M5 straps are placed so that a pair lies in each port strip.
- The monitor's VSS joins the core on M8 at the height of a core strap.

Two trials failed on the way. With no M6 in the port strips beside the link,
the rows there hung on 65 um of M5 and a clock buffer at (361.4, 236.8)
dropped 46.8% on VDD and 31.8% on VSS (sign-off ``top_s006a``). Before that,
M6 straps at their own offset in the port strips met the ring ports' wires
at the link's east pins and left 33 router markers (corner spacing, end of
line and shorts on M6 at x = 358.7 um).

.. list-table::
   :header-rows: 1

   * - figure
     - r029
     - r032
     - r036
   * - VDD drop
     - 9.19%
     - 8.22%
     - 1.35% (9.47 mV at ``_52418_``, 360.07, 194.13)
   * - VSS drop
     - 12.51%
     - not measured
     - 1.33% (9.32 mV at ``clkbuf_6_0_0_core_clk``, 3.13, 82.08)
   * - ``VDD_MON`` drop
     - 0.27%
     - not measured
     - 0.19%
   * - chip M7 tracks cut outside the monitor
     - not counted
     - 309
     - 0
   * - setup at final (flow)
     - +1.2 ps
     - not routed
     - +4.2 ps

The sign-off run ``top_ir2`` (``--only power,ir``) read 255 mW for the tile,
of which 228.7 mW in the partitions and the monitor. Not checked in this run:
the kit's DRC on the new M7 straps and V6 and V7 cuts, which the whole top
run that follows covers.
