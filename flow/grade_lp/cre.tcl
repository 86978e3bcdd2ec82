# cre of release 2.1: the grade's settings, with the scan enable and test
# mode trees built and repaired for slew at every stage that repairs
source $flow/grade_1500/cre.tcl

# The kit's slew limit is 320 ps; the trees' repair aims 40 ps inside it.
set case_tree_slew_limit 320
set case_tree_slew_margin 40

# The tree keeps as many levels through a clock gate as beside it, so that
# the gated branches are balanced with the free ones.
set cts_options {-balance_levels}

# With skew on purpose the tree set the partitions' clock pins up to 60 ps
# apart, which the paths between them could not absorb; the top's tree is
# built without it.
set tree_skew 0


# routed repair
# Scan paths between registers behind different clock gates are the
# tightest in hold at the fast corner. Repair aims at 20 ps over zero; at 10
# and at 20 the routed top read the same 3.1 ps in the flow (r074, r075).
set eco_hold_margin 20

# Cells of paths that end within 15 ps of their clock take their SLVT twin
# (release 2.0's swap), then SLVT cells whose every path ends 60 ps or more
# inside the clock take their LVT twin, and keep it while their paths keep
# 40 ps: the tile's SLVT share was 8.7% against release 2.0's 7.6% (s030).
# The first swap gave the W stations' registers an earlier clock-to-output
# after the hold repair, and their scan paths read 3.1 ps at FF in the flow
# against 16.6 ps before it (r075), so hold is repaired once more.
proc block_eco {} {
  source $::flow/lib/vt_swap.tcl
  swap_to_slvt 15 4
  swap_from_slvt 60 40 8 0
}
set eco_hold_after_edits 1
