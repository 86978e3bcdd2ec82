r032: the top's grid against static IR
======================================

Run r029 left the top at 9.19% on VDD and 12.51% on VSS against its share of
2%. This run reads where that drop builds up, draws a denser M8 and M9 mesh
with a bump array fed over each pad, and measures it. The top still fails.

Where the drop lay
------------------

The IR output of r029 is ``build/topdev/so_top/ir`` (the latest top IR
before it, ``build/signoff/cre_whole_2/ir``, is run s004 with the old via
stacks). The voltage file holds only instance pins and the current file gives
the magnitude of the current in each segment, so we solved the same database
again with the same instance powers, wrote the solver's resistor network, and
took each node's drop as the least sum of current times resistance from a
feed point. That reproduced the 64.3 mV. Worst VDD drop per 25 um tile,
north up, x from 0 to 400 um:

.. code-block:: text

   M9     0   25   50   75  100  125  150  175  200  225  250  275  300  325  350  375  400
   250   58   33    6    3    4    3    9   16   57   10    4    3    2    5   19   38   42
   200   61   36    6    2    2    3    9   18   58   11    4    2    4    4   20   41   37
   150   38   16   13    0   16   13   16   17   13   10   10   11   11   19   19   14   22
   100   38   16   15    1   17   13   18   20   19   11   10   12   11   21   21   14   27
    50   26   16   14    9   17   10   17   13   22   15   11   12   11   20   20    9   22

   M1     0   25   50   75  100  125  150  175  200  225  250  275  300  325  350  375  400
    50   31   35   34   30   32   36   36   34   33   36   37   35   32   34   36   31   27
    25   14   12   13   16   15   15   19   27   28   22   17   14   17   14   12   13   14

Of the 64.3 mV at the link, about 58 mV lie on M9 and M8 and the rest in the
stacks and along the link's M6 pins. The M9 straps at the die's west edge and
over the link's centre (x = 200.992 um, with no feed point) sit at 57 to
61 mV. Below M9, the top's own rows in the south strip lose another 15 to
20 mV in the M5 straps (10.8 um apart) and rails. VSS looks alike, with M9 at
up to 82 mV at the west edge.

Two things in the analysis decide where the current must go. The grid
generator leaves no core M8 over a block that it joins by stacks, so over
the partitions only M9 carries current, and a strap there is fed only by the
bump above it or from the channel's M8. And the solver draws a partition's
current at the centre of each of its pin rectangles, which for our abstracts
means the two ends and the middle of every M6 strap (for the link, x = 6.496,
203.904 and 401.312 um).

Grid
----

``flow/cre/grid.tcl`` now derives its offsets from the core area. M8 and M9
have 1.6 um straps in VDD and VSS pairs every 10.8 um (14.8% of each layer
per net, twice r029), the M9 pairs symmetric about the link's centre line.
The top's M5 straps follow the partitions' 4.32 um pitch. The stacks keep
r029's cut pitches and limits, and nothing else is drawn on M7.
``scripts/bumps.py`` places a 40 um micro-bump array with 20 um pads,
VDD and VSS alternating, with ``VDD_MON``'s bump on the site over the
monitor, and feeds every strap of the pad's net under each pad every 1.6 um.
Its output is the ``[power]`` section of ``signoff/cre.toml``.

The floorplan and placement of the top ran in ``build/h_ir`` with the
partitions, netlist and flow of r029 (the old outline, 407.808 x
272.160 um), because the partitions in ``build/`` were being rebuilt for the
new outline. Sign-off's IR check refused the placed DEF (``extraction found
no routed net``, run ``h_ir_2``), so the sign-off figure comes from r029's
routed database with the new grid drawn over it (``build/h_ir/rig/v1.def``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r029
     - r032
   * - M8, M9 share per net
     - 7.4%
     - 14.8%
   * - feed points
     - 50 VDD, 45 VSS, one a bump
     - 540 VDD, 528 VSS over 53 bumps
   * - VDD drop, solver on the r029 database
     - 64.3 mV (9.19%)
     - 57.5 mV (8.22%)
   * - VDD drop, same, partition pins cut every 5.4 um
     - not run
     - 45.8 mV (6.54%)
   * - VDD, VSS drop, sign-off ``h_ir_3``
     - 9.19%, 12.51%
     - 8.22% (57.6 mV), VSS not measured
   * - M7 tracks closed over a partition
     - about 6%
     - about 13%

Sign-off's worst VDD node is a ring port buffer in the east port strip:

.. code-block:: text

   fail drop/VDD: 8.2224 % (at most 2), 57.6 mV at port_tx_data_4661017 (403.407, 237.33)
   error drop/VSS: VSS is not in one piece; see the check grid
   error drop/VDD_MON: VDD_MON is not in one piece; see the check grid

The two errors belong to the redrawn database only: there the monitor's VSS
strap was not lengthened to the core grid, while the floorplan in
``build/h_ir`` reports every supply pin on a connected grid. Placement of the
top in ``build/h_ir`` ended at -120.2 ps setup (r029's placement: -83.3 ps).

With the denser mesh the drop moved to the die's east and west edges and to
the link's centre, which are the link's draw points, and the bumps stop
34 um short of each edge. With the pin rectangles cut into 5.4 um pieces most
of the die reads 5 to 8 mV and the worst node is the link's east end.

Not done or not checked
-----------------------

- M8 straps over the partitions, in the 5 um gaps between their M6 pin
  pairs, were tried as a partition grid with stripes (pdngen then made no
  stacks to the M6 pins) and drawn after pdngen (the solver then refused the
  database on connectivity). Neither is in the grid.
- VSS was not solved on the new grid outside sign-off, and ``VDD_MON`` not
  at all.
- The 13% of M7 over the partitions that the stacks close was not routed, so
  its timing cost is unknown (r029's trial at the same pitch lost 52.6 ps).
- No DRC was run. The straps keep r029's widths (1.6 um, which has passed)
  and via cut pitches, and the M5 to M8 stacks now stand every 4.32 um.
- The grid was not tried on the new outline.
