# cre repair settings

# Scan flops stay scan flops, and no cell is added that the scan swap could
# not handle.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ring port buffers
# The floorplan fixes one buffer at each ring port, beside the link. Repair
# must not size, move or remove them, nor buffer the ports again.
set port_buffers [get_cells -quiet port_*]
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $port_buffers]]
}
puts "eco: [llength $port_buffers] ring port buffers kept as placed"
