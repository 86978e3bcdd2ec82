# ECO stage: repair of what routing left, on extracted wires, then the block's own edits

set stage eco
set corners {slow fast}
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl
load_design route
source $flow/$block/eco.tcl

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read again over the extracted wires,
# it picks the register that sign-off picks; from the estimates of the route
# stage it had read a lane's scan input 10 ps better in hold (s007).
read_constraints

# Routed repair runs only where slack is missing or a limit is broken,
# because each round routes again. A level may ask for margins here where
# sign-off's extraction reads slower than the router's own.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0
}
# A build that repairs the scan enable and test mode trees times them here
# with their case analysis lifted, so that their slew counts too.
set case_trees_over 0
if {[info exists case_tree_slew_margin]} {
  source $flow/lib/case_trees.tcl
  lift_case_analysis
  set case_trees_over [expr {[report_case_trees eco] > $case_tree_slew_limit - $case_tree_slew_margin}]
  restore_case_analysis
}
if {[sta::worst_slack -max] < $eco_setup_margin || [sta::worst_slack -min] < $eco_hold_margin ||
    [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 || $case_trees_over} {
  if {$case_trees_over} {
    lift_case_analysis
  }
  repair_routed_timing -rounds 3 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $results/eco/drc.rpt]
  if {$case_trees_over} {
    restore_case_analysis
  }
  set markers [check_markers $results/eco/drc.rpt]
  if {$markers > 0} {
    flow_error "$markers router markers after the ECO, listed in $results/eco/drc.rpt"
  }
}

# edits of the block
if {[llength [info procs block_eco]] > 0} {
  block_eco
}
# A threshold swap after the repair above gives a launching register an
# earlier clock-to-output, which the repair never saw. A level that sets
# eco_hold_after_edits repairs hold once more, hold alone: its setup aim lies
# far below any slack, and slew and capacitance are left as they are.
if {[info exists eco_hold_after_edits] && $eco_hold_after_edits} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts [format "hold after edits: worst hold slack %.1f ps, aim %.1f ps" [sta::worst_slack -min] $eco_hold_margin]
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_routed_timing -rounds 2 -setup_margin -1000 -hold_margin $eco_hold_margin -skip_design \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
      -route_args [list -output_drc $results/eco/drc.rpt]
    set markers [check_markers $results/eco/drc.rpt]
    if {$markers > 0} {
      flow_error "$markers router markers after the hold repair, listed in $results/eco/drc.rpt"
    }
    puts [format "hold after edits: worst hold slack %.1f ps, setup %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
  }
}
if {[info exists case_tree_slew_margin]} {
  check_case_trees final $case_tree_slew_limit
}

check_cells
check_routes
check_macros
check_supplies
check_constraints

source $flow/lib/report.tcl
report_stage eco

write_db $results/eco/$block.odb
write_def $results/eco/$block.def
write_verilog $results/eco/$block.v
