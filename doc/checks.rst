Own checks
==========

Sign-off judges timing, electrical rules, IR drop, DRC, LVS and the routing
rules of every level. A few targets of the specification are not among its
checks, so we measure them with three short scripts of our own. They live in
``scripts/`` and are run by the make targets in ``scripts/checks.mk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it runs
   * - ``make check-floorplan BLOCK=cre_lane STAGE=place``
     - the floorplan check of one level (``cre_lane``, ``cre_link`` or ``cre``)
   * - ``make check-floorplan-all STAGE=final``
     - the floorplan check of every level
   * - ``make check-slvt STAGE=final``
     - the SLVT share over four lanes, the link and the top
   * - ``make check-xprop``
     - the four-state reset simulation of the top RTL
   * - ``make checks-selftest``
     - every check on its good and bad cases in ``tests/cases/``
   * - ``make eco-top-same``
     - release 1.1's top DEF, netlists and parasitics against release
       1.0's, byte for byte (``eco/eco.mk``)
   * - ``make eco-top-same-selftest``
     - that check on two different DEFs and on a missing file, both of
       which must fail
   * - ``make top-fill STAGE=final``
     - the top's own cells over its rows in the south strip, the channel
       below the lanes and the centre column (a figure, no pass or fail)
   * - ``make metal-masks-selftest``
     - the metal-only run's mask comparison (``scripts/mask_diff.py``) on
       release 1.0's lane against the same lane with spares, which must fail

``STAGE`` is ``place`` (the default) or ``final`` and picks the DEF under
``build/BLOCK/STAGE/``. With ``BUILD=build/r1.1`` or ``build/r1.2`` the
checks read that release's build tree, and ``XPROP_RTL`` names the RTL folder of the four-state
reset check (release 1.1's patched copy is ``build/r1.1/rtl``). Every check prints one line per item with ``PASS``,
``FAIL`` or ``NOT CHECKED`` and the measured figure, and exits nonzero on any
failure. A check that cannot run fails too, for example on a missing file, a
DEF without a die area or a LEF without the macro that the DEF places.

Floorplan check
---------------

``check_floorplan.py`` reads the level's DEF with the kit's technology and cell
LEFs, the SRAM LEFs, the monitor LEF and the partitions' abstracts. At the top
it also reads the partitions' DEFs of the same stage to measure their
utilization.

.. list-table::
   :header-rows: 1
   :widths: 20 12 40 28

   * - item
     - level
     - measured
     - limit
   * - utilization
     - partitions
     - cells, taps and macros over the core (the rows' extent), fill and
       decap left out
     - at most 64% in a lane, 62% in the link
   * - channels
     - top
     - gaps L0 to L1, L2 to L3 and from each lane to the link, from the
       placed instances and their abstracts
     - 0 to 12 um
   * - partition turn
     - top
     - each partition placed N or FN, so that its north edge stays north
     - none turned
   * - monitor distance
     - top
     - from the monitor's centre to the centre of the four lanes' extent
     - at most 40 um
   * - monitor keep-out
     - top
     - standard cells (taps and end caps too) that overlap the monitor's
       outline grown by 4 um
     - none
   * - monitor blockage
     - top, placed
     - whether every signal layer up to M7 is closed over the monitor by its
       own obstructions, its pins or a routing blockage
     - no opening
   * - wires over monitor
     - top, final
     - signal wires and vias that overlap the monitor, apart from those of
       its own nets within 0.2 um of its pins
     - none
   * - M7 track grid
     - top
     - router tracks of M7 that fall on the chip's tracks
     - none
   * - M7 wires
     - top, final
     - signal wires and vias on M7 that overlap a chip track
     - none
   * - pin sides
     - all
     - the die edge that each pin touches
     - see below
   * - SRAM orientation
     - partitions
     - the edge with the SRAM's signal pins, taken from its LEF and turned
       by its DEF orientation, against the mean position of the cells on its
       nets
     - the cells lie beyond the pin edge
   * - pin layers, layer setting
     - all
     - layers of the placed pins, and the top of ``signal_layers`` in
       ``flow/BLOCK/setup.tcl``
     - M6 in a partition, M7 at the top

The chip's M7 tracks are every third track of the kit's 64 nm grid, counted
from the grid's first track, so they lie at x = 0.144 + 0.192 n um. The flow
leaves these tracks out of the router's grid, and the check reads them back
from the DEF. Note that the monitor's M7 blockage covers about 125 of them,
which the integration notes record as a conflict between two requirements.

Pin sides are checked by name.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - level
     - pins
     - edge
   * - ``cre``
     - ``rx_``
     - west
   * - ``cre``
     - ``tx_``
     - east
   * - ``cre``
     - ``axi_``
     - south
   * - ``cre``
     - ``reg_``, ``core_clk``, ``core_rst_n``, ``scan_``, ``test_mode``
     - north
   * - ``cre_link``
     - ``rx_`` and ``tx_``
     - west and east
   * - ``cre_link``
     - ``issue_``, ``send_`` (to the lanes)
     - south
   * - ``cre_lane``
     - ``issue_``, ``send_`` (to the link)
     - north
   * - ``cre_lane``
     - ``operand_``, ``store_`` (to the stations)
     - south

At the top every signal pin must match a rule, while a partition's other pins
may sit anywhere.

A placed DEF has no wires, so the wire items print ``NOT CHECKED`` in the
``place`` stage, and the monitor is then judged by its blockages instead. In
the ``final`` stage a DEF without routed nets fails. The layers of routed
wires are not measured here, because sign-off's routing check already holds
every signal net to the level's top layer.

Limits of the method: a gap under two pitches between obstructions over the
monitor counts as closed, since no wire fits there with its spacing. Vias are
taken as squares of the layer's wire width. The SRAM rule uses the mean of the
cells on each net, so a net with a very wide spread (the clock) weighs as much
as any other.

SLVT share
----------

``check_slvt.py`` counts the kit's standard cells (names ending ``_R``, ``_L``
or ``_SL``) in each DEF or Verilog netlist given, without taps, fill and
decap. The share of ``_SL`` cells must be at most 32%, in each file and over
the whole engine. A file given as ``FILE*4`` counts four times, as the lane
does.

Four-state reset check
----------------------

``xprop_tb.sv`` instantiates the top ``cre`` with all registers and memories
unknown at the start. It compiles the RTL (the package first), the monitor
and SRAM models, and the kit's sequential cell models for the reset
synchronizer and the clock gate. Both clocks run (``core_clk`` at 714 ps,
``reg_clk`` at 5 ns), all inputs are held at idle values, and the resets are
held for their minimum lengths from the interface specification: 64
``core_clk`` cycles for ``core_rst_n``, which covers its 8 ``reg_clk`` cycles,
and 8 ``reg_clk`` cycles for ``reg_rst_n``. Starting 2 cycles after the later
release, the harness samples every control output on each falling edge of
``core_clk`` for 400 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outputs
     - rule
   * - ``rx_credit``, ``rx_ready``, ``tx_valid``, ``tx_active``,
       ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``,
       ``axi_rready``, ``axi_bready``, ``reg_out_valid``, ``reg_irq``
     - 0 or 1 in every sample
   * - ``tx_header``, ``tx_data``, AR and AW fields, ``axi_wstrb``,
       ``reg_out_data``
     - known while their valid is high, free otherwise

An unknown sample is reported with ``$error`` and fails the run, and the make
target also wants the final ``xprop: PASS`` line. The simulator's command line
comes from the tools' make include as ``SIM4``, so the check fails at once if
it is not set. The harness only covers reset with idle inputs. Traffic during
and after reset is the testbench's job.

Self-test
---------

``make checks-selftest`` runs each check on a good case, which must pass, and
on a bad case, which must fail with the items that the case was edited to
break. It stops at the first case that does otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - bad case
     - edited to fail
   * - ``floorplan_lane_bad.def``, ``floorplan_settings_bad.tcl``
     - four SRAMs (utilization 94%), the SRAM turned with its pins to the die
       edge, ``store_valid`` on the north edge, two pins on M7, signal layers
       up to M8
   * - ``floorplan_top_bad.def``, placed
     - a 14 um channel from L0 to L1, the monitor 59 um from the lanes'
       centre with a cell in its keep-out and no blockage over it on M5 to
       M7, the full M7 track grid, ``tx_valid`` on the west edge
   * - ``floorplan_top_bad.def``, final
     - as above, with a signal wire across the monitor and one on a chip M7
       track
   * - a DEF that does not exist
     - cannot run
   * - ``slvt_bad.v``
     - three SLVT cells of eight (37.5%)
   * - ``xprop_unreset_cre.sv``
     - a stand-in ``cre`` whose ``rx_credit`` flop has no reset
