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

  # The level above draws a block's supply current at the middle of each of
  # its supply pin shapes, so a strap written as one shape across the block
  # drew the whole strap's current at one point of the top's grid (r032). The
  # straps are written again in pieces of at most 5.4 um, which cover the
  # same metal and spread the current as the cells draw it.
  set piece 5.4
  set lef [open $results/views/$block.lef]
  set lines [split [read $lef] \n]
  close $lef
  set pin ""
  set out {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
      set start [expr {$along_x ? $x0 : $y0}]
      set end [expr {$along_x ? $x1 : $y1}]
      set count [expr {int(ceil(($end - $start) / $piece - 1e-9))}]
      if {$count > 1} {
        for {set index 0} {$index < $count} {incr index} {
          set from [expr {$start + ($end - $start) * $index / $count}]
          set to [expr {$start + ($end - $start) * ($index + 1) / $count}]
          if {$along_x} {
            lappend out [format "%sRECT %.3f %s %.3f %s ;" $indent $from $y0 $to $y1]
          } else {
            lappend out [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $from $x1 $to]
          }
        }
        continue
      }
    }
    lappend out $line
  }
  set lef [open $results/views/$block.lef w]
  puts -nonewline $lef [join $out \n]
  close $lef
  if {[file exists $results/$::env(VIEWS_STAGE)/$block.gds]} {
    file copy -force $results/$::env(VIEWS_STAGE)/$block.gds $results/views/$block.gds
  }
}
