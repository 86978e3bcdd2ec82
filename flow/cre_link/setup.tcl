# cre_link settings by stage

# floorplan
set utilization 0.62
set macro_halo 1.08
set tap_distance 25
set sram_column 12.96
set tx_zone 25.92

# routing, M1 to M6
set signal_layers M2-M6

# scan: four chains
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
set synchronizer_first_stages *.first*

# placement
set place_density 0.68

# repair behind the tree and on routes
set setup_margin 5
set hold_margin 10

# routing
set route_adjustment 0.25
