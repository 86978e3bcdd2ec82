r039 to r042: the functional ECO of release 1.1 on the routed lane
=================================================================

Release 1.1 changes 40 registers of ``cre_lane`` (``shift_1`` of each
adder, zero on a pass element). We made the change as an ECO on the routed
lane of release 1.0 (``make eco``), which the base build rebuilt from the
committed files: the lane, link and top DEFs came out equal byte for byte to
those of the CI build of commit 3491b4b. Four runs decided how the stage
finds and places the patch. All ran with 4 threads on the same base build.

r039: cones copied from the new netlist
---------------------------------------

The first patch copied each changed register's fan-in cone from the netlist
of the patched RTL, cut where a net matched a net of the routed lane. The
synthesizer had merged the pass select deep into the exponent compare, so
the copy took 105 gates (many of them inverters on complement matches) and
left 63 old gates driving nothing, which were removed. After the detailed
route of the 272 touched nets the router's extraction read::

    Routed: setup slack -99.258, total -1320.858, hold slack 10.121

Routed repair closed it to +1.8 ps, with 120 cells added, 63 removed, 44
resized and 8 moved, far more change than the function needed.

Fix: before copying a cone, look for a single two-input gate of the
register's old D net and another net of the lane that gives the new values.

r040: one AND gate a register
-----------------------------

All 40 registers took one AND of the old D net with the inverted pass
select, 40 cells in all. Setup still read -81.3 ps after routing. The path
report showed the cause: the gate sat far from its register, so both its
input and output wires carried 9.7 fF::

    _25354_/Y (NAND2x1)   cap 9.7  slew 157.7  delay 82.9
    eco11_24/Y (AND2x2)   cap 9.7  slew  84.4  delay 93.9
    g_adder[4].u_add.shift_1[3]$_DFF_P_/D     slack -81.3

Each new gate had been placed at the middle of every cell on its nets, and
the select reaches about 40 cells spread over the adder.

Fix: the start place counts only nets of three pins or fewer (the old D
driver and the register), and a wide net only when a gate has no other.

r041: gates beside their registers
----------------------------------

40 cells added, none removed, resized or moved, 81 nets rerouted, no router
marker, no repair needed. Setup fell from +57.0 to +26.4 ps. The new worst
path went through the select's root, ``_23460_/Y``, which now drove all 40
new gates besides its buffer (41 loads, 263 ps of slew). Sign-off's whole
run of this layout passed at +35.6 ps.

Fix: of the nets that fit as the gate's other input (the select's root and
the buffered copies below it), take the one whose driver stands nearest the
register, then the least loaded.

r042: the released ECO
----------------------

The gates now tap three nets of the select's tree (20, 15 and 5 gates). 40
cells added, none removed, resized or moved, 83 nets rerouted, no router
marker, no repair. The worst setup path is the patched shift path itself,
one AND gate (31 ps at SS) longer than in release 1.0.

.. list-table::
   :header-rows: 1

   * - run
     - cells added
     - removed, resized, moved
     - nets rerouted
     - setup after routing
     - setup after repair
     - hold
   * - release 1.0
     - 
     - 
     - 
     - +57.0 ps
     - 
     - +10.1 ps
   * - r039
     - 120
     - 63, 44, 8
     - 272 touched
     - -99.3 ps
     - +1.8 ps
     - +10.1 ps
   * - r040
     - 56
     - 0, 61, 8
     - 81 touched
     - -81.3 ps
     - repaired
     - +10.1 ps
   * - r041
     - 40
     - 0, 0, 0
     - 81
     - +26.4 ps
     - not needed
     - +10.1 ps
   * - r042
     - 40
     - 0, 0, 0
     - 83
     - +27.6 ps
     - not needed
     - +10.1 ps

Slack is the flow's at SS with extracted wires, hold at FF. Sign-off read
r042 at +36.7 ps setup and +9.9 ps hold (run s011). The slack of r040 after
repair was not read before the next run replaced it.

The patched lane is proved equal to release 1.1's RTL (``make eco-equiv``,
exit 0). As a look at the proof without the patch, release 1.0's routed lane
against release 1.1's RTL ended undecided (exit 2) after 1258 s.
