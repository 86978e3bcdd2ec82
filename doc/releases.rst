Releases
========

A release is the layout of one commit, signed off at every level. Release
1.0 is the design as it was frozen and closed. Release 1.1 is the same layout
with one functional ECO in ``cre_lane``, made on the routed lane of release
1.0 rather than by running the flow again. Release 1.2 is release 1.1 with
spare cells at every level, for metal-only fixes (doc/spares.rst). Release
2.0 is the 1.50 GHz speed grade: release 1.1's function built afresh at a
666 ps period in release 1.2's outline and pins (doc/grade_1500.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - release
     - files signed off
     - change
     - sign-off runs
   * - 1.0
     - commit 3491b4b
     - the design as closed
     - s009 (``cre_lane``, ``cre_link``), s010 (``cre``), ``--release``
   * - 1.1
     - commit ea9c4e9
     - functional ECO of ``cre_lane``: a pass element registers an align
       shift of zero
     - s013, a ``make signoff`` of a clean checkout (``cre_lane_eco``,
       ``cre_link``, ``cre_eco``), and the release runs s014
   * - 1.2
     - commit e9efda9
     - spare cells at every level, inserted on release 1.1's routed
       databases; the RTL does not change
     - s016 (``cre_lane_spares``, ``cre_link_spares``, ``cre_spares``, and
       the metal-only run ``cre_lane_metal``), s017, a ``make signoff`` of a
       clean checkout
   * - 2.0
     - commit b3dc678 (layouts of commit a4c9c75)
     - the 1.50 GHz grade, built afresh from release 1.1's RTL at 666 ps
       with the stations held below their lanes and release 1.2's spare plan
       placed with the logic
     - ``cre_lane_1500``, ``cre_link_1500``, ``cre_1500`` (runs in the
       README and ``runs/``)
   * - 2.1
     - the commit that the README names
     - power recovery of the 1.50 GHz grade: clock gates on the register
       groups that load only now and then (``eco/2.1/rtl.patch`` on release
       1.1's RTL, doc/power.rst), built afresh at 666 ps in release 2.0's
       outline and pins, with the scan enable and test mode trees repaired
       in the flow and the trees built without skew on purpose
     - ``cre_lane_lp``, ``cre_link_lp``, ``cre_lp``, and the idle power runs
       of ``*_lp_idle`` (runs in the README and ``runs/``)
   * - 2.2
     - the commit that the README names
     - the interface specification corrected where it was false of the
       design and completed where it was open, with the data pins between
       transfers in the power plan and the design review; no RTL, flow or
       layout change
     - none of its own: its RTL and layouts are release 2.1's, signed off
       by that release's runs
   * - 2.3
     - the commit that the README names
     - release 2.1 with two RTL mends (``eco/2.3/rtl.patch``): a group's
       retire waits on a link loss, so a group either ends or is abandoned,
       and a burst with a new AXI ID waits until every burst of the old ID
       on its channel is answered, each response checked against its own
       burst's ID; the hand-off SDCs written with the signed-off budgets.
       Built afresh with release 2.1's settings, outline and pins
     - ``cre_lane_fix``, ``cre_link_fix``, ``cre_fix``, and the idle power
       runs of ``*_fix_idle`` (runs in the README and ``runs/``)
   * - 2.4
     - the commit that the README names
     - release 2.3's RTL and layouts, offered at 1.40 GHz as well as at
       1.50 GHz: signed off at 714 ps against the specification's own
       limits, with hand-off SDCs and timing model at that period; nothing
       is laid out again
     - ``cre_lane_fix_1400``, ``cre_link_fix_1400``, ``cre_fix_1400``
       (runs in the README and ``runs/``), and at 666 ps release 2.3's
       runs on the same layouts

Rebuilding a release
--------------------

The RTL in ``rtl/`` stays exactly as release 1.0 had it, and the
constraints and flow scripts build release 1.0's layout unless a speed
grade's settings are given. Release 2.0 added those settings (the period and
budgets as SDC variables, the grade's own settings in ``flow/grade_1500``);
with none given, the base DEFs came out byte for byte as before. ``make all-final`` on any later commit
therefore rebuilds release 1.0's layout, which is also the start of release
1.1's ECO. The lane, link and top DEFs of the base build of commit ea9c4e9
(run s013) are equal byte for byte to those of the CI build of commit
3491b4b. Both ran with ``THREADS=4``, which the stage hashes include.

At this commit make builds these trees:

.. code-block:: sh

   make all-final      # release 1.0, the base build in build/
   make grade          # release 2.0 in build/r2.0/
   make lp             # release 2.1 in build/r2.1/
   make fix            # releases 2.3 and 2.4 in build/r2.3/
   make signoff        # release 2.4 at 714 ps

The ECO stages of releases 1.1 and 1.2 (``eco/eco.mk``, ``eco/spares.mk``,
with ``flow/lib/functional_eco.tcl``, ``flow/lib/spares.tcl``,
``flow/lib/metal_eco.tcl`` and ``scripts/eco_patch.py``) stay in the tree,
but no later layout needs them, so they are outside the build and CI. They
run at commit 184ac1b, where ``make eco``, ``make spares``, ``make
metal-eco`` and ``make signoff RELEASE=1.0`` to ``RELEASE=2.3`` build and
sign off every release up to 2.3. The patches of ``eco/1.1``, ``eco/2.1``
and ``eco/2.3`` stay in the build, since release 2.4's RTL is ``rtl/`` with
all three.

At commit 184ac1b, ``make eco`` applies the patches of ``eco/1.1`` to a copy of ``rtl/`` in
``build/r1.1/rtl``, synthesizes the lane from it with the base settings,
runs the ECO stage on the routed lane of the base build, runs the base
flow's final stage and views on the result, and merges the top's GDS of the
base build with the new lane. ``build/r1.1`` is laid out like ``build/``, so
the base rules for flat timing, the two-tile run, the scan shift, the
hand-off views and the own checks run on it with ``BUILD=build/r1.1``.
``eco/eco.mk`` wraps them as ``make eco-flat-timing``, ``eco-two-tile``,
``eco-handoff`` and ``eco-equiv``. In that tree every layout of the base
build and of the ECO is taken as done (make's ``-o``), so no base stage is
run again there by mistake.

Release 1.1
-----------

The change
~~~~~~~~~~

In four-state simulation, release 1.0 put unknown data on ``tx_data`` and
into the stores of every STORE and STORE_PUT step. A pass element's other
operand is read from a staging slot that was never written, and its unknown
exponent reached the align shift amount ``shift_1`` of ``cre_fp32_add``. The
shifted mantissa is zero on a pass, so two-state simulation and silicon give
the right result, but a chip's four-state simulation of the ring would show
unknown data arriving at the east neighbour.

The patch makes ``shift_1`` zero on a pass. It changes 40 registers, five in
each of the eight adders of a lane, and no value at the lane's pins. The
specification (Arithmetic) and the plan (Data flow) describe the pass
element of release 1.1.

Finding the patch
~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it.
It simulates the routed netlist of release 1.0 and the netlist of the patched
RTL on the same 4,096 random values of every port and register (registers
are paired by instance name, with ``scan_en`` and ``test_mode`` held at 0).
Every register, clock gate or macro input whose values differ is a changed
sink. For each one it first looks for a single two-input gate of the sink's
old net and another net of the routed netlist that gives the new values.
For ``shift_1`` that is an AND with the inverted pass select, found for all
40 registers. Among the nets that fit, it takes the one whose driver stands
nearest the register in the routed layout, then the least loaded one.

Where no single gate fits, the sink's fan-in cone is copied from the new
netlist, and the copy stops at every net whose values match a net of the
routed netlist. Gates that then drive nothing are removed. This path was
tried first on this ECO and gave 105 new gates and 63 removed ones, with
setup missed by 99 ps (run r039). It stays in the script for patches that
one gate cannot make.

The random values only choose the patch. The proof is the equivalence check
of the patched netlist against the patched RTL (``make eco-equiv``).

The ECO stage
~~~~~~~~~~~~~

``flow/lib/functional_eco.tcl`` reads the routed lane of release 1.0 and
removes its fillers. It adds the patch's gates (named ``eco11_<n>``), places
each at the middle of the cells that share its nets of three pins or fewer,
and legalizes with every cell of release 1.0 locked. Only the nets whose
pins changed lose their wires and are routed again, and routed repair runs
only where the patch leaves slack missing or a limit broken. The base flow's
final stage then places the fillers, extracts and writes the DEF, netlist,
parasitics and GDS.

.. list-table:: The ECO of release 1.1 (runs r042, s011 and s013)
   :header-rows: 1

   * - figure
     - value
   * - registers changed
     - 40
   * - cells added
     - 40 (``AND2x2_ASAP7_75t_R``)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets rerouted
     - 83
   * - lane setup slack at SS, flow and sign-off
     - +27.6 ps and +36.7 ps (release 1.0: +57.0 ps and +65.8 ps)
   * - lane hold slack at FF
     - +10.1 ps, unchanged

The lane's worst setup path is now the patched shift path itself, one AND
gate longer than in release 1.0.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/cre_lane_eco.toml`` is the lane's configuration with the patched
RTL, the ECO's layout and a ``[frozen]`` table whose start is the routed lane
of release 1.0. It keeps the ports, pins, pin order, outline, placement and
clock tree. The patch's gates are new cells, which none of these items
counts against, so no ``except`` entry is needed. The configuration's own
goals hold the patch to 40 added cells and to no cell of release 1.0 moved,
resized or removed. Its equivalence check compares the final netlist with
the synthesized patched RTL.

``signoff/cre_eco.toml`` is the top's configuration with the patched RTL and
the new lane's views, LEF, Liberty and GDS. The top's DEF, netlists and
parasitics of release 1.1 are release 1.0's files, copied, and only its GDS
is merged again with the new lane. Sign-off takes a ``[frozen]`` start that
equals the final DEF as no start at all ("frozen.start is the final layout
itself", run s012), so the table starts from release 1.0's final netlist and
keeps the ports, netlist, clock tree and logic. ``make eco-top-same`` stands
in for the rest: it finds the DEF, netlists and parasitics equal to release
1.0's byte for byte, and fails on two different DEFs and on a missing file
(``make eco-top-same-selftest``). The lane's LEF of release 1.1 is identical
to release 1.0's, so the top needs no change.

``cre_link`` did not change, and its configuration and sign-off are release
1.0's.

Release 1.2
-----------

Release 1.2 adds spare cells to every level of release 1.1: 27 clusters in
each lane, 79 in the link and 104 in the top's own rows, 5,557 spares in the
tile. ``eco/spares.mk`` runs the spare stage (``flow/lib/spares.tcl``) on the
routed lane of release 1.1, on the base link and on the top of release 1.1,
all with the plan in ``eco/1.2/spares.tcl``, and then the base flow's final
stage and the partitions' views. Its tree ``build/r1.2`` is laid out like the
base one, and each level's ``synth`` folder there links to the release 1.1
netlist of that level, so the base rules for equivalence, flat timing, the
two-tile run, the scan shift and the hand-off run on it under make's ``-o``
(``make spares-equiv``, ``spares-flat-timing``, ``spares-two-tile``,
``spares-handoff``). doc/spares.rst gives the plan, its sizes and the
metal-only run.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Each level's configuration (``cre_lane_spares``, ``cre_link_spares``,
``cre_spares``) takes release 1.1's RTL and synthesized netlist, so its
``equiv`` check proves that the spares add no function. Each has a
``[frozen]`` table whose start is release 1.1's routed DEF of the level and
keeps the ports, pins, pin order, outline, placement, clock tree and logic.
The top's start is now release 1.1's top DEF, which differs from the final
DEF of release 1.2, so the check judges the top's placement and pins itself,
and ``make eco-top-same`` serves release 1.1 only. The spare flops and clock
gates are new registers and clock pins, which the clock tree and logic items
count, so they stand under ``except`` (``spare_*``) with that reason. The
first whole run of the lane (s015) failed on exactly these two items. The
goals hold every level to no cell of release 1.1 moved, resized or removed.

The metal-only run is signed off as ``cre_lane_metal``: release 1.1's RTL
and netlist, and a ``[frozen]`` table from release 1.0's lane with spares
that keeps ``base_layers`` (every cell and filler in its place), ports, pins,
pin order, outline and clock tree, with goals of no cell added, moved,
resized or removed.

Release 2.0
-----------

Release 2.0 is the 1.50 GHz grade. ``make grade`` runs every stage of the
base flow on every level in ``build/r2.0``, with ``GRADE=1500``: release
1.1's RTL tree (``build/r1.1/rtl``), ``CORE_PERIOD=666``, the grade's
partition budgets and settings, and release 1.2's spare plan placed with the
logic. The tree is laid out like ``build/``, so the base rules for the own
checks, flat timing, the two-tile run, the scan shift, equivalence and the
hand-off run on it (``make grade-<target>``, ``grade-equiv``,
``grade-handoff``, ``grade-bench-sim4``). doc/grade_1500.rst gives the
measure at 666 ps, the levers and the results.

Its configurations (``cre_lane_1500``, ``cre_link_1500``, ``cre_1500``)
include the grade's limits, which are each level's locked limits with
core_clk's period at 0.666 ns, and pass ``CORE_PERIOD`` and the budgets to
the SDC of each mode. The top's ``[frozen]`` table starts from release 1.2's
top DEF and keeps ports, pins, pin order and outline, so ``make signoff``
of release 2.0 builds release 1.2 first.

Release 2.0's layouts are those of commit a4c9c75. Its ``make signoff``
from a clean checkout of that commit (run s022, 138 min) gave SIGNOFF OPEN
at each level on the then locked testbench's ``reset_traffic`` run at
0.666 ns alone, a race in the bench. The bench's run file was then mended
(doc/verification.rst), the top's limits gained the grade's goal of
``bench_ring_gbps`` at least 96.0, the top's final stage came to hash the
partitions' GDS views that it merges, and the scan shift's compile was
ordered to stay within the machine's memory. Release 2.0's files are
commit b3dc678, which builds the same layouts: whole runs with ``--record``
gave SIGNOFF PASS at ``cre_lane_1500``, ``cre_link_1500`` and ``cre_1500``
(s023 to s025), and ``make signoff`` of a clean checkout of that commit
gave SIGNOFF PASS at all three and passed every own check (s026). Releases
1.0 to 1.2 pass their function checks with the mended bench at 0.714 ns,
with their recorded figures unchanged.

Release 2.1 takes release 1.1's patched tree (``build/r1.1/rtl``), applies
``eco/2.1/rtl.patch`` to a copy in ``build/r2.1/rtl`` and builds every level
afresh with ``GRADE=lp``: the grade's settings of release 2.0 and
``flow/grade_lp/``. The flow's new steps (the test trees' repair, views from
the registers, SRAM clock pins on register leaves, the tree without skew on
purpose) run only where a ``flow/grade_lp`` file asks for them, so ``make
grade`` runs release 2.0's commands as before. Its stages run again once,
since the scripts that they hash changed.

On the routed databases release 2.1 also turns SLVT cells with 60 ps of
setup slack to LVT, away from the paths that a partition's timing views
model, repairs the top's hold once more after its threshold swaps, and
gives the link's SLVT registers that launch a hold path under 8 ps their
LVT twin (``flow/lib/vt_swap.tcl``, ``eco_hold_after_edits`` in
``flow/lib/eco.tcl``; runs r076 to r079). Release 2.1's files are commit
4405c58; ``make signoff`` of a clean clone of it is run s031.

Release 2.3 applies ``eco/2.3/rtl.patch`` to a copy of release 2.1's tree
in ``build/r2.3/rtl`` and builds every level afresh with release 2.1's
settings (``make fix``, ``flow/fix.mk``). The patch changes the sequencer
and the AXI4 manager, so the lane's RTL is release 2.1's. Its layout needs
none of the earlier releases' ECO stages, but ``make signoff RELEASE=2.3``
(commit 184ac1b) builds releases 1.0 to 1.2 first, because the top's ``[frozen]`` table
compares its outline and pins with release 1.2's DEF. The hand-off of
release 2.3 writes every level's SDC with the variables of its sign-off
mode and without the flow's repair margins, and ``handoff-check`` compares
every port delay of the written files with the sign-off configuration
(``scripts/check_sdc_budgets.py``). The hand-off SDCs of releases 1.0 to
2.2 carry the top's repair margins at SS and FF, and from release 2.0 those
of the partitions fall back to the 60% split of the period (the link's ring
outputs 400 ps against 435, every input's minimum 0 against 25 ps), so they
differ from what sign-off timed.

Release 2.4
-----------

Release 2.4 is release 2.3's tree and layouts, offered at 1.40 GHz as well
as at 1.50 GHz, so that no offered release carries the group retire and
``AXI_ID`` faults. Releases 1.0 to 1.2 (1.40 GHz) and 2.0 to 2.2 (1.50 GHz)
carry both, and from 1.0 to 2.2 their hand-off SDCs differ from what
sign-off timed. None of them is offered any longer.

A layout closed at 666 ps meets 714 ps with the 48 ps that the period
gives every register-to-register path, and hold does not depend on the
period. The port budgets keep their values in picoseconds: the tile's are
the specification's at both rates, and the partitions' stay those that
release 2.3 was built to, so each partition keeps 48 ps more inside. The
configurations ``cre_lane_fix_1400``, ``cre_link_fix_1400`` and
``cre_fix_1400`` include each level's locked limits unchanged (714 ps, and
``bench_ring_gbps`` of at least 89.6 at the top) and read release 2.3's
files; the bench runs at 0.714 ns. The top's configuration has no
``[frozen]`` table, since release 2.3's sign-off already held the same DEF
to release 1.2's outline and pins, and the partitions' power in it is
their own at 714 ps. ``make signoff`` runs the three whole runs and the own
checks at 714 ps (``TIMING_PERIOD=714`` for flat timing, the two-tile run
and the hand-off's timing model), with the four-state bench at 0.714 ns.
``make fix-1400-handoff`` writes the hand-off into
``build/r2.3/handoff_1400/``: the same layout views as release 2.3's, with
SDCs written from the 714 ps configurations and checked against them, and
the timing model checked against flat timing at 714 ps.

CI builds release 2.3's layouts, which release 2.4 offers. Of releases 1.0,
2.0 and 2.1 it builds the synthesized netlists, which the outline and the
equivalence checks read, and proves them equal to their RTL. It runs the function checks of releases 2.0, 2.1 and 2.3's
configurations and of release 2.4's at 0.714 ns, and the early check of
each placed level at both rates. Releases 1.0 to 1.2 and their ECO stages
are no longer in CI.
