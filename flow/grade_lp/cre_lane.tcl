# cre_lane of release 2.1: the grade's settings, with the scan enable and test
# mode trees built and repaired for slew at every stage that repairs
source $flow/grade_1500/cre_lane.tcl

# The kit's slew limit is 320 ps; the trees' repair aims 40 ps inside it.
set case_tree_slew_limit 320
set case_tree_slew_margin 40

# views
# The clock gates sit early in the tree, so the timing views take their
# shortest clock tree path from the registers (flow/lib/views.tcl).
set view_registers_tree 1

# clock
# The SRAMs' clock pins hang on register leaves, never on a net into gates.
set sram_leaf_registers_only 1

# The tree keeps as many levels through a clock gate as beside it, so that
# the gated branches are balanced with the free ones.
set cts_options {-balance_levels}

# The tree is built without skew on purpose: with it the partition's
# registers spread over 50 ps and its clock latency grew, which the top's
# tree could not make up for between the partitions (r064 to r070).
set tree_skew 0

# routed repair
# SLVT cells whose every path ends 60 ps or more inside the clock take their
# LVT twin while their paths keep 40 ps, away from the paths that the timing
# views model (flow/lib/vt_swap.tcl): the tile's SLVT share was 8.7% against
# release 2.0's 7.6% (s028).
proc block_eco {} {
  source $::flow/lib/vt_swap.tcl
  swap_from_slvt 60 40 8 1
}
