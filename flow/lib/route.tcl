# Route stage: global route, repair on its estimates, detailed route

set stage route
set corners {slow fast}
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl
load_design clock
source $flow/$block/eco.tcl
source $flow/$block/clock.tcl

# global route
# It stops on overflow, so a congested layout never reaches the router.
# The tree is built with its wires priced on M5; a level may keep its clock
# wires to the layers that price holds for (clock_layers).
if {![info exists clock_layers]} {
  set clock_layers $signal_layers
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/route/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on the routes
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists case_tree_slew_margin]} {
  source $flow/lib/case_trees.tcl
  repair_case_trees route
}
detailed_placement
check_cells
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
source $flow/lib/report.tcl
report_stage route
file rename -force $results/route/report.txt $results/route/global_report.txt

# detailed route
detailed_route -output_drc $results/route/drc.rpt -verbose 1
set markers [check_markers $results/route/drc.rpt]
puts "route: $markers router markers"
if {$markers > 0} {
  flow_error "$markers router markers, listed in $results/route/drc.rpt"
}
check_routes
check_macros
check_supplies
check_constraints

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route

write_db $results/route/$block.odb
write_def $results/route/$block.def
write_verilog $results/route/$block.v
