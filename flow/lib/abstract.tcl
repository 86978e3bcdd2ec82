# Abstract of a partition for the level above: LEF and slow-corner timing view

source $::env(FLOW)/lib/setup.tcl
load_design place
estimate_parasitics -placement

# Every layer in use is closed over the die, so the top routes only over M7.
write_abstract_lef -bloat_occupied_layers $results/abstract/$block.lef
write_timing_model -library_name ${block}_ss $results/abstract/$block.lib
