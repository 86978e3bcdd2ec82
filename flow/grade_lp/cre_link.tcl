# cre_link of release 2.1: the grade's settings, with the scan enable and test
# mode trees built and repaired for slew at every stage that repairs
source $flow/grade_1500/cre_link.tcl

# The kit's slew limit is 320 ps; the trees' repair aims 40 ps inside it.
set case_tree_slew_limit 320
set case_tree_slew_margin 40

# The trees are repaired with the rest of the design, so the routed eco
# stage keeps only the grade's SLVT swap on paths near their clock.
# SLVT cells whose every path ends 60 ps or more inside the clock then take
# their LVT twin while their paths keep 40 ps, away from the paths that the
# timing views model (flow/lib/vt_swap.tcl): the tile's SLVT share was 8.7%
# against release 2.0's 7.6% (s029). The first swap gives the tx CRC
# registers an earlier clock-to-output after the hold repair, and their scan
# paths read 5.1 ps at FF in the flow (r074); a second hold repair after the
# swaps (eco_hold_after_edits) took them to 10.1 ps with 1,260 buffers, the
# utilization to 65.5% and changed the link's views throughout (r076), so
# the link does without it. A buffer ahead of each of the four scan inputs
# under 8 ps took the link's hold to 6.4 ps in the flow, but its cells moved
# the views' area and clock figures, and the top, placed anew, read 3.7 ps
# of setup against 12.9 (r078). Instead, the SLVT registers that launch a
# path ending under 8 ps, none of them on a path that the views model, take
# their LVT twin where their setup paths keep 10 ps: the worst, a tx CRC
# register, has 360 ps of setup slack. Sign-off read the link's worst hold
# 0.4 ps under the flow (s029).
proc block_eco {} {
  source $::flow/lib/vt_swap.tcl
  swap_to_slvt 15 4
  swap_from_slvt 60 40 8 1
  hold_launchers_to_lvt 8 10 1
}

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
# The send CRC path from the send input register to the tx header is the
# link's longest; repair aims 20 ps inside the period.
set setup_margin 20
set eco_setup_margin 20
# Hold at the fast corner read 1.7 ps at sign-off with the stock margin.
set eco_hold_margin 10
