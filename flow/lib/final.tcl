# Final stage: fillers, extraction, DEF, netlist, parasitics and GDS

set stage final
set corners {slow fast}
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl
load_design eco

# Fillers without decap, which added after routing could break the spacing
# to wires.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect

check_cells
check_routes
check_macros
check_supplies
check_constraints

# The kit has one set of extraction rules, so both corners get the same
# parasitics, each in a file of its own.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $results/final/${block}_$corner.spef
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The budgets' reference register is picked again over the extracted wires,
# as sign-off picks it.
read_constraints

source $flow/lib/report.tcl
report_stage final

# spare list of a build that placed its spares with the logic
if {[info exists ::env(LOGIC_SPARE_PLAN)]} {
  source $flow/lib/spare_cells.tcl
  write_spare_report $results/final/spares.csv $results/final/spares.txt
}

write_db $results/final/$block.odb
write_def $results/final/$block.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $results/final/$block.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $results/final/${block}_power.v

# GDS
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
foreach partition $::env(PARTITIONS) {
  lappend lefs $::env(BUILD)/$partition/views/$partition.lef
}
set cell_gds $::env(CELL_GDS)
foreach partition $::env(PARTITIONS) {
  lappend cell_gds $::env(BUILD)/$partition/views/$partition.gds
}
exec klayout -zz -r $flow/lib/gds.py -rd tech=$platform/KLayout/asap7.lyt \
  -rd def=$results/final/$block.def -rd lefs=$lefs -rd cells=$cell_gds \
  -rd out=$results/final/$block.gds >@ stdout 2>@ stderr
