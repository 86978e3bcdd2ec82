# cre_link at 666 ps

# floorplan
# The grade keeps release 1.2's link outline, 352.080 x 67.500 um.
# Its pins stay where release 1.2 has them too; placed by the grade's
# netlist, most of them moved (r059).
set pin_places $flow/grade_1500/cre_link_pins.tcl
set partition_height 67.500

# repair behind the tree and on routes
# The ring outputs end at +3.5 to +4.5 ps with a 5 ps aim (r053, r054), and
# sign-off read the link 2.1 ps under the flow at 714 ps (s016).
set setup_margin 12
set eco_setup_margin 12

# The ring outputs leave registers that the tree clocks 40 to 57 ps after
# the mean, over wires of about 100 um to the east edge, and ended between
# -2.9 and +8.2 ps from run to run (r053 to r056). Behind the tree their
# repair aims 20 ps inside the budget, as the top's aims inside its own.
# With release 1.2's pins one output still ended 0.9 ps short of a 440 ps
# budget while the top read it +11.2 ps against the tile's 360 ps (r060),
# so the budget is 435 ps and the aim stays at 455 ps.
proc block_constraints {corner} {
  if {!$::clock_tree_built || $::stage eq "final" || $corner ne "slow"} {
    return
  }
  set_output_delay {*}$::core_outside -max [expr {$::ring_output_budget + 20}] $::ring_outputs
}

# routing
# The tree is built with M5 wires and met its 20 ps skew there (12.9 ps in
# the link), but routed on M2 to M6 its registers lay 46 to 60 ps apart, and
# the ring output and CRC paths that start at late registers set the level's
# slack (r056, r057). Clock wires stay on M5 and M6, which took the ring
# outputs from +2.1 to +8.7 ps (r058).
set clock_layers M5-M6

# routed repair
# The rx CRC paths still end at +2.8 ps, between registers that the tree
# clocks 40 ps apart (r058). Cells of paths that end within 15 ps of their
# clock take their SLVT twin, which has the same footprint, so the wires
# stay: 220 cells gave +10.9 ps on that layout.
proc block_eco {} {
  source $::flow/lib/vt_swap.tcl
  swap_to_slvt 15 4
}
