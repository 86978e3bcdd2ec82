# cre at 666 ps

# floorplan
# Each lane's stations go to the region below that lane: spread over the
# centre column and the edge channels, the write stations missed 666 ps by
# 56 ps between their read pointer and presented data (r048).
set station_names {^u_axi\.g_lane\\?\[(\d)\\?\]\.u_(read|write)_station\.}

# repair behind the tree
# The ring outputs leave the link through one port buffer with 3 ps to
# spare at the flow, and sign-off read the top 6.6 ps under the flow at
# 714 ps (s016), so their repair aims 20 ps inside the tile's budget.
set ring_output_margin 20
# At 666 ps the lane-to-link crossings and the ring outputs sit within a few
# picoseconds of zero from run to run (r053, r054), so the top's repair aims
# 15 ps high.
set setup_margin 15
set eco_setup_margin 15

# routed repair
# Cells of paths that end within 15 ps of their clock take their SLVT twin,
# which has the same footprint, so the wires stay (r059).
proc block_eco {} {
  source $::flow/lib/vt_swap.tcl
  swap_to_slvt 15 4
}

# The top's pins stay where release 1.2 has them; placed by the grade's
# netlist, 2,375 of them moved and sign-off's [frozen] check failed (s019).
set pin_places $flow/grade_1500/cre_pins.tcl
