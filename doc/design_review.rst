Design review
=============

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every finding
below comes with a case that fails without its fix. R1 to R9 are from that
review, and C1 to C3 from a second reading of the plan. The fixes stand in the
design plan (doc/plan.rst) and the interface specification (doc/interface.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - id
     - finding and failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - R1
     - Ring deadlock on a PUT longer than one chunk. Three tiles each run a
       two-chunk PUT and then a REDUCE_PUT, descriptor by descriptor. Each PUT
       fills its own send queue and the east tile's receive buffer, then waits
       for credits that only the east tile's REDUCE_PUT would return.
     - serious
     - Groups run chunk-major, chunk j of every descriptor of the group before
       chunk j+1 of any.
     - Murphi link model (three tiles, two-chunk PUT, M1), testbench ring
       run (passes)
   * - R2
     - Credits lost across a one-tile reset. Tile A resets while its east
       neighbor B runs. The credit pulses that B sends during A's reset are
       lost, so A holds too few credits from then on, or none.
     - serious
     - A link is up while ``active`` and ``ready`` are both high. A sender
       counts credits only while it is up, and a receiver returns all 8 each
       time it comes up.
     - Murphi link model (resets of either tile at any offset, M2),
       testbench reset_minimum and reset_traffic runs (pass)
   * - R3
     - Framing lost on a link reset inside a chunk. The west tile resets after
       flit 63 of chunk 5 of a REDUCE_PUT. Dropping the partial chunk shifts
       every later chunk, and every tile downstream fails every CRC.
     - serious
     - First fix: complete the chunk with zero flits and an inverted CRC.
       Superseded by C1. The register node resynchronizes on a gap in
       ``reg_in_valid``.
     - Murphi link model, testbench linkloss run with a register packet
       cut short (passes)
   * - R4
     - AXI4 burst cut by a core reset. The address of a 16-beat write has been
       accepted and 5 beats have gone when ``core_rst_n`` falls. W has no ID,
       so the next burst's beats land in the old one, and stale R beats of
       open reads are taken as new operands.
     - serious
     - ``core_rst_n`` is the port's ARESETn, and the scratchpad's port is reset
       with it (integration notes). The testbench's memory model resets with
       it.
     - testbench reset_traffic run, with a core reset inside a write and a
       read burst and the first access after it (passes)
   * - R5
     - Output budgets charged with the clock insertion. Counted from the clock
       pin, a ring output register that the clock reaches 300 ps late has
       714 - 360 - 300 = 54 ps for its clock-to-output and path.
     - serious
     - Budgets count from the mean clock arrival at the registers, with the
       port registers within the port skew bar.
     - sign-off timing at the top, port budgets and port skew at SS and FF
       (pass, run s004)
   * - R6
     - Chip M7 tracks over the monitor. Every third M7 track is the chip's, but
       no signal wire may cross the monitor. M7 is vertical and M8 and M9 carry
       power, so about 125 reserved tracks are cut over 18 um.
     - serious
     - None inside the tile, because two requirements conflict. The abstract
       carries an M7 blockage over the monitor and the integration notes list
       the cut tracks.
     - own check of free M7 tracks and of wires over the monitor on the
       routed top (passes, run r029); the blockage in the tile abstract is
       written by the views stage and was not checked by a script
   * - R7
     - Send queue bank conflict. In a ring pass the queue holds about 116
       flits and is never empty, so the lanes' write and the tx read meet in
       one bank at every even occupancy, and each lost cycle is a bubble that
       travels around the ring.
     - minor
     - The staging rule. The read wins and the write waits in a 512-bit hold
       register.
     - Murphi issue model and the testbench workload run with
       ``ring_gbps`` at 89.6 (both pass)
   * - R8
     - SRAM timing at SS understated. The typical-only views with sign-off's
       10% give 240 ps clock-to-output, while the kit's flops slow 1.47 times
       from typical to SS, which suggests about 320 ps.
     - minor
     - The flow derates the SRAM arcs by 1.5 late at SS and 0.7 early at FF,
       and figures on these views are marked as estimates.
     - routed timing with the derates and sign-off timing at SS and FF
       (runs s003, s004; figures on SRAM paths are estimates)
   * - R9
     - ``VDD_MON`` drop. One via stack from M8 to M4 is about 46 ohm, and
       1.9 mA drops 88 mV, 14% of the supply.
     - minor
     - At least seven cuts at every via level (drawn for fourteen, 6.3 mV),
       and straps sized to the 2%.
     - sign-off IR on ``VDD_MON`` at the top: 0.27% (run r029)
   * - C1
     - Restarting a group after a link loss mixes old flits into new chunks.
       The west tile resets during chunk 5, our tile stops, and software
       restarts the group. The old flits still in our receive buffer, send
       queue and lanes are taken as the first flits of the new chunk 0.
     - serious
     - Any stop empties the receive buffer, the send queue, the staging banks
       and the W stations, holds ``rx_ready`` and ``tx_active`` low until
       restart, and the drop spreads around the ring.
     - testbench linkloss run (passes), Murphi link model
   * - C2
     - A neighbor reset between two chunks raised no error. The west tile
       resets after chunk 3 and before chunk 4. Only a drop inside a chunk was
       an error, so our tile waited for credits and went on, while the
       neighbor restarted and sent chunk 0 where chunk 4 was due, with a good
       CRC.
     - serious
     - Any link drop while a group is active stops the tile, and the receive
       header check compares the chunk number.
     - testbench linkloss run (passes), Murphi link model
   * - C3
     - Ring budgets against the clock offset between tiles. With the rx group
       at 260 ps and the tx group at 320 ps, the 60 ps between one tile's tx
       registers and the next tile's rx registers was in neither tile's check.
     - serious
     - Every port budget counts from the tile's one common mean clock
       arrival, and both groups are held within the 30 ps port skew bar at
       each corner.
     - sign-off port skew at the top (passes, run s004); a flat timing run
       of two adjoining tiles has not been run

R3's first fix, completing an interrupted chunk with zero flits, is superseded
by C1's stop-and-flush rule. Zero filling kept one link framed, but the flits
that were already in the receive buffer, the send queue and the lanes when the
link dropped still belonged to the broken run, and after a restart they mixed
into the new chunks. It also left a reset between chunks unseen (C2). Stopping
every tile and emptying every buffer removes the old flits where they are, and
the restarted group begins framed at chunk 0 in every tile.

Several cases were worked through without finding a fault: the staging bank
rule with one hold register, latency of 12 and 14 cycles against 16, the
throttle stop in 4 cycles, the outline area (with no slack in the south
strip), the SRAM fit, the pin counts, the 12 um channels, the monitor distance,
the IR split, the registered partition boundaries, 127 descriptors of a 64-tile
all-reduce in the 128-entry queue, and the CRC's zero remainder.

The results named in the last column come from the protocol models
(``make model``), the testbench at commit f453d1a and later, and the runs
recorded in ``runs/``. The two-tile flat timing run of C3 is the one entry
that has not been run.

Clock gating plan of release 2.1
--------------------------------

The power plan of release 2.1 (doc/power.rst) was reviewed in one round
before its RTL, with only the statement of work, the plan and the design's
specification, in the same way. P1 to P6 are its findings; the plan and the
gates in the RTL carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - id
     - finding and failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - P1
     - Gated groups named after output registers take in flops that the
       enable does not cover. With the tx output register gated by a send,
       ``tx_valid`` stays high after the last send, so the east neighbor takes
       the flit twice, and it stays high, or unknown from a four-state start,
       through a core reset. A receive CRC preset on link loss behind a gate
       opened only by an accepted flit keeps the old remainder, and the
       restarted chunk fails its CRC in every tile downstream.
     - serious
     - Gated groups hold data and header registers only; valids, pointers,
       counters and state stay on the free clock. A gated register with a
       reset or clear of its own has that term in its enable (receive and
       send CRC, W strobes). Each gate has an assertion written from its
       registers' own load condition, or from their reader.
     - the twelve bench runs at both periods with the gates' assertions,
       four-state too (reset runs, link loss, mid-chunk resets); the
       four-state reset check; each assertion form seen to fire on a
       narrowed enable
   * - P2
     - Enables that land on gates early in the tree. A gate serving a strip
       of registers, or taking its enable from a partition input or a top
       port, loses 170 to 250 ps of its enable's budget; the link's send
       input from the lanes' valid fails for any gate setup at 250 ps.
     - serious
     - One gate per 128-bit slice for groups that span the lanes; a
       registered superset for enables behind the issue decision; no gate
       enabled from a pin. The first layout of the gates (r064) still
       showed the hazard: the tree builder put every gate 90 to 160 ps
       ahead of its registers, and the gates enabled from pins missed by up
       to 43 ps at the partitions and 32 ps at the top. Those registers went
       back to the free clock, and each W FIFO has one gate, opened by a
       register-fed ``write_open`` while a write burst is requested or owes
       beats (r064 to r069).
     - sign-off's clock-gating checks at SS at every level (s028 to s030),
       and flat timing
   * - P3
     - The test mode and scan enable trees are not planned, while more than
       60 new gate test pins join ``test_mode`` at the top alone.
     - minor
     - The flow builds and repairs both trees for slew in the clock, route
       and eco stages, with their case analysis lifted (flow/lib/case_trees.tcl).
     - the flow's tree report at every level; sign-off's slew check
   * - P4
     - The plan's table names no enable signal for several groups, gives no
       gate counts, and gives the W FIFO 14 entries where the specification
       has 16.
     - minor
     - The table gives every gate with its registers, flop count and enable;
       a lane's 16 W entries are the FIFO's 14 and the two presented
       registers.
     - doc/power.rst, gate table
   * - P5
     - A mutant that widens a gate's enable, or drops a register's own load
       condition behind an exact gate, changes no output, so no test kills it.
     - minor
     - None needed. Sign-off's mutant analysis reads the RTL without
       assertions and replaces a mutant that changes no output, so such
       mutants are proved or set aside, not counted as survivors, where its
       prover can model the level.
     - sign-off's mutants at every level
   * - P6
     - The gates change what data pins show between transfers and after
       reset, which the interface specification does not say.
     - minor
     - The interface specification says after the port table that a data
       pin carries meaning only while its valid is high, and may change or
       be unknown in between and after a reset. The power plan gives each
       pin: ``tx_header`` and ``tx_data`` load in every cycle, ``axi_wdata``
       and ``axi_wstrb`` switch between two presented registers with each
       beat taken, the issue bus loads in every cycle of a step record, the
       lanes' operand data follow ``axi_rdata``, their send and store data
       load with every sum, and ``wr_req_block`` follows the issue stage
       while no write request waits.
     - doc/interface.rst; the four-state reset check, whose list of control
       outputs holds no data pin
