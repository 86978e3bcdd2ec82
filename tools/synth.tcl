# Synthesis of one level with gatesyn; settings come from tools.mk through the environment.

set top $::env(BLOCK)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
# The first threshold named gives the flops and clock buffers. Macros come last,
# since the first file sets the units.
foreach file $::env(SYNTH_LIBERTY) {
  read_liberty $file
}
foreach file $::env(SYNTH_MACRO_LIBERTY) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells the scan swap cannot take
# DFFHQx4 and DFFLQx4 have no scan twin, latches and the set/reset flop cannot
# be scanned, and the scan flops themselves come in only at the swap. The
# reset synchronizers instantiate the set/reset flop, which stays.
set_dont_use $::env(DONT_USE_CELLS)

# registers as written
# Registers that are constant, equal or complementary from reset on stay, so
# that the RTL check can pair every register of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set blackboxes [split [string trim $::env(SYNTH_BLACKBOXES)]]
set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
