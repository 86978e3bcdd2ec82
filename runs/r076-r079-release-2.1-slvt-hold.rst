r076 to r079: release 2.1's SLVT share and hold at the fast corner
==================================================================

After s028 to s030 three of release 2.1's own targets were still missed:
the tile's SLVT share (8.7% against release 2.0's 7.6%), hold at FF (link
+4.7 ps, top +2.7 ps against +5 ps) and flat hold (+3.1 ps). Every run
below is ``make lp`` (four threads a stage, lanes and link side by side);
slack is the flow's own report of the final stage, setup at SS and hold at
FF.

What set the two hold misses
----------------------------

Both worst paths run from a register's QN straight into the next
register's scan input, with no cell between, and both launching registers
are SLVT: ``g_presented[1].data[84]`` in lane 0's W station at the top, and
``u_tx.g_meta[3].crc[20]`` in the link. The eco stage repairs hold first
and then, as release 2.0 does, swaps cells of paths within 15 ps of their
clock to SLVT, launching registers included. The top's log shows the
consequence: its hold repair ended at +16.6 ps (``RSZ-0064`` at an aim of
20 ps), and after the swap the same stage's report and the final report
read +3.1 ps. The register ``crc[20]`` was SLVT with 360 ps of setup slack.

What each run changed
---------------------

======= ====================================================================== ============================================
run     change                                                                 result (flow, final)
======= ====================================================================== ============================================
r076    SLVT cells with 60 ps of setup slack to LVT, back where a path falls   lane +18.4/+8.9, link +1.3/+10.1,
        under 40 ps (``swap_from_slvt``); a second, hold-only routed repair     top -1.6/+7.8 ps; SLVT 6.7%; link
        after the swaps at the link and the top (``eco_hold_after_edits``)      utilization 65.5%
r077    the swap keeps, in a partition, the cells of paths from inputs and to  lane +18.4/+8.9, link +2.0/+5.1,
        outputs, of the 500 worst internal paths at each corner, every cell    top +12.9/+19.2 ps; SLVT 7.3%
        that shares a net with them, and registers; the link without the
        second hold repair
r078    a buffer ahead of each link scan input under 8 ps                      link +2.0/+6.4, top +3.7/+19.2 ps
r079    in place of r078's buffers, the link's SLVT registers that launch a    link +2.0/+6.4, top +12.9/+19.2 ps
        path under 8 ps take their LVT twin (setup kept over 10 ps)
======= ====================================================================== ============================================

r076 showed what the views do. Its first version of the swap changed the
lane's FF and TT views in one figure, the clock pin's shortest period, by
0.26 ps: the worst internal path at FF runs from an SRAM and had well over
60 ps of slack at SS, and a swapped neighbour's lighter pin load made it
faster. The link's second hold repair added 1,260 buffers for 23 endpoints
under 10 ps, took its utilization from 65.1% to 65.5% and changed its views
throughout, and the top, placed anew on them, read -1.6 ps in the flow.

r077 keeps the cells that the views model and their neighbours, and checks
after the swap that the worst internal path at each corner ends where it
did (lane 18.410 ps at SS and 301.344 ps at FF before and after). The
lane's three views came out byte for byte equal to r074's, and the link's
differ in four table entries by 0.01 ps. The top's placement, tree and
routing DEFs then equalled r075's, and only its eco and final stages
changed: 1,628 cells to LVT and the second hold repair from +8.8 to
+19.1 ps. Cells swapped to LVT: lane 117, link 673, top 1,628. Sign-off
(``--only slack,electrical,clocks``) read the top at +8.9 ps setup and
+17.7 ps hold.

r078 mended the link's hold with four buffers (+6.4 ps), but the views'
area and clock figures moved, the top was placed anew and read +3.7 ps
against +12.9 ps. r079 gives the four SLVT registers behind the link's
worst hold paths their LVT twin instead (setup after the swap 188 to
369 ps). Its views differ from r074's in five entries by 0.01 ps, the top's
placement and tree again equal r075's, and the top's result is r077's.

Release 2.1's layouts are r079's (commit 8b6f673): lane +18.4/+8.9 ps,
link +2.0/+6.4 ps, top +12.9/+19.2 ps in the flow; SLVT lane 5.1%, link
12.1%, top 5.4%, tile 7.3% (``make check-slvt``); utilization lane 65.1%,
link 65.1%. ``make lp-flat-timing`` on them: setup +3.3 ps at SS, hold
+6.4 ps at FF (was +3.1 ps).

What stays
----------

Flat setup is +3.3 ps on two link-internal paths, from the receive input
register ``in_data[494]`` to the rx CRC ``remainder[21]`` and from the send
input register ``lane_in_data[359]`` to ``tx_header[7]``; the link alone
reads them at +5.7 ps at sign-off (s029). Both start at a register that
takes a pin and so stays on the free clock, and end behind a gate; in the
tile the link's clock pin is driven by the top's tree, and the two
branches arrive 2.4 ps further apart than with the link's ideal clock
input. The link's repair already aims 20 ps inside the period and reaches
+2.0 ps in the flow (r071, r074), and every change that moves the link's
views moved the top by tens of picoseconds (r074 with 15 ps of hold margin,
r076, r078), so the release keeps these layouts and lists the miss.

The link's utilization stays at 65.1%: any cell added to the link moves
its views' area figure, and the top with it (r078).

r080: fewer hold buffers in the link
------------------------------------

The link of release 2.1 holds 7,105 hold buffers against release 2.0's
3,454, about a tenth of its cells: the gated branches of its tree arrive
later than the free ones that feed them. r080, a scratch build of the link
alone on a clone of be5a4d2, aimed its hold repair behind the tree and on
the routes at 5 ps in place of 10 ps, and the eco stage's at 8 ps. It left
6,903 hold buffers, took the design area from 15,342 to 15,312 um2 (0.1
point of the core) and the flow's slack to -3.7 ps setup and +3.1 ps hold,
so it was not kept.

Where the hold buffers sit, counted by ``scripts/hold_buffers.py`` from the
final netlists (release 2.0 of a4c9c75's layout, release 2.1 of r079) by the
register pin that each chain of hold buffers ends on (a buffer may reach
several): in release 2.0's link 447 scan inputs, 1,888 data pins and
1,119 logic pins; in release 2.1's, 2,726 scan inputs, 2,276 data pins and
2,187 logic pins. The scan inputs of the rx buffer entries alone take
1,443 (release 2.0: 39), the send queue's 428 (101), the tx output
registers' 253 (135) and the issue bus's 197 (31). The chains are stitched
by place, so a chain runs from registers behind one gate, or on the free
clock, to registers behind another, and in shift mode those hops hold as
far apart as the branches arrive.

r081, a second scratch build of the link alone, walked each chain's stripe
one clock net at a time (the registers behind one gate, or on the free
clock, in a snake of their own). The link then held 5,366 hold buffers,
550 of them ending on scan inputs, and the flow read +11.7 ps setup and
+11.0 ps hold against r079's +2.0 and +6.4 ps. The design area fell only
from 15,342 to 15,321 um2, since a hold buffer is small and the repair
that aims 20 ps inside the period spent more elsewhere (SLVT 15.3%
against 12.1%). It changes the chains and the link's views, so the top
has to close again after it, and release 2.1's sign-off (s031) was
already made; it is left for a later build, with its sign-off.
