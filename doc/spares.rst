Spare cells and metal-only ECOs
===============================

The processor places this block 64 times, so once its base masks are made a
fix that needs a new cell would need every mask again. From release 1.2 every
level carries spare cells: small clusters of unconnected gates and flops
spread where fixes land, which a later change can wire up with metal and via
masks alone. The spares are inserted on release 1.1's routed databases by a
scripted stage, and a second stage makes a functional change with them. That
stage has been run once on a real change, release 1.1's own patch, made
metal-only on release 1.0's lane (runs r044 and r046).

Clusters
--------

A fix most often lands at a register's input: a gate in front of the D pin,
as release 1.1's patch put one AND2 in front of each of 40 align shift
registers. Spares are therefore placed by the registers. Each level's
register places are binned into 15 um squares, and every square that holds
registers gets one cluster at its registers' mean place. Before legalizing,
no register is then further than one pitch (Manhattan) from its cluster.
The legalizer places the cluster's cells into the nearest free sites, with
every cell of the start locked.

The cluster's cells come from what the design's logic uses, with the drive
strength and threshold that it uses most (RVT at x1 or x2), and from what a
fix needs:

.. list-table:: One cluster (``eco/1.2/spares.tcl``)
   :header-rows: 1

   * - function
     - cell
     - count
     - why
   * - inverter
     - ``INVx1``, ``INVx2``
     - 2, 1
     - the design's most used cell; with NAND2 or NOR2 it makes AND2 or OR2
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - 1, 1
     - repeater or hold fix; the two drives that repair uses most
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2, 1
     - general logic, and pairs with an inverter
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 4, 2
     - one gate at a register's input, the usual functional fix (see below)
   * - XOR2
     - ``XOR2x2``
     - 1
     - parity and compare logic, common in the CRC and adders
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - a gate and an OR or AND in one stage
   * - two-input mux
     - ``AO22x1``
     - 1
     - the kit has no MUX2 cell, and the design's muxes are AO22 and AO32
       with an inverted select; an inverter of the cluster gives the select
   * - flip-flop
     - ``SDFHx1``
     - 1
     - the design's scan flop; no flop of the design has an asynchronous
       reset but the reset synchronizers
   * - clock gate, lane only
     - ``ICGx1``
     - 1 in every 4th cluster
     - each adder has its own clock gate, so a fix that adds gated registers
       needs one
   * - tie
     - ``TIELOx1``
     - 1
     - holds every input of the cluster low

The cluster holds 19 spares and the tie cell, 2.04 um2 (7.56 um of row).

Every input of a spare is tied low through the cluster's tie cell, the flop's
and clock gate's clock pins too, and every output is left open. A spare flop
or clock gate is therefore clocked only once a fix connects it: until then it
is no sink of the clock tree, and the tree and its skew stay as they were.
The stage routes only the tie nets. Names follow ``spare_<cluster>_<function>_<index>``,
with ``spare_<cluster>_tie`` and the net ``spare_<cluster>_tie_lo``, so that
a script finds a free spare by name and by the net on its inputs.

Sizing by release 1.1's patch
-----------------------------

Release 1.1's patch is one AND2 at each of 40 registers, five in each of the
eight adders, and the five registers of one adder stand within a square or
two. The first plan (run r043) gave a cluster two AND2, two NAND2, one OR2
and three inverters. Made metal-only on it (run r044), the change took 19
AND2, and 21 of its gates were NAND2 with an inverter, because the two AND2
of the nearest cluster were taken. A pair is one gate delay more, and the
worst pair's path missed setup by 1.8 ps at the flow. The plan now holds four
AND2 and two OR2 a cluster, and the same change took 40 AND2 with +1.9 ps at
the flow and +12.7 ps at sign-off (runs r045, r046, s016). A pair is now
taken only where it stands nearer than any free single gate by more than the
pitch.

The pitch is bounded by the same change. Its gates stand 10.1 um from their
registers on average and 15.7 um at most (r046), and that cost the patched
shift path 24 ps of setup against release 1.1's gates, which the ECO placed
next to their registers. A coarser grid would leave the adders' registers
further from their spares than that path can afford.

Spares per level
----------------

.. list-table:: Release 1.2, run r045
   :header-rows: 1

   * - level
     - clusters
     - spares (and ties)
     - share of the level's cells
     - spare area, share of cell area and of rows
     - utilization without and with spares (target)
     - register to nearest cluster, mean and worst
   * - ``cre_lane``
     - 27
     - 520 (27)
     - 2.6% of 20,764
     - 57.0 um2, 1.75% and 0.88%
     - 63.4% and 64.0% (64%)
     - 6.6 and 14.2 um
   * - ``cre_link``
     - 79
     - 1,501 (79)
     - 3.0% of 53,451
     - 161.3 um2, 2.08% and 1.02%
     - 62.7% and 63.4% (62%)
     - 6.3 and 15.1 um
   * - ``cre``
     - 104
     - 1,976 (104)
     - 4.5% of 46,047
     - 212.3 um2, 2.98% and 1.04%
     - own rows 36.0% and 37.0%
     - ``core_clk`` 6.1 and 20.3 um, ``reg_clk`` 6.0 and 12.9 um

The shares count the spares and their ties against the level's cells of
release 1.1 (no macros, taps or fillers). A lane's utilization is the
floorplan check's, every cell and macro over the core, and stays within two
points of the specification's 64%, as the link's does of 62%. The top has no
utilization target; its row figure is from ``make top-fill``, which counts its
own cells (taps included) over its own rows. The tile holds 4 x 520 + 1,501
+ 1,976 = 5,557 spares.

At the top, the clusters follow the registers of the AXI4 stations in the
channel below the lanes and in the south strip, and those of the register
node, the CSR bus and the monitor interface in the centre column. The
register node runs on ``reg_clk``, and its 83 registers have a cluster within
12.9 um. The worst ``core_clk`` registers, 20.3 um from a cluster, are read
station registers in the channel below lane 0, which is 85% full
(doc/floorplan.rst): their square's cluster could not be placed among them.
A cluster's cells stand within 4.1 um of its mean place in the lane and
8.7 um in the link, but up to 37 um at the top, where the legalizer found
room for some of them only beyond the full channel.

Each level's spare list (instance, cell, function, cluster, place, tie net)
is ``spares.csv`` in the level's ECO folder and a hand-off view, listed in
the integration notes.

The spare stage
---------------

``flow/lib/spares.tcl`` runs on the routed database of the release before.
It removes the fillers, opens incremental global routing, adds the clusters
with their tie nets, locks every cell of the start and legalizes, then routes
the tie nets and checks placement, routes, macros, supplies and constraints.
It stops if any cell of the start moved, changed size or went away. The base
flow's final stage then places the fillers again, extracts, and writes the
DEF, netlist, parasitics and GDS, and the partitions' views are written
again, one corner a session.

The constraint check lists a clock pin held by a tie cell apart from an
unclocked register, and the scan shift check takes a flop whose every input
is on a tie cell as a spare on no chain. A flop with a tied clock whose data
is used still fails it (``tests/cases/scan_tied_clock.v``).

Metal-only ECO
--------------

``flow/lib/metal_eco.tcl`` makes a functional change with spares and metal
alone. It reads the routed database with its spares and fillers, and the
patch that ``scripts/eco_patch.py`` finds as in release 1.1, with the spares
left out of the old netlist. Each new gate goes to the nearest free spare of
its function, measured from the register that it feeds, or to a NAND2 or
NOR2 with an inverter where that stands nearer by more than the pitch. The
spare's inputs leave the tie net and join the patch's nets. Only the touched
nets, tie nets included, lose their wires and are routed again, and the stage
stops if any cell or filler moved, changed or appeared. It writes
``spares_used.csv`` (each gate, its spares, the register that it feeds and
the distance) and ``changes.txt``. After the final stage,
``scripts/mask_diff.py`` compares the GDS with that of the start, layer by
layer, and fails if any layer other than metal and via changed. Its
self-test compares release 1.0's lane with the same lane with spares, and
must fail (``make metal-masks-selftest``).

Release 1.1's change made metal-only
------------------------------------

The run takes release 1.0's lane, inserts the spare plan by the same stage
(``build/metal/spared``), and makes release 1.1's patch on it
(``build/metal/cre_lane``). It is not a release. ``make signoff
RELEASE=1.2`` at commit 184ac1b builds it and signs it off as
``cre_lane_metal``; neither the build nor CI runs it from release 2.4 on.

.. list-table:: Release 1.1's change, placed cells against spares
   :header-rows: 1

   * - figure
     - release 1.1 (r042, s013)
     - metal-only (r046, s016)
   * - cells added, moved, resized, removed
     - 40, 0, 0, 0
     - 0, 0, 0, 0
   * - gates
     - 40 new ``AND2x2``
     - 40 spare ``AND2x2`` of 13 clusters
   * - gate to register, mean and worst
     - next to it
     - 10.1 and 15.7 um
   * - nets rerouted
     - 83
     - 96, the patch's 83 and the tie nets of the 13 clusters used
   * - layers changed
     - base layers and metal
     - M2 to M6 and V1 to V5 only (10 of 36 GDS layers)
   * - lane setup at SS, flow and sign-off
     - +27.6 and +36.7 ps
     - +1.9 and +12.7 ps
   * - lane hold at FF, sign-off
     - +9.9 ps
     - +9.9 ps

The change needs ten masks, the metal and via layers from V1 to M6, and no
base layer. It closes timing with 12.7 ps to spare at sign-off, which is the
cost of the wires to spares 10 um away on average.

Spares placed with the logic
----------------------------

Release 2.0, the 1.50 GHz grade, is built afresh, so its spares need no
stage of their own. The same plan (``eco/1.2/spares.tcl``) is placed after
global placement by ``flow/lib/spare_cells.tcl``, clusters are added where
a register lies further than 13 um from every cluster, and legalizing then
makes room beside the registers. Its top has every register within 13.2 um
of a cluster, where release 1.2's read stations lay 20.3 um away
(doc/grade_1500.rst).
