# Floorplan stage: outline, macros, pins, taps, power grid and scan flops

set stage floorplan
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/scan.tcl
load_design synth

# Scan twins are larger, so they go in before the outline is sized.
swap_scan_flops

# outline, macros, pins and grid of the block
source $flow/$block/floorplan.tcl

global_connect
report_design_area

check_macros
check_supplies -floorplanning

write_db $results/floorplan/$block.odb
write_def $results/floorplan/$block.def
