r026 to r028: denser partition grid against static IR
======================================================

The whole sign-off runs of s003 failed both partitions on static IR only. The
lane dropped 15.9 mV on VDD (2.27%) and 15.3 mV on VSS (2.19%) at 37.2 mW,
the link 12.4 mV (1.77%) and 11.5 mV (1.65%) at 78.0 mW, against the
partition's 1% (7 mV).

Cause
-----

The lane's worst node is ``u_skid.entry[0][156]`` at (65.637, 16.74), in the
last row segment west of staging bank 2. The M6 pins hold the M6 straps at the
supply, so all of the drop lies below M6. We reran the solver on the
sign-off's own database with the grid redrawn and the same instance powers,
which reproduced the 15.9 mV and let us try grids in 15 seconds each.

The M1 and M2 rails (0.018 um each, 28 ohm/um as a pair) carry the current
sideways to the M5 straps, which stood 10.8 um apart. The strap at 66.96 um
falls into the bank's halo, where no row reaches, so the rows east of the
strap at 56.16 um were fed from one end over 10.2 um. A BUFx12 leaf buffer of
the clock tree (``clkbuf_leaf_26_core_clk``, 43 uW) sits 7.3 um out on such a
rail, and its current alone costs about 12 mV there. The link's worst node
(``u_tx.tx_data[511]`` at 333.83, 39.42 um) is the same case at the row end
west of send queue SRAM 3.

.. list-table::
   :header-rows: 1

   * - grid, lane at the s003 placement
     - VDD drop
   * - M5 10.8 um, M6 10.8 um (s003)
     - 15.9 mV
   * - M6 at 5.4 um
     - 14.5 mV
   * - M5 0.312 um wide
     - 13.2 mV
   * - M5 at 5.4 um
     - 6.4 mV
   * - M5 at 5.4 um from 4.2 um, M6 at 5.4 um
     - 3.1 mV
   * - M5 at 4.32 um from 0.672 um, M6 at 5.4 um
     - 2.7 mV

Fix
---

``flow/lib/partition_grid.tcl`` now draws M5 straps of 0.12 um every 4.32 um
from 0.672 um, and M6 straps of 0.16 um every 5.4 um. That offset brings a
strap of each net within 2.3 um of every row end in both partitions (3.1 um in
six short rows of the link). An offset chosen for each block at a 5.4 um pitch
served the lane (0.48% after a rebuild) but left the rows at the die edges
4.2 um from a strap, so we took the finer pitch for both. The derivation is in
``doc/floorplan.rst``, section Power grid.

Results
-------

Both partitions were rebuilt from the floorplan (``make cre_lane-final``,
``make cre_link-final``), then the top with their new views (``make
cre-final``). The IR figures come from ``signoff run ... --only power,ir``.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, s003
     - lane, r026
     - link, s003
     - link, r027
   * - static IR, VDD
     - 2.27%
     - 0.40% (2.8 mV)
     - 1.77%
     - 0.66% (4.6 mV)
   * - static IR, VSS
     - 2.19%
     - 0.40% (2.8 mV)
     - 1.65%
     - 0.64% (4.5 mV)
   * - power
     - 37.2 mW
     - 37.3 mW
     - 78.0 mW
     - 78.3 mW
   * - setup / hold slack at final
     - +13.8 / +12.0 ps
     - +15.0 / +9.0 ps
     - +1.0 / +9.8 ps
     - +0.2 / +8.0 ps
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - global route overflow
     - 0
     - 1
     - 0
     - 3,347

The lane's worst node is now a staging SRAM pin. The link's is descriptor
SRAM 0, and its global route overflows on M4 and M6 under the send queue
SRAMs (tightest at 329.5, 27.4 um, 112%), which detailed routing cleared.

The top, r028, routed with 0 markers at +0.9 ps setup and +8.0 ps hold
(r025: +3.1 and +10.6 ps). Its ``[power]`` section now feeds VDD at 50 and
VSS at 45 bump points on the M9 straps, and VDD_MON at (202.32, 119.952), and
gives each partition its power from r026 and r027. Without that, the lanes
counted with 0 mW, because their views carry no power. The top fails by far:

.. code-block:: text

   fail drop/VDD: 17.829 % (at most 2), 125 mV at _43289_ (181.494, 120.69)
   fail drop/VSS: 10.852 % (at most 2), 76 mV at u_link (200.016, 225.539)
   VDD_MON: 1.41 mV (0.20%)
   figures: power_mw=254.31

We split the VDD figure with the solver on the database of the top's last
whole run (same grid and powers):

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
   * - every M9 strap held at the supply
     - 33.3 mV (4.76%)
   * - one point per bump (as in cre.toml)
     - 119 mV (17.0%)
   * - five points per bump over 14.4 um of strap
     - 98.5 mV (14.1%)

Below M9 the top's own rows lose 33 mV in the strip between lane 1 and the
monitor, where the M8 and M9 straps stop and the rows are fed by M5 straps
10.8 um apart, as the partitions were. The rest lies on M9 and M8. Only every
second VDD strap has bumps, the strap at 200.992 um over the link's centre has
none and is cut at the monitor, and the analysis draws the link's 78 mW at its
centre (200.016 um) instead of over its grid. The same holds for VSS, whose
worst node is that centre.

Not checked
-----------

- The top's grid was not changed. Redrawing it on the sign-off database, to
  try M5 straps every 4.32 um in its rows, stopped in the grid generator (no
  shapes for the link's grid) with the present settings as well, so the share
  that such straps would remove is not known.
- The top's whole sign-off run (``cre_whole_2``) started while the lane was
  being rebuilt, so its GDS and view checks of the lane are not valid.
- Sign-off of the partitions other than power and IR was not rerun on the new
  layouts. The flow's final reports give the slacks above.
- The ``ir`` rows of both partitions in ``signoff/pending`` now cover nothing
  and fail the check until they are removed.
