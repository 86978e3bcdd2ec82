r019 to r025: the top routed to final
=====================================

The top now goes from floorplan to final and its views, with zero router
markers and setup and hold met at SS and FF. It took four changes to the
floorplan, one to the route stage and one to the link's constraints.

Partitions on the top's tracks
------------------------------

In r018 the router found no access to 2,766 pins of ``u_lane0``, ``u_lane3``,
``u_link`` and the monitor, because these stood off the top's M4 to M6
tracks. The tile plan now has a west and east margin of 2.592 um and a lane
gap of 8.208 um, so every lane and the link stand on a multiple of 0.432 um
in x. The floorplan puts the link strip on a multiple of 0.192 um in y (M4
and M6, for the rx and tx pins) and the monitor on the M4 pitch. The link
strip is 394.848 um wide.

The trial r021 then reached detailed routing and left 9,676 markers, nearly
all shorts on M5 and M6 along the partitions' edges::

    (shorts on M6 and M5 at the edges of u_lane0 and u_link; the lines are in tools/log_excerpts.rst, r021)

A partition's rows ran to its edge, and the grid's M2 to M5 vias on the edge
rails reach 23 nm past it. The abstract's blockage covers the bounding box of
every shape, so it closed a 23 nm strip of M1 to M6 outside each edge,
right over the pins. The rows of both partitions now stop one row short of
the north and south edges (lane 110.70 um, link 76.68 um), and the
abstracts close exactly the die.

Scan ports
----------

With the scan nets buffered (the ECO settings now leave alone only port nets
whose partition pin lies within 10 um), the clock stage of r021 still missed
by 57.8 ps on ``scan_in`` into ``u_lane0`` and ``u_link``::

    scan_in[4] (in)                       35.2   833.9 v
    rebuffer11528/Y (BUFx6f_ASAP7_75t_SL) 57.9   891.8 v
    ...
    u_lane0/scan_in[0] (cre_lane)          5.1   957.1 v
    slack (VIOLATED)                              -57.8

The port has 357 ps outside the tile and the lane keeps 40% of the period
inside, so the top's wire gets about 70 ps, and the centre column is 150 um
from ``u_lane0``. The partitions' scan ports now stand on the north edge over
the partition they serve, and the link's scan pins moved to its north edge,
3 um from the ports. The clock stage then met timing (+6.4 ps in r022).

Slew repair on global routes
----------------------------

In r022 the repair after global routing inserted 15,160 buffers in 14,786
nets, though only 79 nets broke a slew limit::

    (15,160 buffers inserted in 14,786 nets, then global routing stopped on congestion; the lines are in tools/log_excerpts.rst, r022)

In r018 the same step had added about 12,800 cells and just fitted. The top's route stage now
repairs timing only (``route_repair_design 0``), and the ECO stage repairs
the slews that the extracted wires really break. It now also runs when only a
limit is broken.

Monitor pins
------------

r023 routed with 30 markers, all at the monitor's pins. The router entered
each pin from M3, under the monitor's own M3 blockage, because the top's M5
blockage covered the pins. Closing M3 as well left the router on M3 (52 markers),
and a notch in the M5 blockage over each pin failed on the wide-metal spacing
of 0.072 um to the blockage. The M5 blockage now ends 0.14 um short of the
north edge, and the band above is closed by 0.024 um strips on the M5 tracks
but the pins' own. A wire then keeps the narrow spacing to the strips, and
the floorplan check still finds M5 closed. A first run left the monitor's
clock pin under a strip (its pin is a clock pin, not a signal pin), with one
marker. The monitor grid's last M8 strap was moved 0.8 um south, because the
M5 VSS straps that rose to it covered four pins.

Link ring outputs
-----------------

r024 routed clean (+38.9 ps) with 83 slew violations, 70 of them on the
link's ``tx_data`` pins (up to 490 ps against 320). These nets run 3 um to
the tile's ports, where no row can take a buffer, and the link had sized its
drivers for 5 fF. The link's SDC now loads its ring outputs with the tile's
20 fF. The lane was sized again for its routed area (growth 1.12), since the
floorplan check at the final stage found it at 65.8%.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - markers
     - result
   * - r018
     - route
     - -72.5
     - 0.0
     - 0
     - not run
     - 2,766 pins without access
   * - r021
     - route
     - -57.8 (clock)
     - +10.0
     - not measured
     - 9,676
     - partition edges closed in the abstracts
   * - r022
     - route
     - +6.4 (clock)
     - +10.0
     - 9,039
     - not run
     - congestion stop after 15,160 slew buffers
   * - r023
     - route
     - +4.5 (global)
     - -1.1
     - 0
     - 30
     - monitor pins entered from M3
   * - r024
     - route
     - +38.9
     - +8.5
     - 0
     - 0
     - 83 slew violations
   * - r025
     - final
     - +3.1
     - +10.6
     - 2 at the first pass
     - 0
     - no limit broken

Per stage in r025: place -399.7 ps (ideal clocks, where the port budgets do
not yet count from the tree), clock -17.0 ps, route +27.9 ps, ECO and final
+3.1 ps setup and +10.6 ps hold at both corners, 41,965 cells and 75,943 um2.
The ECO stage inserted 1,279 buffers for slews and kept one of its three
rounds. The partitions at final: lane +13.8 and +12.0 ps, link +1.0 and
+9.8 ps, both with zero markers.

The floorplan check passes at the placed and the final stage on all three
levels, with no wire over the monitor and none on the chip's M7 tracks.

The equivalence check of the final top netlist against the RTL ran for its
whole budget and ended without an answer (exit 2, a failure)::

    (no answer: 106 registers of the RTL stayed unknown from reset; the lines are in tools/log_excerpts.rst, r025)

No difference was found. A trial that lets the registers without a reset
be chosen after the reset also ended without an answer, after 1,004 s of
search, with the same 106 registers unknown. The top's equivalence is open.

Not checked: the monitor has no layout, so the merged GDS holds its outline
only. IR drop, DRC and LVS of the tile have not been run, and neither has
sign-off.
