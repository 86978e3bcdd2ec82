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
