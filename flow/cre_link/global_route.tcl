# Global route of the clock-stage layout, to compare floorplans before detailed routing

set stage global
source $::env(FLOW)/lib/setup.tcl
load_design clock
file mkdir $results/global

# global route
# Overflow is accepted here, so that a congested floorplan still shows where
# and on which layers it is short.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/global/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# setup at the slow corner, as the clock stage left it
set out [open $results/global/timing.txt w]
puts $out [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $out
report_design_area >> $results/global/timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $results/global/timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $results/global/timing.txt
puts [exec cat $results/global/timing.txt]
