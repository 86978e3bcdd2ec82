# cre_link: a strip over the full core of the top, rx west, send queue east, sequencer between

# outline
# The strip spans the top's core, so its height follows from the cell area
# at the target utilization, but no less than the send queue SRAMs need.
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
set area [expr {([instance_area $cells] + [instance_area $macros]) / $utilization}]
set sram_height 0.0
foreach inst $macros {
  set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight] / 1000.0)}]
}
set link_height [snap_up [expr {max($area / $link_width, $sram_height + 4 * $macro_halo)}] [expr {2 * $row_height}]]
puts "floorplan: link $link_width x $link_height um for [format %.0f $area] um2"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $link_width $link_height] \
  -core_area [list 0 0 $link_width $link_height]
source $platform/openRoad/make_tracks.tcl

# send queue SRAMs
# Two facing pairs along the north edge, east of the sequencer, with a column
# of logic inside each pair for the hold register and the read mux. The
# mirrored one of a pair stands west, so both pin edges face the column, and
# the pairs stand back to back.
set send_rams [lsort -dictionary [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] {u_send_ram}]]
set send_width [expr {[[[$block_db findInst [lindex $send_rams 0]] getMaster] getWidth] / 1000.0}]
set send_height [expr {[[[$block_db findInst [lindex $send_rams 0]] getMaster] getHeight] / 1000.0}]
set pair_width [expr {2 * $send_width + $sram_column}]
set x [expr {floor(($link_width - $tx_zone - 2 * $pair_width - 2 * $macro_halo) / $site_width) * $site_width}]
set y [expr {floor(($link_height - $send_height - $macro_halo) / $row_height) * $row_height}]
foreach name $send_rams {
  regexp {\[(\d)\\?\][^[]*$} $name -> index
  set pair [expr {$index / 2}]
  set half [expr {$index % 2}]
  set left [expr {$x + $pair * ($pair_width + 2 * $macro_halo)}]
  if {$half == 0} {
    place_macro -macro_name $name -location [list $left $y] -orientation MY
  } else {
    set right [expr {ceil(($left + $send_width + $sram_column) / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $right $y] -orientation R0
  }
}

# descriptor SRAMs
# A facing pair at the north edge, west of the send queue by the sequencer.
set descriptor_rams [lsort -dictionary [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] {u_descriptor_ram}]]
set descriptor_width [expr {[[[$block_db findInst [lindex $descriptor_rams 0]] getMaster] getWidth] / 1000.0}]
set descriptor_height [expr {[[[$block_db findInst [lindex $descriptor_rams 0]] getMaster] getHeight] / 1000.0}]
set middle [expr {$x - 2 * $macro_halo - $sram_column / 2 - $descriptor_width}]
set y [expr {floor(($link_height - $descriptor_height - $macro_halo) / $row_height) * $row_height}]
foreach name $descriptor_rams {
  regexp {\[(\d)\\?\][^[]*$} $name -> index
  if {$index == 0} {
    set left [expr {floor(($middle - $sram_column / 2 - $descriptor_width) / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $left $y] -orientation MY
  } else {
    set left [expr {ceil(($middle + $sram_column / 2) / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $left $y] -orientation R0
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow/lib/partition_grid.tcl

# pins
# Each lane's issue slice and send slice stand on the south edge right above
# that lane. Control, CSR and AXI4 events go to the top's centre column.
set_io_pin_constraint -pin_names [get_ports {rx_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {tx_*}] -region right:*
for {set k 0} {$k < 4} {incr k} {
  set lane_pins {}
  foreach bus {issue_valid issue_fp32 issue_to_send issue_to_store send_valid} {
    lappend lane_pins "$bus\[$k\]"
  }
  for {set bit [expr {2 * $k}]} {$bit < 2 * $k + 2} {incr bit} {
    lappend lane_pins "issue_op\[$bit\]"
  }
  for {set bit [expr {9 * $k}]} {$bit < 9 * $k + 9} {incr bit} {
    lappend lane_pins "issue_slot\[$bit\]"
  }
  for {set bit [expr {128 * $k}]} {$bit < 128 * $k + 128} {incr bit} {
    lappend lane_pins "issue_data\[$bit\]" "send_data\[$bit\]"
  }
  set west [lane_offset $k]
  set east [expr {$west + $lane_width}]
  set_io_pin_constraint -pin_names [get_ports $lane_pins] -region bottom:$west-$east
}
set centre_west [expr {[lane_offset 1] + $lane_width}]
set centre_east [lane_offset 2]
set centre_pins [get_ports {flush rd_* wr_* axi_idle throttle csr_* irq core_clk rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $centre_pins -region bottom:$centre_west-$centre_east
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
