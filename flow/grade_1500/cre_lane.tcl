# cre_lane at 666 ps

# floorplan
# The grade keeps release 1.2's lane outline, 73.872 x 130.680 um.
set partition_height 130.680
