# Clock trees of a routed layout at one corner, STA only: one level with its
# own func-mode SDC (the top alone takes the partitions by their timing
# views), or the whole tile flat with the top's SDC. One corner a session,
# because with several corners loaded the fast view gets slow delays.
#
# What it measures, for each clock of the level, in ps:
#   - the register clock pins that the clock reaches (the sinks), with the
#     macro clock pins (SRAMs, the monitor) and, at the top, the partitions'
#     clock pins counted and measured apart from the registers;
#   - the insertion delay from the clock port to each sink, taken midway
#     between its early and late arrival (the derates of the SDC cancel), as
#     min, mean and max over the register sinks, and their spread max - min,
#     the global skew;
#   - the early and late latency extremes with the derates, and the timer's
#     worst setup and hold skew between launching and capturing registers of
#     timed paths, with uncertainty and CRPR, as the timer reports them.
# And, with the case analysis on scan_en and test_mode lifted, the worst slew
# on the fan-out tree of each of the two ports: the port, every buffer and
# inverter driven from it and their pins, and the first loads that are
# neither, against a fixed max_transition limit.
#
# What it does not measure: the clock trees inside the partitions at the top
# alone, which the views stand for (the flat level measures them, and the
# top's report gives the latency with the views' internal clock tree delay),
# clock gates as sinks (they are counted as tree nodes only), the falling
# edge of the clocks, clock slews and duty cycle, crosstalk, and any mode
# other than func.

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set build $::env(CLOCK_BUILD)
set report $::env(CLOCK_REPORT)
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "clock measure: FAIL, $message"
  exit 1
}

if {$level ni {cre_lane cre_link cre flat}} {
  fail "unknown level $level"
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
set view_corner [dict get {slow ss fast ff} $corner]

# Every file first, so that a missing one stops the session before any work.
if {$level eq "flat"} {
  set netlists {cre_lane cre_link cre}
  set top cre
} else {
  set netlists [list $level]
  set top $level
}
set views {}
if {$level eq "cre"} {
  foreach partition {cre_lane cre_link} {
    lappend views $build/$partition/views/${partition}_$view_corner.lib
  }
}
set needed [concat $::env(CLOCK_LIBERTY) $::env(CLOCK_MACRO_LIBERTY) $views]
foreach netlist $netlists {
  lappend needed $build/$netlist/final/$netlist.v $build/$netlist/final/${netlist}_$corner.spef
}
foreach file $needed {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# libraries of the corner, kit cells and macros, and at the top the
# partitions' views of the corner
foreach file [concat $::env(CLOCK_LIBERTY) $::env(CLOCK_MACRO_LIBERTY) $views] {
  read_liberty $file
}
foreach netlist $netlists {
  read_verilog $build/$netlist/final/$netlist.v
}
link_design $top

proc read_parasitics {build level corner} {
  if {$level ne "flat"} {
    read_spef $build/$level/final/${level}_$corner.spef
    return
  }
  read_spef $build/cre/final/cre_$corner.spef
  read_spef -path u_link $build/cre_link/final/cre_link_$corner.spef
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $build/cre_lane/final/cre_lane_$corner.spef
  }
}

# Parasitics before and after the SDC, as the setup measure at a period
# does, so that the port budgets count from the extracted mean clock arrival.
read_parasitics $build $level $corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc constraints/[expr {$level eq "flat" ? "cre" : $level}].sdc
set_propagated_clock [all_clocks]
read_parasitics $build $level $corner

# The top's SDC leaves the SRAMs to the partitions' constraints, so the flat
# tile gives them the partitions' derates of this corner.
if {$level eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
  if {$corner eq "fast"} {
    set_timing_derate -early -cell_delay 0.7 $sram_cells
    set_timing_derate -late -cell_delay 1.1 $sram_cells
  } else {
    set_timing_derate -early -cell_delay 0.9 $sram_cells
    set_timing_derate -late -cell_delay 1.5 $sram_cells
  }
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {"core_clk" ni $clocks} {
  fail "no core_clk in the SDC of $level"
}

# Early and late arrival of one clock edge at a pin, the edge's own time
# included: {transition early late}, or empty where that edge does not
# arrive. A pin that the edge reaches both rising and falling (through a
# non-unate cell) takes the rise.
proc edge_arrival {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set sign [expr {$edge eq "rise" ? "^" : "v"}]
  foreach line [split $text "\n"] {
    if {[scan $line " (%\[^ \] %1s) r %s f %s" name mark rise fall] != 4} continue
    if {$name ne $clock || $mark ne $sign} continue
    foreach {transition times} [list r $rise f $fall] {
      if {[scan $times "%f:%f" early late] == 2} {
        return [list $transition $early $late]
      }
    }
  }
  return {}
}

# An instance is a clock gate if the timer finds a clock on one of its outputs.
proc drives_clock {instance} {
  foreach out [get_pins -of_objects $instance -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      return 1
    }
  }
  return 0
}

proc stats {values} {
  set sorted [lsort -real $values]
  set min [lindex $sorted 0]
  set max [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $min $mean $max]
}

# one figure a line
set figures {}
proc figure {key value} {
  global figures
  lappend figures "$key $value"
}
proc ps {value} {
  format "%.1f" $value
}

figure level $level
figure corner $corner
figure period_ps [ps [get_property [get_clocks core_clk] period]]
figure clocks [join $clocks ,]

set sink_lines {}
set partitions {cre_lane cre_link}
set empty_clocks {}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set kinds {register macro partition gate unclocked}
  foreach kind $kinds {
    set mid($kind) {}
    set early($kind) {}
    set late($kind) {}
    set count($kind) 0
  }
  set names {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set instance [get_property $pin instance]
      set ref [get_property $instance ref_name]
      # integrated clock gates are counted below
      if {[get_property $instance is_clock_gate]} continue
      if {$ref in $partitions} {
        set kind partition
      } elseif {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        set kind macro
      } elseif {[drives_clock $instance]} {
        # a register that drives a clock, a divider, is a node of the tree
        set kind gate
      } else {
        set kind register
      }
      set arrival [edge_arrival $pin $clock $edge]
      if {$arrival eq {}} {
        # a register clock pin without this clock's edge counts apart
        incr count(unclocked)
        continue
      }
      incr count($kind)
      # The SDCs keep the default waveform: the rise at 0, the fall at half
      # the period.
      set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
      lassign $arrival transition e l
      set e [expr {$e - $offset}]
      set l [expr {$l - $offset}]
      set m [expr {($e + $l) / 2.0}]
      lappend mid($kind) $m
      lappend early($kind) $e
      lappend late($kind) $l
      if {$kind eq "register"} {
        lappend names [list $m [get_full_name $pin]]
      }
      lappend sink_lines [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $clock $kind $edge $e $l $m [get_full_name $pin]]
    }
  }
  # Integrated clock gates are nodes of the tree, not sinks: counted, with
  # the insertion delay to their clock pins.
  foreach gate [get_cells -hierarchical -quiet -filter "is_clock_gate == 1"] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      set arrival [edge_arrival $pin $clock rise]
      if {$arrival eq {}} continue
      lassign $arrival transition e l
      incr count(gate)
      lappend mid(gate) [expr {($e + $l) / 2.0}]
      lappend sink_lines [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $clock gate rise $e $l \
        [expr {($e + $l) / 2.0}] [get_full_name $pin]]
    }
  }
  figure ${clock}_sinks $count(register)
  figure ${clock}_macro_pins $count(macro)
  figure ${clock}_partition_pins $count(partition)
  figure ${clock}_clock_gates $count(gate)
  figure ${clock}_unclocked_pins $count(unclocked)
  if {$count(register) == 0} {
    lappend empty_clocks $clock
    continue
  }
  lassign [stats $mid(register)] min mean max
  set names [lsort -real -index 0 $names]
  figure ${clock}_insertion_min_ps [ps $min]
  figure ${clock}_insertion_mean_ps [ps $mean]
  figure ${clock}_insertion_max_ps [ps $max]
  figure ${clock}_global_skew_ps [ps [expr {$max - $min}]]
  figure ${clock}_insertion_min_pin [lindex $names 0 1]
  figure ${clock}_insertion_max_pin [lindex $names end 1]
  figure ${clock}_latency_early_min_ps [ps [lindex [stats $early(register)] 0]]
  figure ${clock}_latency_late_max_ps [ps [lindex [stats $late(register)] 2]]
  foreach kind {macro partition gate} {
    if {$count($kind) > 0} {
      lassign [stats $mid($kind)] min mean max
      figure ${clock}_${kind}_insertion_min_ps [ps $min]
      figure ${clock}_${kind}_insertion_max_ps [ps $max]
    }
  }

  # The timer's worst skew between launch and capture of timed paths, the
  # largest in size of either sign. Clock gating checks count too, with the
  # gate's clock pin as the capture. At the top the partitions' clock pins
  # count at the pin, and again with the views' internal clock tree delay.
  set variants {{} {}}
  if {$level eq "cre"} {
    lappend variants _internal -include_internal_latency
  }
  foreach {suffix option} $variants {
    foreach check {setup hold} {
      with_output_to_variable text \
        [concat report_clock_skew -$check -clocks $clock -digits 2 $option]
      set raw(skew_${check}${suffix}_$clock) $text
      foreach line [split $text "\n"] {
        if {[scan $line " %f %s skew" value word] == 2 && $word eq $check} {
          figure ${clock}_${check}_skew${suffix}_ps [ps $value]
        }
      }
    }
    with_output_to_variable text \
      [concat report_clock_latency -clocks $clock -digits 2 $option]
    set raw(latency${suffix}_$clock) $text
  }
}

# Fan-out tree of a port with its case analysis lifted: walk from the port
# through buffers and inverters, net by net, and stop at the first load that
# is neither. Every pin on the way counts, the loads included. In the flat
# tile a partition's boundary is a hierarchical pin, which the walk crosses
# into the net inside: the timer's fan-out from a driver stays on its own
# level of the hierarchy, and the fan-out from the boundary pin goes on.
proc port_tree {port} {
  set seen [dict create]
  set pins [list [get_ports $port]]
  dict set seen [get_full_name [get_ports $port]] 1
  set drivers $pins
  set crossings {}
  set buffers 0
  set loads 0
  while {[llength $drivers] + [llength $crossings] > 0} {
    set found {}
    if {[llength $drivers] > 0} {
      lappend found {*}[get_fanout -from $drivers -pin_levels 1 -trace_arcs all]
      foreach driver $drivers {
        lappend found {*}[get_pins -of_objects [get_nets -of_objects $driver]]
      }
    }
    if {[llength $crossings] > 0} {
      lappend found {*}[get_fanout -from $crossings -pin_levels 1 -trace_arcs all]
    }
    set drivers {}
    set crossings {}
    foreach pin $found {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      if {[get_property $pin is_port]} {
        # an output port on the tree ends it there
        dict set seen $name 1
        lappend pins $pin
        incr loads
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        dict set seen $name 1
        lappend crossings $pin
        continue
      }
      # Outputs of cells beyond a boundary pin come with its fan-out; the
      # walk takes a cell's output only through a buffer or an inverter.
      if {[get_property $pin direction] ne "input"} continue
      dict set seen $name 1
      lappend pins $pin
      set instance [get_property $pin instance]
      if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
        incr buffers
        foreach out [get_pins -of_objects $instance -filter "direction == output"] {
          set out_name [get_full_name $out]
          if {[dict exists $seen $out_name]} continue
          dict set seen $out_name 1
          lappend pins $out
          lappend drivers $out
        }
      } else {
        incr loads
      }
    }
  }
  return [list $pins $buffers $loads]
}

unset_case_analysis [get_ports {scan_en test_mode}]
set tree_lines {}
foreach port {scan_en test_mode} {
  if {[llength [get_ports -quiet $port]] == 0} {
    fail "$level has no port $port"
  }
  lassign [port_tree $port] pins buffers loads
  set worst -1.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    lappend tree_lines [format "%s\t%.2f\t%s" $port $slew [get_full_name $pin]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  figure ${port}_tree_pins [llength $pins]
  figure ${port}_tree_buffers $buffers
  figure ${port}_tree_loads $loads
  if {$loads > 0} {
    figure ${port}_worst_slew_ps [ps $worst]
    figure ${port}_worst_slew_pin $worst_pin
    figure ${port}_slew_limit_ps [ps $slew_limit]
    figure ${port}_slew_margin_ps [ps [expr {$slew_limit - $worst}]]
  }
}

# figures, then the timer's own reports
set out [open $report w]
puts $out [join $figures "\n"]
puts $out ""
puts $out "# raw reports"
foreach clock $clocks {
  foreach name {latency latency_internal skew_setup skew_hold skew_setup_internal skew_hold_internal} {
    if {[info exists raw(${name}_$clock)]} {
      puts $out "## $clock $name"
      puts $out $raw(${name}_$clock)
    }
  }
}
close $out

set out [open $report.sinks w]
puts $out "# clock\tkind\tedge\tearly_ps\tlate_ps\tinsertion_ps\tpin"
puts $out [join $sink_lines "\n"]
close $out
set out [open $report.trees w]
puts $out "# port\tslew_ps\tpin"
puts $out [join $tree_lines "\n"]
close $out

if {[llength $empty_clocks] > 0} {
  fail "no register sinks for [join $empty_clocks {, }] at $level $corner"
}
puts "clock measure: $level $corner written to $report"
