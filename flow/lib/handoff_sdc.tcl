# Constraints of one level in one mode at one corner, written out with every value resolved

set stage handoff
set corners [dict get {ss slow tt typical ff fast} $::env(HANDOFF_CORNER)]
source $::env(FLOW)/lib/setup.tcl

# The level's block_constraints adds the flow's repair margins to the port
# delays of the stages that repair. A view carries the budgets that sign-off
# times, so they stay out here.
if {[llength [info procs block_constraints]] > 0} {
  rename block_constraints {}
}

# The port budgets count from the register nearest the mean clock arrival.
# The parasitics are read first, as in sign-off, so that the SDC finds that
# register among the extracted arrivals. The file written names it, so it
# stands without the sign-off helpers that found it.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)

# variables of the sign-off mode, which set the budgets
if {[info exists ::env(HANDOFF_VARS)]} {
  if {[llength $::env(HANDOFF_VARS)] == 0} {
    flow_error "handoff: no variables of sign-off mode $::SIGNOFF_MODE"
  }
  foreach setting $::env(HANDOFF_VARS) {
    lassign [split $setting =] name value
    set ::$name $value
  }
}

set ::clock_tree_built 1
read_db $results/final/$block.odb
read_spef $::env(HANDOFF_SPEF)
read_constraints
write_sdc -digits 4 $::env(HANDOFF_SDC)
