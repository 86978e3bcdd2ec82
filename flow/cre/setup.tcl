# cre settings by stage

# floorplan
set macro_halo 1.08
set monitor_keepout 4.0
set tap_distance 25
# The tile outline gives the top's own cells room at this density. Port
# buffers, scan, the tree and repair grew them 1.515 times from synthesis to
# the routed top (r029).
set utilization 0.55
set routed_growth 1.515

# routing: signals up to M7, M8 and M9 for the supplies
set signal_layers M2-M7

# scan: the top's own four chains
set scan_ports {{scan_in[20] scan_out[20]} {scan_in[21] scan_out[21]} {scan_in[22] scan_out[22]} {scan_in[23] scan_out[23]}}
set synchronizer_first_stages *.first*

# placement
set place_density 0.65

# repair behind the tree and on routes
set setup_margin 5
set hold_margin 10

# Flat timing counts the port budgets from the mean clock arrival of every
# register of the tile, which the partitions' early registers pull 19 ps
# earlier at FF than the top's own mean (r030). The top's AXI4 input paths end
# at its own registers and lose that much hold there, so the flow, and not
# sign-off, gives them 20 ps less minimum input delay at the fast corner.
proc block_constraints {corner} {
  if {$corner eq "fast" && $::clock_tree_built} {
    set_input_delay {*}$::core_outside -min -20 $::axi_inputs
  }
}

# routing
set route_adjustment 0.25
# Slew repair on the global routes put 15,000 buffers into the top, nearly
# all for margin rather than for a broken limit, and the routes then
# overflowed. The top leaves slews to the ECO stage, which repairs only the
# limits that the extracted wires break.
set route_repair_design 0

# views
# The tile abstract closes M1 to M6 and shows M7 to M9 as drawn: the chip's
# M7 tracks stay open but over the monitor, whose M7 blockage it carries.
set abstract_closed_layers {M1 M2 M3 M4 M5 M6}
