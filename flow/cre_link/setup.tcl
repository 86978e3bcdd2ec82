# cre_link settings by stage

# floorplan
set utilization 0.62
# From the synthesized netlist to the routed link, scan flops included (r027)
set routed_growth 1.38
# The floorplan sees the netlist after the scan swap, which grew 1.24 and
# 1.25 times to the routed link in r027 and r031. At 1.25 the routed strip
# stood at 62.1%, so we size with 1.26 to stay under the limit.
set layout_growth 1.26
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

# routing
set route_adjustment 0.25
set route_repair_design 1
