# Placement stage: scan stitching, timing-driven global placement, repair, legalization

set stage place
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/scan.tcl
load_design floorplan
set_routing_layers -signal $signal_layers
source $flow/$block/eco.tcl

# first placement, for the chain order
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_ports $synchronizer_first_stages

# timing-driven placement
buffer_ports -buffer_cell BUFx3_ASAP7_75t_L
global_placement -timing_driven -density $place_density

# A build that plans spares from the start places its clusters here, so
# that legalizing makes room for them beside their registers.
if {[info exists ::env(LOGIC_SPARE_PLAN)]} {
  source $flow/lib/spare_cells.tcl
  source $::env(LOGIC_SPARE_PLAN)
  place_spare_clusters
}
estimate_parasitics -placement

# repair and legalization
# scan_en stays at 0 by case analysis in the functional mode, so its tree is
# only built when repair is told to take such ports too.
repair_design -case_ports
detailed_placement
improve_placement
estimate_parasitics -placement

check_cells
check_macros
check_supplies
check_constraints

source $flow/lib/report.tcl
report_stage place

write_db $results/place/$block.odb
write_def $results/place/$block.def
write_verilog $results/place/$block.v
