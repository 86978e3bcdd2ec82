# Tile plan shared by the levels, in um

# placement site
set site_width 0.054
set row_height 0.270

# Partitions and the monitor must stand on the top's tracks, or the router
# finds no access to their pins. In x that takes a multiple of 0.432 um (site
# and M5 pitch), so the west margin and the lane gap are multiples of it. In
# y the margin stays whole rows, and the floorplan puts the link strip on a
# multiple of 0.192 um (M4 and M6 pitch) and the monitor on the M4 pitch.
set partition_step_x 0.432
set partition_step_y 0.192
set m4_pitch 0.048

# margin of the die to the core
set core_margin_x 2.592
set core_margin_y 2.7

# Rows between the core edge and the partitions on the west and east hold
# the buffers of the ring ports.
set port_strip 3.888

# lanes: L0 L1 | centre column | L2 L3, all of one width
set lane_gap 8.208
set channel 8.1

# The centre column holds the monitor with its keep-out (32 um) and 4 um on
# either side for the register node's and the monitor interface's wires. The
# south strip holds at least the AXI4 stations' two rows of registers.
set centre_least 40.0
set least_south_strip 20.0

# The die and lane widths come from the synthesized netlists (outline.tcl).
# The link partition spans the core of the top but for the port strips.
if {[info exists outline_file]} {
  source $outline_file
  set link_width [expr {$die_width - 2 * ($core_margin_x + $port_strip)}]
}

# west edge of lane k, counted from the west edge of the link
proc lane_offset {k} {
  global link_width lane_width lane_gap
  switch $k {
    0 { return 0.0 }
    1 { return [expr {$lane_width + $lane_gap}] }
    2 { return [expr {$link_width - 2 * $lane_width - $lane_gap}] }
    3 { return [expr {$link_width - $lane_width}] }
  }
}
