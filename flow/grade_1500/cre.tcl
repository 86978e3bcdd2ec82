# cre at 666 ps

# floorplan
# Each lane's stations go to the region below that lane: spread over the
# centre column and the edge channels, the write stations missed 666 ps by
# 56 ps between their read pointer and presented data (r048).
set station_names {^u_axi\.g_lane\\?\[(\d)\\?\]\.u_(read|write)_station\.}
