# Views of a partition for the level above: abstract LEF and GDS once, Liberty at one corner a session

set stage views
set view_corner $::env(VIEW_CORNER)
set corners [dict get {ss slow tt typical ff fast} $view_corner]
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl

# The level's block_constraints adds the flow's repair margins to the port
# delays of the stages that repair. A view carries the budgets that sign-off
# times, so they stay out here.
if {[llength [info procs block_constraints]] > 0} {
  rename block_constraints {}
}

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

# The model takes its shortest clock tree path at the earliest clock sink,
# which in a partition with clock gates is a gate's clock pin, 90 to 150 ps
# ahead of the registers. The level above balances the partition's clock
# pin to the middle of the shortest and longest path, so that sets the
# registers late by half the difference. A build that sets
# view_registers_tree rewrites the shortest path as the longest less the
# registers' own spread of arrival at this corner.
if {[info exists view_registers_tree]} {
  set early inf
  set late -inf
  set early_pin ""
  set late_pin ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival < $early} {
      set early $arrival
      set early_pin [get_full_name $pin]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $late} {
      set late $arrival
      set late_pin [get_full_name $pin]
    }
  }
  if {$early == inf || $late == -inf} {
    flow_error "views: no register clock arrival in $block"
  }
  set spread [expr {$late - $early}]
  set model [open $results/views/${block}_$view_corner.lib]
  set lines [split [read $model] \n]
  close $model
  set max_values {}
  set kind ""
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
      continue
    }
    if {$kind eq "max" && [regexp {values\s*\(\s*"([^"]+)"} $line -> values]} {
      lappend max_values [split $values ,]
    }
    if {[regexp {^\s*\}} $line] && $kind ne "" && [llength $max_values] == 2} {
      set kind ""
    }
  }
  if {[llength $max_values] != 2} {
    flow_error "views: [llength $max_values] longest clock tree path tables in $block, want 2"
  }
  set out {}
  set kind ""
  set table 0
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
      set table 0
    } elseif {$kind eq "min" && [regexp {^(\s*values\s*\(\s*")([^"]+)(".*)$} $line -> head values tail]} {
      set shifted {}
      foreach value [lindex $max_values $table] {
        lappend shifted [format %.2f [expr {$value - $spread}]]
      }
      set line "$head[join $shifted ,]$tail"
      incr table
      if {$table == 2} {
        set kind ""
      }
    }
    lappend out $line
  }
  set model [open $results/views/${block}_$view_corner.lib w]
  puts -nonewline $model [join $out \n]
  close $model
  puts [format "views: registers' clock arrival %.1f ps (%s) to %.1f ps (%s) at %s; shortest clock tree path set %.1f ps under the longest" \
    $early $early_pin $late $late_pin $view_corner $spread]
}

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
