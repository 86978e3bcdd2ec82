# cre_lane: staging banks on the west and east edges facing the adders, link pins north, station pins south

# outline
# The lane width is the tile's, so the height follows from the cell area at
# the target utilization. The target holds for the placed lane, so the
# netlist's area is grown by what taps, port buffers and repair add.
set block_db [ord::get_db_block]
set macros {}
set cells {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set area [expr {([instance_area $cells] * $placement_growth + [instance_area $macros]) / $utilization}]
# The rows stop one row short of the north and south edges. The grid's vias
# on a rail at the edge reach 23 nm past it, and the abstract then closed
# that strip over every pin, so the top could not enter them.
set core_height [snap_up [expr {$area / $lane_width}] [expr {2 * $row_height}]]
# A build that keeps an earlier outline gives its height instead.
if {[info exists partition_height]} {
  set core_height [expr {$partition_height - 2 * $row_height}]
}
set lane_height [expr {$core_height + 2 * $row_height}]
puts "floorplan: lane $lane_width x $lane_height um for [format %.0f $area] um2"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 $row_height $lane_width [expr {$lane_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# staging SRAMs
# Bank 0 (u_staging_ram[0] and [1]) stands on the west edge mirrored, bank 1
# on the east edge, so that every pin edge faces the adders between them.
set sram_width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1000.0}]
set middle [expr {$lane_height / 2}]
foreach inst $macros {
  regexp {u_staging_ram\\?\[(\d)\\?\]} [$inst getName] -> index
  set bank [expr {$index / 2}]
  set half [expr {$index % 2}]
  if {$bank == 0} {
    set x 0
    set orientation MY
  } else {
    set x [expr {floor(($lane_width - $sram_width) / $site_width) * $site_width}]
    set orientation R0
  }
  if {$half == 0} {
    set y [snap_up [expr {$middle - $sram_height - $macro_halo / 2}] $row_height]
    set y [expr {$y - $row_height}]
  } else {
    set y [snap_up [expr {$middle + $macro_halo / 2}] $row_height]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow/lib/partition_grid.tcl

# pins
# Issue and send buses meet the link partition above, operands and stores
# the AXI4 stations below. Clock, reset and scan come from the top's north.
set north [get_ports {issue_* flush throttle send_* core_clk rst_n scan_* test_mode}]
set south [get_ports {operand_* store_*}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# A build that must keep an earlier layout's pins sources their places
# (pin_places, written by scripts/pin_places.py), since place_pins spreads
# them by the netlist, which a new synthesis changes.
if {[info exists pin_places]} {
  source $pin_places
}
