# Reports of a stage: timing, area and threshold mix, and the slack file

proc report_stage {stage} {
  global results block corners
  set file $results/$stage/report.txt
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  write_slack $stage
  set block_db [ord::get_db_block]

  # threshold mix and area
  set counts {LVT 0 RVT 0 SLVT 0 other 0}
  set cells 0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      continue
    }
    incr cells
    switch -regexp -- [$master getName] {
      {_SL$} { dict incr counts SLVT }
      {_L$} { dict incr counts LVT }
      {_R$} { dict incr counts RVT }
      default { dict incr counts other }
    }
  }
  set die [$block_db getDieArea]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]

  set out [open $file w]
  puts $out "block $block, stage $stage, corners $corners"
  puts $out [format "die %.3f x %.3f um" [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}]]
  puts $out [format "wns %.1f ps" [expr {min(0.0, $worst)}]]
  puts $out [format "worst slack %.1f ps" $worst]
  puts $out [format "tns %.1f ps" $total]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $out [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
    puts $out [format "hold tns %.1f ps" [sta::total_negative_slack -min]]
  }
  puts $out "cells $cells"
  dict for {vt count} $counts {
    puts $out [format "cells %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  close $out
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 10 -format end >> $file
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $file
    report_clock_skew >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec cat $file]
}

# Worst and total negative slack in ps, one figure a line, for the slack gate.
# Hold counts once the clocks are propagated.
proc write_slack {stage} {
  global results block
  set out [open $results/$stage/slack.txt w]
  puts $out "block $block"
  puts $out "stage $stage"
  puts $out [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
  puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $out [format "hold_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -min])}]]
    puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  }
  close $out
}
