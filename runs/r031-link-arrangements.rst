r031: the link's send queue arranged for a 62% strip
====================================================

The tile's die became 363.312 um wide, so the link strip is now 350.352 um
wide and its lanes 73.44 um. Until r027 the strip took its height from the
send queue SRAMs, 46.8 um of SRAM, two halos and 27 um of rows under them,
which left it at 50% after routing (394.848 x 76.68 um). The specification's
target for the link is 62%. We now size the strip from the area alone, and
tried arrangements of the send queue that differ in kind at that size.

All runs used the netlist of commit 7c222cb (40,077 cells, synthesized once
and copied), the strip 350.352 x 70.74 um unless noted, and the flow of that
commit with the new die width. Each was taken to the clock stage
(``make cre_link-clock``), where all met setup and hold. Then
``flow/cre_link/global_route.tcl`` routed the clock-stage database globally,
with overflow allowed and no repair, and timed it at the slow corner on the
global routes. The pictures in ``runs/pictures`` show the placed strips of
the clock stage. We read the congestion as maps drawn from the global
router's congestion report, which are not kept.

Why the strip is crowded
------------------------

About 512 wires run east at every point of the strip. Lanes 0 and 1 send the
low half of each flit (256 bits) to the tx pins on the east edge, and the rx
port on the west edge sends the issue data of lanes 2 and 3 (256 bits) to
the south pins in the east half. Wherever the send queue SRAMs stand, this
traffic must pass them in the rows below them or on M6 over them, since they
close M1 to M4. The arrangements differ in how many other wires meet it there.

Attempts
--------

r031a, the arrangement of r014 at the new size. Both pairs stand side by
side at the east end, low pair west of the high pair, with the tx port east
of both. The low half leaves its column, passes under both SRAMs of the high
pair and reaches the tx register. The congestion fills both columns and the
high pair's rows from top to bottom (x 245 to 315 um), and setup missed by
190 ps at ``tx_header`` and ``tx_data``::

    Overflow of the first routes: 65457 tracks on 29211 gcell edges, 8519 edges short of tracks.
    Tightest area (266.8, 29.6) (269.0, 31.9) um: 126% of what detailed routing can fill; 9.1% of the die is above 100%.

r031b, the SRAMs turned (R90) with their pins south, all four in a row east
of the descriptor SRAMs, so that 34.8 um of rows lie under them instead of
21.3 um. It routed worse than we expected. Each SRAM now brings 512 data pins
down into the same rows that carry the crossing traffic, and the congestion
sits in a band at the L2 and L3 boundary (x 265 to 280 um) over the whole
height. The grid does not suit a turned SRAM either. Its M4 supply stripes
then run parallel to the M5 straps, the grid reported vias it could not fit
between them, and pins under an M5 strap would have no access from above.
We did not take it further.

r031c, the tx port between the pairs. The high pair stands at the east edge,
the low pair west of the tx port. Each half comes into the tx register from
its own side, so no half passes under the other pair, and the tx outputs
cross the high pair on M6 straight to their pins. Overflow fell to a quarter
of r031a. What is left sits west of the high pair in the lowest rows (x 255
to 270 um), where the issue data of lane 3 and the send data of lane 2 head
east under SRAM 1. The worst paths at global route ran from
``u_send_queue.hold_valid`` to the write data of SRAM 0, a select that fans
out over both pairs, and the route stage's repair mended them. It routed with
no router marker, but the floorplan check failed the descriptor SRAMs: their
logic settled under them, just east of their west pin edge.

r031d, the pairs at the two ends, the low pair above lanes 0 and 1 behind a
26 um rx port, the high pair before the tx port. It moves the crossing to the
west end, where the 512 rx inputs and the rx CRC must pass the low pair, and
a quarter of the strip is over capacity::

    Tightest area (111.7, 50.2) (114.0, 52.4) um: 191% of what detailed routing can fill; 25.5% of the die is above 100%.

r031e is r031c with the descriptor SRAMs mirrored, their pins east into a
21.6 um column of their own between them and the send queue. The floorplan
check then passed every SRAM, and overflow fell further (709 tracks). At
final it stood at 62.1%, over the check's limit of 62%, so r031f sizes the
strip with a growth of 1.26 in place of 1.24 (71.28 um tall) and is the one
we keep.

.. list-table:: Global route of the clock-stage database, slow corner
   :header-rows: 1

   * - run
     - arrangement
     - overflow M2 / M4 / M6 (tracks)
     - total
     - WNS (ps)
     - TNS (ps)
     - picture
   * - r031a
     - pairs side by side, tx port east
     - 460 / 990 / 1,992
     - 4,080
     - -190.5
     - -42,691
     - ``cre_link_arrangement_current.png``
   * - r031b
     - SRAMs turned, pins south
     - 980 / 1,455 / 1,505
     - 3,953
     - -72.7
     - -8,749
     - ``cre_link_arrangement_turned.png``
   * - r031c
     - tx port between the pairs
     - 201 / 407 / 424
     - 1,086
     - -43.4
     - -3,658
     - ``cre_link_arrangement_between.png``
   * - r031d
     - pairs at the ends
     - 13,844 / 14,478 / 25,335
     - 62,315
     - -442.2
     - -44,924
     - ``cre_link_arrangement_ends.png``
   * - r031e
     - r031c, descriptor SRAMs facing east
     - 137 / 324 / 230
     - 709
     - -57.6
     - -3,745
     - none
   * - r031f
     - r031e, 71.28 um
     - 205 / 420 / 473
     - 1,132
     - -94.4
     - -3,343
     - ``cre_link_arrangement.png``

M3 and M5 stayed under 35 overflowing tracks in every run but r031d. The
timing at global route comes before any repair on the routes. In r031f the
write data of SRAM 0 led (``wd_in[37]``, -94.4 ps). The route stage's repair
took it to -10.0 ps on the global routes, and it met once routed and
extracted.

Result
------

r031c, r031e and r031f were taken to the final stage (``make
cre_link-final``). The setup figure is at the slow corner, hold is the worst
of the slow and fast corners, and utilization counts cells, taps and SRAMs
over the core.

.. list-table::
   :header-rows: 1

   * - run
     - strip (um)
     - placed
     - final
     - router markers
     - setup (ps)
     - hold (ps)
     - floorplan check
   * - r027 (before)
     - 394.848 x 76.68
     - 47%
     - 50%
     - 0
     - +0.2
     - +8.0
     - pass
   * - r031c
     - 350.352 x 70.74
     - 57.9%
     - 62.0%
     - 0
     - +3.0
     - +5.5
     - descriptor SRAMs fail
   * - r031e
     - 350.352 x 70.74
     - 57.9%
     - 62.1%
     - 0
     - +16.2
     - +6.3
     - utilization fails at final
   * - r031f
     - 350.352 x 71.28
     - 57.5%
     - 61.5%
     - 0
     - +8.2
     - +3.6
     - pass

The strip is now 44.5 um less wide and 5.4 um shorter than in r027, and
the rows under the send queue SRAMs are 21.9 um tall instead of 27 um. Hold
at final is 3.6 ps, thinner than r027's 8.0 ps. Flat timing of the tile has
read hold inside a block 4 to 6 ps worse than the block alone, so the top's
flat check must confirm it.

Not run: sign-off, so IR drop, clock slew, port skew, DRC and LVS of the new
arrangement are not judged, nor are the top's channels and the views. The
SRAM views are typical only, so the SRAM paths are estimates. The tile plan
is being derived anew from the netlists, which will move the lane pin
regions and the strip width. The floorplan script reads both from the plan
at every run, but r031 did not try another width.
