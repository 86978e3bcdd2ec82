# Threshold swap on a routed block: cells on the worst setup paths take
# their SLVT twin. The kit draws every threshold of a cell alike, so the
# wires stay as they are.

# Swaps the non-SLVT cells of the worst path into each endpoint that ends
# within margin (ps) of its clock, a round at a time, until no endpoint is
# left below the margin, no cell is left to swap or rounds run out. A
# launching register counts as a cell of the path. Clock tree cells, clock
# gates, spares and dont_touch cells keep their threshold.
# Returns the count.
proc swap_to_slvt {margin rounds} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    set count 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {[string match spare_* $name] || [string match clkbuf* $name] || [string match ICG* $cell] ||
            [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
          continue
        }
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base]} {
          continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {[llength $twin] == 0} {
          continue
        }
        replace_cell $inst [lindex $twin 0]
        incr count
      }
    }
    incr swapped $count
    puts [format "slvt swap: round %d, %d cells, worst setup slack %.1f ps" $round $count [sta::worst_slack -max]]
    if {$count == 0 || [sta::worst_slack -max] >= $margin} {
      break
    }
  }
  return $swapped
}
