# cre_link settings by stage

# floorplan
set utilization 0.62
# From the synthesized netlist to the routed link, scan flops included (r035)
set routed_growth 1.28
# The floorplan sees the netlist after the scan swap. Once the SRAMs had
# clock buffers of their own, hold repair added far fewer buffers, and the
# cells grew 1.145 times from there to the routed link (r035), where r031
# had 1.25.
set layout_growth 1.145
set macro_halo 1.08
set tap_distance 25
# The column inside a facing pair of send queue SRAMs holds the slots, hold
# register and write muxes of one flit half. At 12.96 um its mouth below the
# SRAMs overflowed.
set sram_column 21.6
# tx port between the two pairs
set tx_zone 25.92
# column east of the descriptor SRAMs
set descriptor_column 21.6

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
# Sign-off read the routed link 6.9 ps slower on its input port paths than
# the router's extraction (r035), and flat timing reads hold inside a block
# up to 1 ps worse (r030).
set eco_setup_margin 10
set eco_hold_margin 5

# routing
set route_adjustment 0.25
set route_repair_design 1
