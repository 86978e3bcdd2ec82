r063: the link's scan enable tree at 666 ps
===========================================

Release 2.0's link failed sign-off's electrical check on run r061 (s019)::

    fail slew/func/SS: 11 pins over; worst rebuffer2457/A 0.3602 ns (at most 0.32)

The eleven pins are one net of the scan enable tree: ``rebuffer2584``, an
``INVx1_ASAP7_75t_R`` placed at (310, 24) um, drives ten inverters and
buffers of the tree over 8.7 fF of wire, 19.7 to 24.0 fF in all. Case
analysis holds ``scan_en`` and ``test_mode`` constant in both modes, so the
flow's timing gave the net no slew and no repair saw it. Run r062 repaired
it with the case analysis lifted, which reworked other nets too and moved
the rx views 38 ps; it was taken back.

A probe of r061's final database on its slow parasitics, with the case
analysis lifted, read the net at 371 to 373 ps in the layout tool (sign-off
read 360 ps). With the driver's SLVT twin the net read 268 ps, with its LVT
twin 306 ps.

Change (flow, link of the grade): after the eco stage's SLVT swap, the
procedure ``swap_case_tree_slew`` lifts the case analysis in every mode of
the stage, walks the trees of ``scan_en`` and ``test_mode`` through their
buffers and inverters (622 nets), gives each driver whose net ends over
290 ps its SLVT twin, and sets the case analysis again. The SLVT twin has the
same footprint, so no wire changes. A net still over 320 ps after the swap
stops the stage.

A first build found nothing to swap: the eco stage has a scene and a mode a
corner, and lifting the case analysis in the current mode alone left the
slow scene constant (worst 184.2 ps, the fast corner's). The procedure now
lifts and restores it in each mode.

Result of the second build (4 threads)::

    case tree slew: rebuffer11207 INVx1_ASAP7_75t_R -> SLVT, 315.4 ps
    case tree slew: rebuffer2584 INVx1_ASAP7_75t_R -> SLVT, 372.7 ps
    case tree slew: 622 nets, 2 cells swapped, worst 288.2 ps (limit 320.0 ps)

The final DEF differs from r061's in those two cell masters alone. Setup
+5.4 ps and hold +9.1 ps in the flow, as r061. The link's views (LEF and the
Liberty models at SS, TT and FF) came out equal byte for byte to r061's, so
the top was not built again and stays r061's.

Sign-off's electrical check alone on this layout then failed only on the two
pending rows that no longer matched anything::

    fail pending/slew/func/SS: nothing fails under the pending row cre_link_1500:electrical:slew/func/SS: remove the row

and the rows were removed.

The check of the procedure was seen to fail once: run on the final database
with a 200 ps limit and a 190 ps aim, it swapped eight drivers, read
268.5 ps, and stopped with ``FLOW ERROR: case tree slew: 268.5 ps over the
200.0 ps limit after the swap``.

Run again without the rows::

    PASS  electrical   13 of 13 items passed, 155 s
