# cre_lane settings by stage

# floorplan
set utilization 0.64
# Taps, port buffers, the clock tree and hold buffers grew the cell area by
# 11.5% from the floorplan to the routed lane (r019). The target holds for
# the routed lane.
set placement_growth 1.12
# From the synthesized netlist to the routed lane, scan flops included (r035)
set routed_growth 1.236
set macro_halo 1.08
set tap_distance 25

# routing, M1 to M6
set signal_layers M2-M6

# scan: four chains
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
set synchronizer_first_stages *.first*

# placement
set place_density 0.70

# repair behind the tree and on routes
set setup_margin 5
set hold_margin 10
# Sign-off read the routed lane's hold 2 ps worse on a scan input than the
# router's extraction (s007), and flat timing reads hold inside a block up
# to 1 ps worse (r030).
set eco_hold_margin 5

# routing
set route_adjustment 0.25
set route_repair_design 1
