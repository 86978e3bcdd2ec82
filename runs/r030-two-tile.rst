r030: two adjoining tiles, flat
===============================

This is the first flat timing run of two tiles side by side on the ring, the
check that the design review asks for under C3. The west tile's ``tx_*``
ports drive the east tile's ``rx_*`` ports, and the east tile's ``rx_credit``
and ``rx_ready`` return to the west tile's ``tx_credit`` and ``tx_ready``.
Both tiles are copies of the same routed ``cre``. The tiles have no port
budgets between them, so every ring path is timed from register to register
across the two clock trees.

What was run
------------

``make two-tile`` on a copy of the final netlists and SPEFs of ``cre``,
``cre_link`` and ``cre_lane`` as they stood in the build folder, uncommitted on
7c222cb. That top layout has a die of 400.032 x 266.760 um and no ring port
buffers, so it is not the layout of run r029. The target writes a wrapper
with the two tiles (``u_west``, ``u_east``) and runs one session at SS and
one at FF, each reading every level's netlist and the SPEF of every instance
of every partition of both tiles.

Both tiles take ``core_clk`` at the same time, each pin driven by a
``BUFx8_ASAP7_75t_R`` as in the tile's own constraints. No clock path is
shared between them, so the 5% derates apply to each tree in full. Skew
between the two pins was not modelled.

The wire between the tiles
--------------------------

The integration notes give a ring load of 20 fF for the neighbor's input and
about 150 um of wire, and 27 ps for the wire. At the kit's RC on the pin
layers (M4 at 20.3 ohm and 0.189 fF per um, M6 at 11.9 ohm and 0.176 fF per
um), 20 fF less the neighbor's own port net is 102 to 105 um on M4 and
110 to 113 um on M6, not 150 um. With the tiles abutted, a tx pin and its rx
pin lie 0.2 to 46.3 um apart (16.3 um on average), because the tx pins do not
sit at the heights of the rx pins.

Each ring net gets a distributed RC in four sections. At SS it is the budget
wire (or the pin distance where that is longer, which never happened), to
load each tx port with the 20 fF of its budget. At FF it is the bare pin
distance, the shortest wire the chip can have. The slowest budget wire has
21.1 ps of Elmore delay (``west_tx_header[28]``), within the 27 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - ring endpoints
     - WNS
     - TNS
   * - setup, SS
     - 548
     - +192.9 ps
     - 0
   * - hold, FF
     - 548
     - +84.4 ps
     - 0
   * - hold, SS
     - 548
     - +223.0 ps
     - 0
   * - setup, FF
     - 548
     - +441.3 ps
     - 0

Every one of the 548 ring wires carries a path from the other tile to a
checked register, so none is unconstrained. The five worst paths of the two
main checks:

.. code-block:: text

   setup SS  +192.9  u_west/u_link/u_tx.tx_data[363]  ->  u_east/u_link/u_rx.in_data[363]
             +198.7  u_west/u_link/u_tx.tx_data[156]  ->  u_east/u_link/u_rx.in_data[156]
             +199.3  u_west/u_link/u_tx.tx_data[340]  ->  u_east/u_link/u_rx.in_data[340]
             +199.4  u_west/u_link/u_tx.tx_data[116]  ->  u_east/u_link/u_rx.in_data[116]
             +200.0  u_west/u_link/u_tx.tx_data[74]   ->  u_east/u_link/u_rx.in_data[74]
   hold FF    +84.4  u_west/u_link/u_tx.tx_data[283]  ->  u_east/u_link/u_rx.in_data[283]
              +84.5  u_west/u_link/u_tx.tx_data[145]  ->  u_east/u_link/u_rx.in_data[145]
              +85.4  u_west/u_link/u_tx.tx_data[286]  ->  u_east/u_link/u_rx.in_data[286]
              +85.4  u_west/u_link/u_tx.tx_data[427]  ->  u_east/u_link/u_rx.in_data[427]
              +86.0  u_west/u_link/u_tx.tx_data[509]  ->  u_east/u_link/u_rx.in_data[509]

On the worst setup path the west tx register is clocked at 350.9 ps (late)
and the east rx register at 296.3 ps (early), an offset of 54.6 ps that C3
was about. The hold margin comes from the hold buffers on the link's rx inputs (two on
``in_data[283]``, behind its input buffer).

Flat timing of one tile
-----------------------

The same copy of the layout served to find why flat timing of one tile is
worse than the top alone. The sessions were run by hand with the SDCs of
7c222cb. The whole finding is in the timing
constraints document, section Margins for flat timing. In short, flat timing
counts the port budgets from the mean of all 36,759 registers, 19.0 ps (FF)
and 29.3 ps (SS) earlier than the mean of the top's 9,248 registers.
``scripts/flat_timing.tcl`` now reads the parasitics before the SDC and
again after it, and gives the SRAMs the partitions' derates.

.. list-table::
   :header-rows: 1

   * - flat timing of one tile
     - SDC read first
     - parasitics read first
   * - hold, FF
     - -11.5 ps (TNS -225.7)
     - -6.6 ps (TNS -23.0)
   * - setup, SS
     - -13.7 ps
     - +3.9 ps

Both FF misses are on ``axi_rdata`` into lane 0's read station, starting at
``axi_rdata[42]``.

Not run or not checked
----------------------

TT and the shift mode were not run. The skew between the two tiles' clock
pins was taken as zero, and the wire between them is the model above, not an
extraction of the chip's routes, so coupling to them is left out. The target
was run from a work tree that includes ``scripts/flat.mk``, since the
Makefile does not include it yet. ``make flat-timing`` itself was not run on
the shared build folder. The layout will be rebuilt with a new outline, and
both runs must be repeated on it.

Repeated on the outline of r036
-------------------------------

Both runs were repeated through make on the layout of r036 (commit 4801e80,
tile 365.040 x 243.540 um), after the top's flow gave its AXI4 inputs 20 ps
more hold at FF:

.. list-table::
   :header-rows: 1

   * - check
     - slow (SS)
     - fast (FF)
   * - two tiles, tile to tile setup
     - +168.4 ps
     - +430.2 ps
   * - two tiles, tile to tile hold
     - +244.9 ps
     - +99.5 ps
   * - one tile flat, setup
     - +17.0 ps
     - +154.4 ps
   * - one tile flat, hold
     - +25.5 ps
     - +9.9 ps

The longest budget wire is 112.4 um (``west_tx_data[7]``, 19.8 fF) with
21.0 ps of delay, and the ring pins of abutted tiles lie up to 47.6 um apart.
All 548 ring wires were constrained. Flat timing now passes at both corners.

Repeated on the layout of r037
------------------------------

On the release layout of commit 9931f21 flat timing of one tile read
-27.4 ps of setup at SS, on ``axi_wstrb[48]`` from lane 3's write station,
where the top alone had +9.0 ps: the whole tile's mean clock arrival lies
29 ps before the top's own, and the path carries two hold buffers. Run r037
gives the AXI4 and scan outputs 45 ps of setup margin in the top's flow.
Then, at commit 203755e:

.. list-table::
   :header-rows: 1

   * - check
     - slow (SS)
     - fast (FF)
   * - two tiles, tile to tile setup
     - +169.1 ps
     - +434.9 ps
   * - two tiles, tile to tile hold
     - +245.2 ps
     - +99.4 ps
   * - one tile flat, setup
     - +4.2 ps
     - +162.4 ps
   * - one tile flat, hold
     - +26.7 ps
     - +10.1 ps

A first margin of 30 ps left -1.4 ps on ``axi_wdata[341]``, whose path holds
four hold buffers, and 45 ps then left -1.7 ps on ``scan_out[17]``, a scan
output that had no margin yet.

With the top's routed repair keeping 5 ps of setup (commit 3491b4b, the
layout of the release run s010), flat timing of one tile reads +13.1 ps of
setup at SS and +10.1 ps of hold at FF, and two tiles +169.1 ps and
+99.4 ps.
