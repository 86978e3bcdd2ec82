r010 to r015: the link strip and its send queue SRAMs
=====================================================

The first link netlist (40,170 cells, 9,391 registers, the RTL as it stood
in the working tree) was laid out in a strip sized at 62% of its area, 56.16
um tall. It placed at 65.2% and missed the clock by 272 ps, and global routing
stopped with 51% of the strip over capacity::

    u_tx.tx_data[403]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  621.24  893.37 -272.13 (VIOLATED)
    (3,322 nets had to cross an edge where the router counted 1,664 tracks; the lines are in tools/log_excerpts.rst, r010)

The send queue SRAMs stood in facing pairs by bank (0 with 1, 2 with 3). The
RTL puts flit half k % 2 of bank k / 2 in SRAM k, so the two SRAMs that share
a half (write data, slots and read mux) faced two different columns, and
every bit crossed between them under the macros. The floorplan check saw it
as SRAM 1 with its pins west and its logic east, and SRAM 2 the other way.
From r011 on, 0 and 2 face the west column and 1 and 3 the east one. The
descriptor SRAMs are stacked with their pins west toward the sequencer, and
the strip is sized for the placed design, with 12% of growth over the
netlist's cell area. That took placement to -39 ps, and the clock stage met.

The strip still overflowed where the SRAMs stand. They close M1 to M4 over
46.8 um of the height and 170 um of the width, so only M6 and the rows under
them carry wires east and west, and those wires are many: the low half of
every flit runs from lanes 0 and 1 to the tx pins on the east edge, and the
issue data of lanes 2 and 3 come from the rx end. The congestion report lists
``tx_data[0]`` to ``tx_data[255]`` at the tightest spot. We widened the column
inside each pair from 12.96 to 21.6 um (r012), then gave the rows under the
SRAMs a height of their own, 16.2 um (r013) and 27 um (r014). Only r014
routed, and it is the one we keep. r015 tried 21.6 um under the SRAMs with a
wider column. It routed clean but stayed 18.5 ps short after routing.

.. list-table::
   :header-rows: 1

   * - run
     - strip (um)
     - column (um)
     - under SRAMs (um)
     - place WNS (ps)
     - global route
     - result
   * - r010
     - 56.16
     - 12.96
     - 8.1
     - -272.1
     - 67,330 edges short
     - stopped
   * - r011
     - 59.40
     - 12.96
     - 11.3
     - -39.2
     - 10,400 edges short
     - stopped
   * - r012
     - 59.40
     - 21.6
     - 11.3
     - -21.3
     - 4,722 edges short
     - stopped
   * - r013
     - 65.34
     - 21.6
     - 16.2
     - -1.7
     - 52 edges short
     - stopped
   * - r014
     - 76.14
     - 21.6
     - 27.0
     - -44.0
     - none short
     - final, +1.9 ps setup, +8.8 ps hold
   * - r015
     - 70.74
     - 25.92
     - 21.6
     - -74.6
     - none short
     - route, -18.5 ps setup

In r014, global routing left 1,238 tracks over the 25% reserve but no edge
short of tracks, and detailed routing ended with no marker. Hold at the route
stage missed by 4.5 ps on one endpoint, and the ECO stage mended it with 38
buffers. The placed strip stands at 47% and the final one at 50%, below the
62% target, because the height now follows from the wiring that crosses the
SRAMs, not from the area.

Paths that stay long, with ideal clocks at placement (r014)::

    tx_data[109] (output)                 265.00  309.04  -44.04 (VIOLATED)
    u_tx.meta_crcs[3][10]$_DFFE_PP_/D     651.11  680.83  -29.73 (VIOLATED)
    issue_data[280] (output)              265.00  281.10  -16.10 (VIOLATED)

The low half of ``tx_data`` is registered near the west column and then
crosses about 150 um to its pin, inside an output budget of 265 ps. The CRC
of a whole 512-bit flit (``u_crc``) feeds ``meta_crcs`` in one cycle. Issue
data for lane 2 come from the rx end. All three met once the clock tree was
in. Synthesis also reported ``rst_n`` into ``u_queue.head`` and
``u_sequencer.read_position`` 173 ps short by its own estimate, which
placement repaired.

Not run: sign-off, so IR drop, clock slew, port skew, DRC and LVS are not
judged. The SRAM views are typical only, so the SRAM paths are estimates.
