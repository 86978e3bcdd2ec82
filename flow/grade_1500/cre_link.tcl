# cre_link at 666 ps

# floorplan
# The grade keeps release 1.2's link outline, 352.080 x 67.500 um.
set partition_height 67.500
