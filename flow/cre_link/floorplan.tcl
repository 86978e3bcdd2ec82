# cre_link: a strip over the full core of the top, rx west, send queue and tx east, sequencer between

# outline
# The strip spans the top's core, so its height follows from the cell area
# at the target utilization. The target holds for the routed strip, so the
# scan-swapped netlist is grown by what taps, port buffers, the clock tree
# and repair add up to the final stage.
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
set area [expr {([instance_area $cells] * $layout_growth + [instance_area $macros]) / $utilization}]
# The rows stop one row short of the north and south edges, so that no via
# of the grid reaches past the edge and closes the pins in the abstract.
set core_height [snap_up [expr {$area / $link_width}] [expr {2 * $row_height}]]
# A build that keeps an earlier outline gives its height instead.
if {[info exists partition_height]} {
  set core_height [expr {$partition_height - 2 * $row_height}]
}
set link_height [expr {$core_height + 2 * $row_height}]
puts [format "floorplan: link %.3f x %.3f um for %.0f um2" $link_width $link_height $area]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $link_width $link_height] \
  -core_area [list 0 $row_height $link_width [expr {$link_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# send queue SRAMs
# SRAM k holds half k % 2 of the flits of bank k / 2. The two halves stand
# in facing pairs along the north edge, each around a column of logic for its
# slots, hold register and write muxes: 0 and 2 for the low half, 1 and 3 for
# the high half. The high pair stands at the east edge and the low pair west
# of it, with the tx port between them, so that each half reaches the tx
# register from its own side and no half passes under the other pair.
set send_rams {}
set descriptor_rams {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend send_rams [$inst getName] }
    fakeram7_128x64 { lappend descriptor_rams [$inst getName] }
  }
}
foreach name $send_rams {
  regexp {\[(\d)\\?\][^[]*$} $name -> index
  set send_ram($index) $name
}
set send_master [[$block_db findInst $send_ram(0)] getMaster]
set send_width [expr {[$send_master getWidth] / 1000.0}]
set send_height [expr {[$send_master getHeight] / 1000.0}]
set pair_width [expr {2 * $send_width + $sram_column}]

proc snap_down {length step} {
  expr {floor($length / $step + 1e-6) * $step}
}

# The west SRAM of a pair is mirrored, so that both pin edges face the column.
proc place_pair {west east left y} {
  global send_width sram_column site_width
  place_macro -macro_name $west -location [list $left $y] -orientation MY
  set right [snap_up [expr {$left + $send_width + $sram_column}] $site_width]
  place_macro -macro_name $east -location [list $right $y] -orientation R0
}

set y [snap_down [expr {$link_height - $send_height - $macro_halo}] $row_height]
set high_left [snap_down [expr {$link_width - $macro_halo - $pair_width}] $site_width]
set low_left [snap_down [expr {$high_left - 2 * $macro_halo - $tx_zone - $pair_width}] $site_width]
place_pair $send_ram(0) $send_ram(2) $low_left $y
place_pair $send_ram(1) $send_ram(3) $high_left $y

# descriptor SRAMs
# Stacked at the north edge west of the send queue, mirrored so that their
# pins face east into a column of their own. Their logic settled east of
# them, under the low pair's west edge, even with the pins west.
set descriptor_rams [lsort -dictionary $descriptor_rams]
set descriptor_master [[$block_db findInst [lindex $descriptor_rams 0]] getMaster]
set descriptor_width [expr {[$descriptor_master getWidth] / 1000.0}]
set descriptor_height [expr {[$descriptor_master getHeight] / 1000.0}]
set left [snap_down [expr {$low_left - 2 * $macro_halo - $descriptor_column - $descriptor_width}] $site_width]
set top [expr {$link_height - $macro_halo}]
foreach name $descriptor_rams {
  set y [snap_down [expr {$top - $descriptor_height}] $row_height]
  place_macro -macro_name $name -location [list $left $y] -orientation MY
  set top [expr {$y - 2 * $macro_halo}]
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
set centre_pins [get_ports {flush rd_* wr_* axi_idle throttle csr_* irq core_clk rst_n scan_en test_mode}]
set_io_pin_constraint -pin_names $centre_pins -region bottom:$centre_west-$centre_east

# The scan chains enter and leave on the north edge, right under the top's
# scan ports. From the south edge the top's wire crossed the strip and missed
# the port budget by 78 ps.
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region top:$centre_west-$centre_east
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

# A build that must keep an earlier layout's pins sources their places
# (pin_places, written by scripts/pin_places.py), since place_pins spreads
# them by the netlist, which a new synthesis changes.
if {[info exists pin_places]} {
  source $pin_places
}
