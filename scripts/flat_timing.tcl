# Flat timing of the tile: the top and every partition copy, one corner a session

set corner $::env(FLAT_CORNER)
set build $::env(BUILD)
set report $::env(FLAT_REPORT)
set_thread_count $::env(THREADS)

# libraries of the corner, kit cells and macros
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_MACRO_LIBERTY)] {
  read_liberty $file
}

# final netlists of every level
foreach level {cre_lane cre_link cre} {
  set netlist $build/$level/final/$level.v
  if {![file exists $netlist]} {
    puts "flat timing: FAIL, $netlist is missing"
    exit 1
  }
  read_verilog $netlist
}
link_design cre

# parasitics of the top and of each partition copy
proc read_parasitics {build corner} {
  read_spef $build/cre/final/cre_$corner.spef
  read_spef -path u_link $build/cre_link/final/cre_link_$corner.spef
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $build/cre_lane/final/cre_lane_$corner.spef
  }
}

# Read the parasitics before the SDC, as sign-off does, so that the port
# budgets count from the register nearest the mean of the extracted clock
# arrivals. Read them again after it, because the timer drops the SDC's
# later loads until then.
read_parasitics $build $corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc constraints/cre.sdc
set_propagated_clock [all_clocks]
read_parasitics $build $corner

# The top's SDC leaves the SRAMs to the partitions' constraints, so give
# them the partitions' derates of this corner's role here.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
if {$corner eq "fast"} {
  set_timing_derate -early -cell_delay 0.7 $sram_cells
  set_timing_derate -late -cell_delay 1.1 $sram_cells
} else {
  set_timing_derate -early -cell_delay 0.9 $sram_cells
  set_timing_derate -late -cell_delay 1.5 $sram_cells
}

# slack, in ps
set out [open $report w]
puts $out "corner $corner"
puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $out

# worst paths
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.setup
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold
report_checks -unconstrained -format end > $report.unconstrained
