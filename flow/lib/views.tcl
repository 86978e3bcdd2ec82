# Views of a partition for the level above: abstract LEF and GDS once, Liberty at one corner a session

set stage views
set view_corner $::env(VIEW_CORNER)
set corners [dict get {ss slow tt typical ff fast} $view_corner]
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl

# The view is written from the SDC without its set_driving_cell lines,
# because the clock port's driver would else be counted into every arc.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $results/views/${block}_$view_corner.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $target
set ::env(SDC) $view_sdc
load_design $::env(VIEWS_STAGE)

if {$::env(VIEWS_STAGE) in {route eco final}} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${block}_$view_corner $results/views/${block}_$view_corner.lib

# A partition closes every layer in use over the die, so the top routes
# only over it. A level that names its closed layers shows its wires on the
# others as they are, so that free tracks stay free in the abstract.
if {$view_corner eq "ss"} {
  if {[info exists abstract_closed_layers]} {
    set block_db [ord::get_db_block]
    set die [$block_db getDieArea]
    foreach layer $abstract_closed_layers {
      odb::dbObstruction_create $block_db [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_factor 0 $results/views/$block.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $results/views/$block.lef
  }
  if {[file exists $results/$::env(VIEWS_STAGE)/$block.gds]} {
    file copy -force $results/$::env(VIEWS_STAGE)/$block.gds $results/views/$block.gds
  }
}
