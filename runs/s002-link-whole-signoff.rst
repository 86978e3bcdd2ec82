s002: first whole sign-off run of the routed link partition
===========================================================

We ran ``signoff run signoff/cre_link.toml`` on the link as routed from the
sequencer RTL, before the two reset fixes of commit f4fbc94. The excerpt is
in ``runs/signoff/cre_link_whole_1.txt``. The run is not clean: the flow
rebuilt the link's final layout (23:33) while the run was reading it, so the
GDS that the decks read was not the database that the layout checks read.

What it showed:

* The bench did not pass (a register access before the register node was
  armed, fixed in f4fbc94), so coverage, mutants, gate simulation, power and
  IR could not run.
* ``structure``: ``send_valid[0:2]`` and ``test_mode`` have no load. They are
  listed under ``[[allow]]`` with their reasons.
* ``slack``: setup at SS missed by 15.5 ps, 26 of 19,992 endpoints, 104 ps
  in all, from the lanes' ``send_data`` inputs to ``u_tx.lane_in_data``. The
  flow had reported +1.9 ps, because it times the ports against the clock
  before the tree is balanced to the mean arrival that sign-off uses.
* ``rtl``: the final netlist was older than the RTL in the tree.
* ``lvs`` and ``drc``: 1,092,366 cells and 1,385,231 wires of the database
  missing from the GDS, the mismatch described above.
* Every other layout and timing check found nothing of its own and failed
  only on pending rows that listed it for all levels.

What follows: a clean rerun once the layout stops moving; the input paths
from the lanes are the first timing work of the link.
