# Constraints of one level in one mode at one corner, written out with every value resolved

set stage handoff
set corners [dict get {ss slow tt typical ff fast} $::env(HANDOFF_CORNER)]
source $::env(FLOW)/lib/setup.tcl

# The port budgets count from the register nearest the mean clock arrival.
# The parasitics are read first, as in sign-off, so that the SDC finds that
# register among the extracted arrivals. The file written names it, so it
# stands without the sign-off helpers that found it.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_db $results/final/$block.odb
read_spef $::env(HANDOFF_SPEF)
read_constraints
write_sdc -digits 4 $::env(HANDOFF_SDC)
