r006 to r008: clock tree, routing and GDS of the lane
=====================================================

The lane's clock stage builds one balanced tree for ``core_clk`` on M5 wire
values (``set_wire_rc -clock -layer M5``) from BUFx12, BUFx8 and BUFx4 in
LVT, with a skew limit of 20 ps. Setup and hold are then repaired in one
session with two scenes, SS and FF, each reading the SDC in a mode of its
own, so that each corner gets its own SRAM derates.

In r006 the four staging SRAMs stayed on the clock source net while the tree
was built. The query for their clock pins used the property ``is_macro``,
which the layout tool does not set, and it matched nothing::

    (the query for the SRAM clock pins kept nothing; the lines are in tools/log_excerpts.rst, r006)

The tree therefore left the SRAMs clocked straight from the port, 190 ps
ahead of the registers. We now find them with ``is_memory``, take their clock
pins off before the tree and hang each one on the nearest leaf net after it.
The first try put SRAM 0 on a leaf behind an adder's clock gate, so leaves
that pass anything but buffers and inverters on the way up are skipped::

    clock: u_staging.u_staging_ram\[0\].u_macro on clknet_leaf_32_core_clk, driver 33.2 um off
    clock: u_staging.u_staging_ram\[3\].u_macro on clknet_leaf_15_core_clk, driver 6.2 um off

With the SRAMs on the tree, their inputs miss hold at the fast corner by up
to 44 ps (the kit's SRAM asks for 50 ps of hold). Hold repair added 1,763
buffers, most on the write data, and the worst setup path is now a write
data bit into SRAM 1 through four of them (+5.8 ps at SS). The tree itself
measured 182.6 to 195.5 ps of latency with 12.9 ps of skew.

Global routing ended without overflow (one track after the first extra
round, none after the second), and detailed routing ended with no marker
after six rounds. On extracted wires the lane meets setup by 16.7 ps and hold
by 11.8 ps over both corners. The ECO stage had nothing to repair.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold cells
     - overflow
     - router markers
     - design area (um2)
   * - r006
     - clock
     - +25.5
     - +10.0
     - 869
     - not run
     - not run
     - 6,014
   * - r007
     - clock
     - +5.8
     - +10.0
     - 1,763
     - not run
     - not run
     - 6,080
   * - r008
     - final
     - +16.7
     - +11.8
     - 1,763
     - 0
     - 0
     - 6,122

Each stage took under 20 s at ``THREADS=4`` (clock 14 s, route 18 s, final
with GDS 9 s). The final netlist is equivalent to the RTL with ``scan_en``
and ``test_mode`` held at 0 and the scan outputs taken off. The views (LEF,
GDS and Liberty at SS, TT and FF, each corner in its own session, from the
SDC without ``set_driving_cell``) are in ``build/cre_lane/views/``.

Not run: sign-off, so clock slew, port skew, IR drop, DRC and LVS are not
judged yet. The kit's SRAM has a typical view only, so every figure on an
SRAM path is an estimate. ASAP7 has one set of extraction rules, so the SS
and FF parasitics are the same extraction.
