# cre_link settings by stage

# floorplan
set utilization 0.62
# Taps, port buffers and repair grew the cell area by 13% at the first
# placement of the link netlist.
set placement_growth 1.12
set macro_halo 1.08
set tap_distance 25
# The column inside a facing pair of send queue SRAMs holds the slots, hold
# register and write muxes of one flit half. At 12.96 um its mouth below the
# SRAMs overflowed.
set sram_column 21.6
set tx_zone 25.92
# Rows under the send queue SRAMs carry what crosses them east and west: the
# low flit half on its way to the tx pins and the issue data of lanes 2 and 3.
# With 11.3 um there, global routing found 2,886 nets for 1,826 tracks.
set sram_channel 27.0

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
set route_repair_design 1
