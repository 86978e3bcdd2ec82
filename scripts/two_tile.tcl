# Two abutting tiles on the ring, flat, one corner a session

set corner $::env(FLAT_CORNER)
set layout $::env(TWO_TILE_LAYOUT)
set work $::env(TWO_TILE_WORK)
set report $::env(FLAT_REPORT)
set_thread_count $::env(THREADS)

# libraries of the corner, kit cells and macros
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}

# final netlists of every level and the wrapper
foreach netlist [list $layout/cre_lane/final/cre_lane.v $layout/cre_link/final/cre_link.v \
    $layout/cre/final/cre.v $work/two_tile.v] {
  if {![file exists $netlist]} {
    puts "two-tile: FAIL, $netlist is missing"
    exit 1
  }
  read_verilog $netlist
}
link_design two_tile

# clocks
# Both tiles take one core_clk and one reg_clk, each pin driven as in the
# tile's own constraints and reached at the same time. No clock path is
# shared between the tiles, so the derates apply to each tree in full.
set core_period 714
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports {west_core_clk east_core_clk}]
create_clock -name reg_clk -period 5000 [get_ports {west_reg_clk east_reg_clk}]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {west_core_clk east_core_clk west_reg_clk east_reg_clk}]
set_propagated_clock [all_clocks]

# Hold both tiles in func: chains off, reset synchronizers in use.
set_case_analysis 0 [get_ports {west_scan_en east_scan_en west_test_mode east_test_mode}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The monitor is derated as a typical-only view, and the SRAMs as in the
# partitions' constraints for the corner's role.
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */droop_temp_monitor]
set_timing_derate -late -cell_delay 1.1 [get_lib_cells */droop_temp_monitor]
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
if {$corner eq "fast"} {
  set_timing_derate -early -cell_delay 0.7 $sram_cells
  set_timing_derate -late -cell_delay 1.1 $sram_cells
} else {
  set_timing_derate -early -cell_delay 0.9 $sram_cells
  set_timing_derate -late -cell_delay 1.5 $sram_cells
}

# register ring handshake between the clocks, as in the tile
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# parasitics of the ring wires, then of every level of both tiles
foreach spef $::env(TWO_TILE_RING_SPEF) {
  read_spef $spef
}
foreach tile {u_west u_east} {
  read_spef -path $tile $layout/cre/final/cre_$corner.spef
  read_spef -path $tile/u_link $layout/cre_link/final/cre_link_$corner.spef
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $tile/$lane $layout/cre_lane/final/cre_lane_$corner.spef
  }
}
report_parasitic_annotation -report_unannotated > $report.annotation

# ring pins on the receiving side of each wire
set ring_pins [concat \
  [get_pins {u_east/rx_valid u_east/rx_header* u_east/rx_data* u_east/rx_active}] \
  [get_pins {u_west/tx_credit u_west/tx_ready}]]
set ring_inputs {}
foreach pin $ring_pins {
  if {[get_property $pin direction] eq "input"} {
    lappend ring_inputs $pin
  }
}
puts "two-tile: [llength $ring_inputs] ring wires"

# Every ring wire must carry a path from the other tile that ends at a check.
set open 0
set out [open $report.unconstrained w]
foreach pin $ring_inputs {
  set name [get_full_name $pin]
  set driver [expr {[string match u_east/* $name] ? "u_west/*" : "u_east/*"}]
  set ends [find_timing_paths -through $pin -path_delay max -unconstrained -group_path_count 1]
  set reason ""
  if {![llength $ends]} {
    set reason "no path"
  } else {
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    if {![string match $driver $start]} {
      set reason "starts at $start"
    } elseif {[get_property $end slack] eq "" || abs([get_property $end slack]) > 1e6} {
      set reason "no check at [get_full_name [get_property $end endpoint]]"
    }
  }
  if {$reason ne ""} {
    puts $out "$name $reason"
    incr open
  }
}
close $out

# slack of the tile-to-tile paths, worst path per endpoint
proc ring_slack {pins side count} {
  set slacks {}
  set worst {}
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
    if {[llength $worst] < 5} {
      lappend worst [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
    }
  }
  set wns ""
  set tns 0.0
  dict for {endpoint slack} $slacks {
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  list $wns $tns [dict size $slacks] $worst
}

set endpoint_limit [expr {4 * [llength $ring_inputs] + 100}]
set out [open $report w]
puts $out "corner $corner"
puts $out "ring_wires [llength $ring_inputs]"
puts $out "ring_unconstrained $open"
foreach side {max min} check {setup hold} {
  lassign [ring_slack $ring_inputs $side $endpoint_limit] wns tns endpoints worst
  if {$wns eq ""} {
    puts $out "${check}_endpoints 0"
    continue
  }
  puts $out "${check}_endpoints $endpoints"
  puts $out [format "%s_wns_ps %.1f" $check $wns]
  puts $out [format "%s_tns_ps %.1f" $check $tns]
  foreach path $worst {
    puts $out [format "%s_path %.1f %s %s" $check {*}$path]
  }
}
close $out

# clock at both tiles' pins and worst ring paths
report_clock_latency > $report.latency
report_checks -through $ring_inputs -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance} -digits 1 > $report.setup
report_checks -through $ring_inputs -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance} -digits 1 > $report.hold
