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
# Sign-off read two internal paths of a write station 2.5 ps slower than the
# router's extraction (s010), so routed repair keeps 5 ps of setup.
set eco_setup_margin 5

# Flat timing counts the port budgets from the mean clock arrival of every
# register of the tile, which the partitions' early registers pull 19 ps
# earlier at FF and 29 ps earlier at SS than the top's own mean (r030). The
# top's AXI4 ports start and end at its own registers, so their inputs lose
# that much hold and their outputs that much setup in flat timing. The flow,
# and not sign-off, gives the inputs 20 ps less minimum delay at FF and the
# AXI4 and scan outputs 45 ps more maximum delay at SS, since the hold buffers
# of the AXI4 outputs leave the flow little room (r037).
# The final stage reports against sign-off's budgets alone.
proc block_constraints {corner} {
  if {!$::clock_tree_built || $::stage eq "final"} {
    return
  }
  if {$corner eq "fast"} {
    set_input_delay {*}$::core_outside -min -20 $::axi_inputs
  } elseif {$corner eq "slow"} {
    set_output_delay {*}$::core_outside -max 315 $::axi_outputs
    set_output_delay {*}$::core_outside -max 295 [get_ports $::core_scan_outputs]
    if {[info exists ::ring_output_margin]} {
      set_output_delay {*}$::core_outside -max [expr {360 + $::ring_output_margin}] $::ring_outputs
    }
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
