r017 and r018: the top with routed partition views
==================================================

The top now builds its floorplan on the routed views of the link (76.14 um)
and the lane (110.16 um). The monitor's VSS pin reaches the core grid and
``VDD_MON`` has pins of its own on M9, so the supply check passes::

    grid: VDD_MON pin on M9 at 201.628 116.630 to 203.228 131.030 um
    (VSS and VDD_MON each found connected; the lines are in tools/log_excerpts.rst, r017)

In r017 the clock stage stopped on its constraint check. Behind the tree
the input delays count from a reference pin, and the two input ports that
drive nothing are then listed as unconstrained endpoints::

    (two unconstrained endpoints, axi_bresp[0] and axi_rresp[0]; the lines are in tools/log_excerpts.rst, r017)

The manager reads only bit 1 of each response (SLVERR and DECERR both have
it set), so these ports have no load. The check now names input ports that
drive nothing and does not stop on them. Sign-off's ``constrained`` check may
still list them, so the constraints or the RTL should settle it.

In r018 the top went through global routing without an edge short of tracks
(14 tracks over the reserve), and detailed routing stopped before its first
pass::

    (no access point for 2,766 partition pins, u_link/issue_fp32[0] first; the lines are in tools/log_excerpts.rst, r018)

The pins that have no access point are those of ``u_lane0``, ``u_lane3``,
``u_link`` and a few of the monitor. Those instances stand at x = 2.700 and
313.092 um (and the monitor at y = 115.830 um), which are not multiples of
the 0.048 um pitch of M4 and M5, so their pins lie between the top's tracks.
``u_lane1`` and ``u_lane2`` (95.040 and 220.752 um) are on the grid and
are not listed. Leaving out ``-exact`` did not move the partitions. The fix
that follows is to put every partition and the monitor on a multiple of
0.432 um in x (site and M5 pitch), which needs a core margin of 2.592 um and
a lane gap of 8.208 um in the tile plan, and the link strip rerun at the new
width.

Setup at the top is missed by the scan inputs of the partitions::

    scan_in[6] (in)                       90.5  861.3 ^
    u_lane0/scan_in[2] (cre_lane)        123.4  984.7 ^
    slack (VIOLATED)                            -186.6

The repair settings leave every net from a top port to a partition pin
untouched, a rule meant for the rx and tx pins, which lie 2.7 um from their
ports. The scan ports on the north edge run over 200 um to the lanes with no
buffer (38 fF, 298 ps slew). The rule should keep only nets whose pin lies
within a few microns of its port.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - result
   * - r017
     - place
     - -116.2
     - -738
     - not timed
     - not run
     - clock check stopped
   * - r018
     - place
     - -203.9
     - -1,068
     - not timed
     - not run
     -
   * - r018
     - clock
     - -186.6
     - -1,376
     - 0.0
     - not run
     -
   * - r018
     - global route
     - -72.5
     - -550
     - 0.0
     - 0 short (14 over the reserve)
     - detailed route stopped: pins without access

Not run: the ECO and final stages, the tile views and sign-off. The tile
abstract with its M7 blockage over the monitor is written by the views stage
but has not been made for the top yet.
