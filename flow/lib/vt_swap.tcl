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

# The way back: SLVT cells whose every path ends at least min_slack (ps)
# inside its clock take their LVT twin, which leaks less and has the same
# footprint, so the wires stay. Paths that then end within keep_slack of
# their clock take their swapped cells back to SLVT, a round at a time.
# Clock tree cells, clock gates, spares, fillers and dont_touch cells keep
# their threshold. With keep_views set (a partition), a cell is swapped only
# if neither it nor any cell that shares a net with it lies on a path from
# an input or to an output, and registers keep theirs, so that the
# partition's timing views for the level above stay as they are.
# Returns the count of cells left swapped.
# Paths between registers, macros and gates, no port at either end, of one
# corner's scene, worst first: those that set a partition's shortest clock
# period in its timing views.
proc internal_paths {scene count {slack_max ""}} {
  set args [list -path_delay max -scenes $scene -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  if {$slack_max ne ""} {
    lappend args -slack_max $slack_max
  }
  set paths {}
  foreach end [find_timing_paths {*}$args] {
    if {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]} {
      continue
    }
    lappend paths $end
    if {[llength $paths] >= $count} {
      break
    }
  }
  return $paths
}

# worst slack (ps) of those paths
proc internal_worst {scene} {
  set end [lindex [internal_paths $scene 1] 0]
  return [get_property $end slack]
}

proc swap_from_slvt {min_slack keep_slack rounds keep_views} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  set setup_before [sta::worst_slack -max]
  # Kept cells: those on a path from an input or to an output, and those on
  # the 500 worst internal paths at each corner (a partition's views also
  # give the clock pin's shortest period at each corner, from its worst
  # internal path there); then every cell that shares a net with one, since
  # its pin load or drive would move the kept cell's delay. No internal path
  # may end later than the worst did before.
  set kept {}
  set worst_before {}
  if {$keep_views} {
    foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] \
                    [get_fanin -to [all_outputs] -only_cells]] {
      dict set kept [get_full_name $inst] 1
    }
    foreach scene $::corners {
      dict set worst_before $scene [internal_worst $scene]
      foreach end [internal_paths $scene 500] {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {![get_property $pin is_port]} {
            dict set kept [get_full_name [get_cells -of_objects $pin]] 1
          }
        }
      }
    }
  }
  set boundary {}
  foreach name [dict keys $kept] {
    if {$name eq ""} {
      continue
    }
    dict set boundary $name 1
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        dict set boundary [get_full_name [get_cells -of_objects $other]] 1
      }
    }
  }
  set swapped {}
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $cell -> base]} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match FILLER* $base] || [string match TAP* $base] || [string match DECAP* $base] ||
        [string match spare_* $name] || [string match clkbuf* $name] || [string match ICG* $base] ||
        [dict exists $boundary $name] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    set lib_cell [get_lib_cells -quiet */$cell]
    if {$keep_views && [llength $lib_cell] > 0 && [get_property [lindex $lib_cell 0] is_sequential]} {
      continue
    }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $outputs] == 0} {
      continue
    }
    set worst ""
    foreach pin $outputs {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    # a cell on no timed path keeps its threshold
    if {$worst eq "" || $worst < $min_slack} {
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {[llength $twin] == 0} {
      continue
    }
    dict set swapped $name $cell
    replace_cell $inst [lindex $twin 0]
  }
  set first [dict size $swapped]
  set back 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $keep_slack -sort_by_slack]
    dict for {scene worst} $worst_before {
      lappend ends {*}[internal_paths $scene 5000 $worst]
    }
    set count 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $swapped $name]} {
          replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
          dict unset swapped $name
          incr count
        }
      }
    }
    incr back $count
    puts [format "slvt recovery: round %d, %d cells back to SLVT, worst setup slack %.1f ps" \
      $round $count [sta::worst_slack -max]]
    if {$count == 0} {
      break
    }
  }
  dict for {scene worst} $worst_before {
    puts [format "slvt recovery: worst internal path at %s %.3f ps, before %.3f ps" $scene \
      [internal_worst $scene] $worst]
  }
  puts [format "slvt recovery: %d cells to LVT, %d back, %d kept; worst setup slack %.1f ps, before %.1f ps" \
    $first $back [dict size $swapped] [sta::worst_slack -max] $setup_before]
  return [dict size $swapped]
}

# SLVT registers that launch a path ending under hold_aim (ps) take their
# LVT twin, with its later clock-to-output, where
# their every setup path keeps setup_keep (ps) with the LVT delay; a swap
# that leaves a setup path of the register under setup_keep is taken back.
# Same footprint, so the wires stay. Returns the count.
proc hold_launchers_to_lvt {hold_aim setup_keep keep_views} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  set count 0
  set seen {}
  # in a partition, registers on a path from an input or to an output keep
  # their threshold, as the views model them
  if {$keep_views} {
    foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] \
                    [get_fanin -to [all_outputs] -only_cells]] {
      dict set seen [get_full_name $inst] 1
    }
  }
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                 -slack_max $hold_aim -sort_by_slack] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set inst [get_cells -of_objects $start]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[dict exists $seen $name] || ![regexp {^(.*)_ASAP7_75t_SL$} $cell -> base] ||
        [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    dict set seen $name 1
    set hold_before [get_property $end slack]
    replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
    set setup ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
    }
    if {$setup ne "" && $setup < $setup_keep} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      puts [format "hold launcher: %s stays SLVT, its setup would end at %.1f ps" $name $setup]
      continue
    }
    incr count
    puts [format "hold launcher: %s to LVT, hold %.1f ps before, setup %s ps after" $name $hold_before $setup]
  }
  puts [format "hold launcher: %d registers to LVT, worst hold slack %.1f ps, worst setup slack %.1f ps" \
    $count [sta::worst_slack -min] [sta::worst_slack -max]]
  return $count
}
