# Checks that stop a stage: constraints, macros, supplies, routes and router markers

# Every endpoint timed, every clock pin clocked, no loop left uncut.
# Behind the tree an input port that drives nothing is listed as an
# unconstrained endpoint, because its delay counts from a reference pin. Such
# ports are named but do not stop the stage.
proc check_constraints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set block [ord::get_db_block]
  set gaps {}
  set unloaded {}
  set tied {}
  foreach line [split $text \n] {
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      lappend unloaded $name
    } elseif {[tied_clock_pin $name]} {
      lappend tied $name
    } elseif {$name ne "" && ![string match "Warning: There are * unconstrained endpoints." $name] &&
              ![string match "Warning: There are * unclocked register/latch pins." $name]} {
      lappend gaps $line
    }
  }
  if {[llength $unloaded] > 0} {
    puts "check: input ports that drive nothing: [join $unloaded]"
  }
  # Spare flops and clock gates have their clock pins tied low until a fix
  # connects them.
  if {[llength $tied] > 0} {
    puts "check: [llength $tied] clock pins tied low, of spare cells"
  }
  if {[string match "*unclocked register/latch pins.*" $text] && [llength $tied] == 0} {
    lappend gaps "unclocked register or latch pins"
  }
  if {[llength $gaps] > 0} {
    flow_error "constraints leave gaps:\n[string range $text 0 4000]"
  }
  puts "check: every endpoint constrained"
}

# A clock pin whose net a tie cell drives.
proc tied_clock_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Macros placed and fixed, inside the core, on the manufacturing grid and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {max(1, [$tech getManufacturingGrid])}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at $x $y is off the grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    flow_error "illegal macros:\n[join $faults \n]"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Legal cells, found by the placer's own check.
proc check_cells {} {
  with_output_to_variable text {set status [catch {check_placement -verbose} message]}
  puts -nonewline $text
  if {$status} {
    flow_error "placement is illegal: $message"
  }
}

# Every supply pin on a net, every supply net one connected grid.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    flow_error "[llength $open] supply pins are on no net:\n[join [lrange $open 0 49] \n]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] {*}$args} message]} {
      flow_error "supply [$net getName] is not one grid: $message"
    }
  }
  puts "check: every supply pin on a connected grid"
}

# After detailed routing: every signal net with two pins or more has wire.
proc check_routes {} {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    flow_error "[llength $unrouted] nets are unrouted:\n[join [lrange $unrouted 0 49] \n]"
  }
  puts "check: every net routed"
}

# Router markers in the report of detailed_route -output_drc.
proc check_markers {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "*violation type*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}
