# Setup timing of routed layouts at a given core_clk period, STA only: one
# level with its own SDC, or the whole tile flat with the top's SDC. Every
# endpoint below the slack limit is listed with its start point, for the
# path classes of scripts/path_classes.py.

set level $::env(TIMING_LEVEL)
set build $::env(TIMING_BUILD)
set report $::env(TIMING_REPORT)
set corner slow
set_thread_count $::env(THREADS)

# slow corner libraries, kit cells and macros
foreach file [concat $::env(TIMING_LIBERTY) $::env(TIMING_MACRO_LIBERTY)] {
  read_liberty $file
}

# The top alone takes the partitions by their slow timing views.
if {$level eq "cre"} {
  foreach partition {cre_lane cre_link} {
    read_liberty $build/$partition/views/${partition}_ss.lib
  }
}

# netlists
if {$level eq "flat"} {
  set netlists {cre_lane cre_link cre}
  set top cre
} else {
  set netlists [list $level]
  set top $level
}
foreach netlist $netlists {
  set file $build/$netlist/final/$netlist.v
  if {![file exists $file]} {
    puts "period timing: FAIL, $file is missing"
    exit 1
  }
  read_verilog $file
}
link_design $top

proc read_parasitics {build level corner} {
  if {$level ne "flat"} {
    read_spef $build/$level/final/${level}_$corner.spef
    return
  }
  read_spef $build/cre/final/cre_$corner.spef
  read_spef -path u_link $build/cre_link/final/cre_link_$corner.spef
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $build/cre_lane/final/cre_lane_$corner.spef
  }
}

# Parasitics before and after the SDC, as in flat timing, so that the port
# budgets count from the extracted mean clock arrival.
read_parasitics $build $level $corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc constraints/[expr {$level eq "flat" ? "cre" : $level}].sdc
set_propagated_clock [all_clocks]
read_parasitics $build $level $corner

# The top's SDC leaves the SRAMs to the partitions' constraints.
if {$level eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
  set_timing_derate -early -cell_delay 0.9 $sram_cells
  set_timing_derate -late -cell_delay 1.5 $sram_cells
}

# totals, in ps
set out [open $report w]
puts $out "level $level"
puts $out "period_ps [get_property [get_clocks core_clk] period]"
puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]

# SRAM reads, which rarely come near the limit of the listing
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] > 0} {
  set ends [find_timing_paths -from $srams -path_delay max -group_path_count 1]
  if {[llength $ends] > 0} {
    puts $out [format "sram_read_wns_ps %.1f" [get_property [lindex $ends 0] slack]]
  }
}
close $out

# one line an endpoint: slack, start point, end point
set limit $::env(TIMING_SLACK_LIMIT)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set out [open $report.paths w]
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts $out [format "%.1f\t%s\t%s" [get_property $end slack] [get_full_name $start] [get_full_name $finish]]
}
close $out
report_checks -path_delay max -group_path_count 5 -digits 1 > $report.setup
