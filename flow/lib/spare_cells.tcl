# Spare clusters placed with the logic, for a build that plans them from the
# start: the plan's clusters go in after global placement, so that
# legalizing makes room for them beside the registers they serve.

# The level's own registers and clock gates; SRAMs and hardened partitions
# carry their own spares.
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match spare_* [$inst getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# One cluster of the plan at (x, y) in database units, every input tied low
# by the cluster's own tie cell. Clusters are named and filled as in the
# spare stage of a routed block (flow/lib/spares.tcl). Clock pins are tied
# too, so no spare is a sink of the clock tree.
proc add_spare_cluster {index x y} {
  global spare_cluster spare_tie_cell spare_tie_pin
  set block_db [ord::get_db_block]
  set cluster [format "spare_%03d" $index]
  set members {}
  foreach {function master_name count every} $spare_cluster {
    if {$index % $every != 0} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      flow_error "no master $master_name for the spares"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block_db $master ${cluster}_${function}_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend members $inst
    }
  }
  set tie [odb::dbInst_create $block_db [[ord::get_db] findMaster $spare_tie_cell] ${cluster}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  # A cluster that falls in a fenced region joins its group, or legalizing
  # would push it out, away from the registers it serves.
  foreach group [$block_db getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach inst [concat $members [list $tie]] {
          $group addInst $inst
        }
      }
    }
  }

  set net [odb::dbNet_create $block_db ${cluster}_tie_lo]
  [$tie findITerm $spare_tie_pin] connect $net
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
  return [llength $members]
}

# Mean place of each square of the grid that holds some of the points
proc square_means {points origin_x origin_y pitch} {
  set squares {}
  foreach point $points {
    lassign $point x y
    dict lappend squares [list [expr {($x - $origin_x) / $pitch}] [expr {($y - $origin_y) / $pitch}]] $point
  }
  set means {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    set members [dict get $squares $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend means [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
  }
  return $means
}

# One cluster for each square of the plan's pitch that holds registers, at
# the mean place of those registers. A register left further than the
# pitch less 2 um for legalizing from every cluster gets a cluster among
# such registers, in squares of half the pitch, until none is left.
proc place_spare_clusters {} {
  global spare_pitch
  set block_db [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block_db getCoreArea]
  set points {}
  foreach inst [spare_registers] {
    lappend points [$inst getLocation]
  }
  if {[llength $points] == 0} {
    flow_error "no registers to place spares by"
  }
  set pitch [expr {round($spare_pitch * $microns)}]
  set reach [expr {round(($spare_pitch - 2.0) * $microns)}]

  set centres [square_means $points [$core xMin] [$core yMin] $pitch]
  set cluster_count 0
  set spare_count 0
  set placed {}
  set round 0
  while {[llength $centres] > 0} {
    foreach centre $centres {
      incr spare_count [add_spare_cluster $cluster_count {*}$centre]
      lappend placed $centre
      incr cluster_count
    }
    set far {}
    foreach point $points {
      lassign $point x y
      set best inf
      foreach centre $placed {
        set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      if {$best > $reach} {
        lappend far $point
      }
    }
    incr round
    if {$round > 4 && [llength $far] > 0} {
      flow_error "[llength $far] registers still beyond [expr {$reach / double($microns)}] um of a spare cluster"
    }
    set centres [square_means $far [$core xMin] [$core yMin] [expr {$pitch / 2}]]
  }
  global_connect

  # Repair must neither split the tie nets nor size or remove the spares. The
  # flops and clock gates stay free, because the tree builder stops on a
  # clock pin of a dont_touch cell.
  foreach inst [$block_db getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block_db getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $spare_count spare cells in $cluster_count clusters, [expr {$cluster_count - [llength [square_means $points [$core xMin] [$core yMin] $pitch]]}] of them for registers beyond the pitch"
}

# Spare list and distances on the layout in hand: the hand-off list (one
# line a cell) and a summary with the distance from each register to the
# nearest cluster's centre, Manhattan, for each clock.
proc write_spare_report {csv_file summary_file} {
  set block_db [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set clusters {}
  foreach inst [$block_db getInsts] {
    if {[regexp {^(spare_\d+)_(.+)$} [$inst getName] -> cluster rest]} {
      dict lappend clusters $cluster $inst
    }
  }
  if {[dict size $clusters] == 0} {
    flow_error "no spare cells in the layout"
  }

  set out [open $csv_file w]
  puts $out "instance,cell,function,cluster,x_um,y_um,tie_net"
  set centres {}
  set spare_cells {}
  set logic {}
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] &&
        ![string match spare_* [$inst getName]]} {
      lappend logic $inst
    }
  }
  dict for {cluster members} [lsort -stride 2 -dictionary $clusters] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      regexp {^spare_\d+_(.+)$} [$inst getName] -> function
      regsub {_\d+$} $function {} function
      if {$function ne "tie"} {
        lappend spare_cells $inst
      }
      puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $function $cluster \
        [expr {$x / $microns}] [expr {$y / $microns}] ${cluster}_tie_lo]
    }
    lappend centres [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }
  close $out

  set out [open $summary_file w]
  puts $out "clusters [dict size $clusters]"
  puts $out "spare_cells [llength $spare_cells]"
  puts $out [format "spare_cells_pct %.2f" [expr {100.0 * ([llength $spare_cells] + [dict size $clusters]) / [llength $logic]}]]
  puts $out [format "spare_area_pct_of_cells %.2f" [expr {100.0 * [instance_area $spare_cells] / [instance_area $logic]}]]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set distances {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set inst [$block_db findInst [get_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set best 1e30
      foreach {centre_x centre_y} $centres {
        set best [expr {min($best, abs($x - $centre_x) + abs($y - $centre_y))}]
      }
      lappend distances $best
    }
    if {[llength $distances] == 0} {
      continue
    }
    set sum 0.0
    foreach distance $distances {
      set sum [expr {$sum + $distance}]
    }
    puts $out [format "registers_%s %d distance_mean_um %.1f distance_max_um %.1f" $clock_name [llength $distances] \
      [expr {$sum / [llength $distances] / $microns}] [expr {[tcl::mathfunc::max {*}$distances] / $microns}]]
  }
  close $out
}
