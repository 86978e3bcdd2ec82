# cre: link strip north, four lanes with the centre column below it, AXI4 stations south

set block_db [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set link [$block_db findInst u_link]
set lanes [lmap k {0 1 2 3} {$block_db findInst u_lane$k}]
set monitor [$block_db findInst u_monitor]
set link_height [expr {[[$link getMaster] getHeight] / double($microns)}]
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / double($microns)}]

# outline
# The die is 3:2. The link strip stands at the north edge of the core, on the
# step that keeps its pins on the top's tracks, and the lanes below it start
# on a row. What is left of the height goes to the south strip, which holds
# the AXI4 manager and stations.
proc tile_rows {die_height} {
  global core_margin_y link_height lane_height channel partition_step_y row_height
  set link_y [expr {floor(($die_height - $core_margin_y - $link_height) / $partition_step_y + 1e-6) * $partition_step_y}]
  set lane_y [expr {$core_margin_y + floor(($link_y - $channel - $lane_height - $core_margin_y) / $row_height + 1e-6) * $row_height}]
  list $link_y $lane_y [expr {$lane_y - $channel - $core_margin_y}]
}
set die_height [snap_up [expr {$die_width / 1.5}] [expr {2 * $row_height}]]
lassign [tile_rows $die_height] link_y lane_y south_strip
if {$south_strip < $least_south_strip} {
  set die_height [snap_up [expr {$die_height + $least_south_strip - $south_strip}] [expr {2 * $row_height}]]
  lassign [tile_rows $die_height] link_y lane_y south_strip
}
puts [format "floorplan: die %.3f x %.3f um, south strip %.2f um" $die_width $die_height $south_strip]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# M7 tracks
# The chip keeps every third vertical M7 track for its own routes across the
# tile. The track grid of M7 is rebuilt with two of every three tracks, so
# the router cannot use the third.
set m7 [[ord::get_db_tech] findLayer M7]
set old_grid [$block_db findTrackGrid $m7]
set y_patterns {}
for {set i 0} {$i < [$old_grid getNumGridPatternsY]} {incr i} {
  lappend y_patterns [$old_grid getGridPatternY $i]
}
set x_origin [lindex [$old_grid getGridPatternX 0] 0]
set x_step [lindex [$old_grid getGridPatternX 0] 2]
set x_count [lindex [$old_grid getGridPatternX 0] 1]
odb::dbTrackGrid_destroy $old_grid
set grid [odb::dbTrackGrid_create $block_db $m7]
set kept [expr {($x_count + 2) / 3}]
$grid addGridPatternX $x_origin $kept [expr {3 * $x_step}]
$grid addGridPatternX [expr {$x_origin + $x_step}] $kept [expr {3 * $x_step}]
foreach pattern $y_patterns {
  $grid addGridPatternY {*}$pattern
}
puts [format "floorplan: chip M7 tracks from x = %.3f um every %.3f um" \
  [expr {($x_origin + 2 * $x_step) / double($microns)}] [expr {3 * $x_step / double($microns)}]]

# partitions
set link_x [expr {$core_margin_x + $port_strip}]
place_macro -macro_name u_link -location [list $link_x $link_y] -orientation R0 -exact
for {set k 0} {$k < 4} {incr k} {
  place_macro -macro_name u_lane$k -location [list [expr {$link_x + [lane_offset $k]}] $lane_y] -orientation R0 -exact
}
puts [format "floorplan: link at y = %.3f um, lanes at y = %.3f um, channel %.3f um" \
  $link_y $lane_y [expr {$link_y - $lane_y - $lane_height}]]

# monitor
# In the centre column at the height of the lanes' middle, so that its
# distance to the lanes' centre is nil. Its pins face north, toward the
# monitor interface and the throttle.
set monitor_width [expr {[[$monitor getMaster] getWidth] / double($microns)}]
set monitor_height [expr {[[$monitor getMaster] getHeight] / double($microns)}]
set centre_west [expr {$link_x + [lane_offset 1] + $lane_width}]
set centre_east [expr {$link_x + [lane_offset 2]}]
set centre_x [expr {($centre_west + $centre_east) / 2}]
set centre_y [expr {$lane_y + $lane_height / 2}]
set monitor_x [expr {round(($centre_x - $monitor_width / 2) / $partition_step_x) * $partition_step_x}]
set monitor_y [expr {round(($centre_y - $monitor_height / 2) / $m4_pitch) * $m4_pitch}]
place_macro -macro_name u_monitor -location [list $monitor_x $monitor_y] -orientation R0 -exact
foreach inst [concat $link $lanes $monitor] {
  $inst setPlacementStatus FIRM
}
set monitor_box [list [expr {$monitor_x - $monitor_keepout}] [expr {$monitor_y - $monitor_keepout}] \
  [expr {$monitor_x + $monitor_width + $monitor_keepout}] [expr {$monitor_y + $monitor_height + $monitor_keepout}]]
create_blockage -region $monitor_box
puts [format "floorplan: monitor at %.2f %.2f um, %.2f um from the lanes' centre" $monitor_x $monitor_y \
  [expr {hypot($monitor_x + $monitor_width / 2 - $centre_x, $monitor_y + $monitor_height / 2 - $centre_y)}]]

# channels
# Channels between partitions carry wires and buffers, not logic.
set lane_boxes {}
for {set k 0} {$k < 4} {incr k} {
  set west [expr {$link_x + [lane_offset $k]}]
  lappend lane_boxes [list $west [expr {$west + $lane_width}]]
}
create_blockage -soft -region [list $core_margin_x [expr {$lane_y + $lane_height}] [expr {$die_width - $core_margin_x}] $link_y]
foreach pair {{0 1} {2 3}} {
  lassign $pair a b
  create_blockage -soft -region [list [lindex $lane_boxes $a 1] $lane_y [lindex $lane_boxes $b 0] [expr {$lane_y + $lane_height}]]
}

# stations
# Each lane's R and W stations are held to the south strip right below that
# lane, where its operand and store pins stand. The instance names keep the
# netlist's escaped brackets, which the pattern of releases 1.0 to 1.2 does
# not allow for, so their regions stayed empty and their stations were
# placed freely. A build that sets station_names fills the regions.
for {set k 0} {$k < 4} {incr k} {
  set region [odb::dbRegion_create $block_db station_$k]
  lassign [lindex $lane_boxes $k] west east
  odb::dbBox_create $region {*}[micron_box [list $west $core_margin_y $east [expr {$lane_y - $channel}]]]
  set group [odb::dbGroup_create $region station_$k]
  set members 0
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[info exists station_names]} {
      set member [expr {[regexp $station_names $name -> lane] && $lane == $k}]
    } else {
      set member [string match "u_axi.g_lane?$k?.u_*_station*" $name]
    }
    if {$member} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: $members instances held to station_$k"
}

# A station's own logic joins its registers: a cell whose every load lies in
# one station's group joins that group, working back from the registers
# until no cell is added. Left out, the multiplexers stayed beside the
# centre column and their nets to the region overflowed global routing
# there (r049).
if {[info exists station_names]} {
  set station_of {}
  foreach group [$block_db getGroups] {
    if {[regexp {^station_(\d)$} [$group getName] -> k]} {
      foreach inst [$group getInsts] {
        dict set station_of [$inst getName] $k
      }
    }
  }
  set added 1
  while {$added > 0} {
    set added 0
    foreach inst [$block_db getInsts] {
      set name [$inst getName]
      if {[dict exists $station_of $name] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      set lanes {}
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set lanes {-1}
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            set load_name [[$load getInst] getName]
            lappend lanes [expr {[dict exists $station_of $load_name] ? [dict get $station_of $load_name] : -1}]
          }
        }
      }
      set lanes [lsort -unique $lanes]
      if {$loads > 0 && [llength $lanes] == 1 && $lanes >= 0} {
        [$block_db findGroup station_$lanes] addInst $inst
        dict set station_of $name $lanes
        incr added
      }
    }
  }
  for {set k 0} {$k < 4} {incr k} {
    puts "floorplan: station_$k holds [llength [[$block_db findGroup station_$k] getInsts]] instances with its logic"
  }
}

# rows and taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# The rows are cut at the macro halo, so taps and end caps that fall in the
# monitor's keep-out go again.
lassign [micron_box $monitor_box] keep_x0 keep_y0 keep_x1 keep_y1
foreach inst [$block_db getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $keep_x0 && [$box xMin] < $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1} {
    odb::dbInst_destroy $inst
  }
}

source $flow/cre/grid.tcl

# No signal wire may cross the monitor. M4 is closed but for the pin row on
# its north edge, M3, M6 and M7 over the whole macro. The blockages come after
# the grid, which would else leave out the monitor's own straps. The router
# took the monitor's own M3 blockage for no bar to entering the pins from
# below, and left a short at every pin, so M3 is closed here as well.
set over_monitor [list $monitor_x $monitor_y [expr {$monitor_x + $monitor_width}] [expr {$monitor_y + $monitor_height}]]
foreach layer {M3 M4 M6 M7} {
  set box $over_monitor
  if {$layer eq "M4"} {
    lset box 3 [expr {[lindex $box 3] - 1.0}]
  }
  odb::dbObstruction_create $block_db [[ord::get_db_tech] findLayer $layer] {*}[micron_box $box]
}

# The pins are entered from M5. Near the north edge the M5 blockage is cut
# into 0.024 um strips on the M5 tracks, and the strip on each pin's track
# is left out. A wire to a pin then keeps the narrow spacing to the strips,
# where a solid blockage would ask for the wide-metal spacing of 0.072 um and
# leave no room, and no other wire fits between the strips.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_grid [$block_db findTrackGrid $m5]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set pin_tracks {}
foreach iterm [$monitor getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    lappend pin_tracks [expr {round(([[$iterm getBBox] xCenter] - $track_origin) / double($track_step))}]
  }
}
lassign [micron_box $over_monitor] west south east north
set band_bottom [expr {$north - round(0.14 * $microns)}]
odb::dbObstruction_create $block_db $m5 $west $south $east $band_bottom
set half_width [expr {round(0.012 * $microns)}]
for {set track [expr {($west - $track_origin) / $track_step}]} {$track_origin + $track * $track_step <= $east} {incr track} {
  set x [expr {$track_origin + $track * $track_step}]
  if {$track ni $pin_tracks && $x - $half_width >= $west} {
    odb::dbObstruction_create $block_db $m5 [expr {$x - $half_width}] $band_bottom \
      [expr {min($east, $x + $half_width)}] $north
  }
}

# pins
# Ring receive on the west edge and ring send on the east, both within the
# link strip. The AXI4 data slices of each lane stand right below it, the
# rest of AXI4 below the centre column. Register ring, clocks, resets, test
# controls and the top's own scan chains on the north edge above the centre
# column.
set link_box [list $link_y [expr {$link_y + $link_height}]]
set_io_pin_constraint -pin_names [get_ports {rx_*}] -region left:[join $link_box -]
set_io_pin_constraint -pin_names [get_ports {tx_*}] -region right:[join $link_box -]
for {set k 0} {$k < 4} {incr k} {
  set slice {}
  for {set bit [expr {128 * $k}]} {$bit < 128 * $k + 128} {incr bit} {
    lappend slice "axi_rdata\[$bit\]" "axi_wdata\[$bit\]"
  }
  for {set bit [expr {16 * $k}]} {$bit < 16 * $k + 16} {incr bit} {
    lappend slice "axi_wstrb\[$bit\]"
  }
  set_io_pin_constraint -pin_names [get_ports $slice] -region bottom:[join [lindex $lane_boxes $k] -]
}
set axi_rest [lsearch -all -inline -not -regexp [lmap port [get_ports axi_*] {get_full_name $port}] {axi_(rdata|wdata|wstrb)}]
set_io_pin_constraint -pin_names [get_ports $axi_rest] -region bottom:$centre_west-$centre_east

# The scan ports of the partitions may stand anywhere on the north edge, so
# that each lies over the partition it serves. The port budgets leave about
# 70 ps for the top's wire to a lane, and from the centre column to L0 or L3
# it took 150.
set partition_scan {}
foreach port [get_ports {scan_in* scan_out*}] {
  set net [[$block_db findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_scan [get_full_name $port]
      break
    }
  }
}
set_io_pin_constraint -pin_names [get_ports $partition_scan] -region top:*
set north {}
foreach port [get_ports {reg_* core_clk core_rst_n reg_clk reg_rst_n scan_* test_mode}] {
  if {[get_full_name $port] ni $partition_scan} {
    lappend north $port
  }
}
set_io_pin_constraint -pin_names $north -region top:[expr {$centre_west - 60}]-[expr {$centre_east + 60}]
puts "floorplan: [llength $partition_scan] scan ports over their partitions"

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

# A build that must keep an earlier tile's pins sources their places
# (pin_places, written by scripts/pin_places.py), since place_pins spreads
# them by the netlist, which a new synthesis changes.
if {[info exists pin_places]} {
  source $pin_places
}

# ring port buffers
# Each ring port gets one buffer in the port strip beside the link, in the
# row nearest the port. They are fixed here, because placement took such
# buffers into the centre column and lost 900 ps on them.
set port_buffer BUFx4_ASAP7_75t_L
set buffer_width [[[ord::get_db] findMaster $port_buffer] getWidth]
set site [expr {round($site_width * $microns)}]
set link_box [$link getBBox]
set strip_rows {west {} east {}}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$link_box xMin]} {
    dict lappend strip_rows west [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  } elseif {[$box xMin] >= [$link_box xMax]} {
    dict lappend strip_rows east [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set taken {}
foreach inst [$block_db getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= [$link_box xMin] || [$box xMin] >= [$link_box xMax]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Free site nearest the die edge in the row nearest y, or in the next rows
# above and below.
proc strip_site {side y} {
  global strip_rows taken buffer_width site
  set rows [lsort -integer -index 0 [dict get $strip_rows $side]]
  set order [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] $row}]]
  foreach pair $order {
    lassign [lindex $pair 1] row_y row_x0 row_x1 orient
    set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set count [expr {($row_x1 - $row_x0 - $buffer_width) / $site}]
    for {set step 0} {$step <= $count} {incr step} {
      if {$side eq "west"} {
        set x [expr {$row_x0 + $step * $site}]
      } else {
        set x [expr {$row_x0 + ($count - $step) * $site}]
      }
      set free 1
      foreach interval $used {
        if {$x < [lindex $interval 1] && $x + $buffer_width > [lindex $interval 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend taken $row_y [list $x [expr {$x + $buffer_width}]]
        return [list $x $row_y $orient]
      }
    }
  }
  error "no room for a port buffer in the $side strip"
}

set port_buffers 0
foreach {side pattern} {west rx_* east tx_*} {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
    set bterm [$block_db findBTerm $port]
    set net [$bterm getNet]
    set name [string map {[ _ ] {}} $port]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
      -buffer_name port_$name -net_name port_$name]
    lassign [strip_site $side [[$bterm getBBox] yCenter]] x y orient
    set inst [$block_db findInst [get_full_name $buffer]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr port_buffers
  }
}
puts "floorplan: $port_buffers ring port buffers in the port strips"
