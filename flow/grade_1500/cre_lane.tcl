# cre_lane at 666 ps

# floorplan
# The grade keeps release 1.2's lane outline, 73.872 x 130.680 um.
# Its pins stay where release 1.2 has them too; placed by the grade's
# netlist, most of them moved (r059).
set pin_places $flow/grade_1500/cre_lane_pins.tcl
set partition_height 130.680
