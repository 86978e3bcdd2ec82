# Spare cells on a routed block: clusters in free row room, every start cell locked, only the tie nets routed

set stage eco
set corners {slow fast}
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl

# The start is the routed block of the release before, read where its own
# build left it.
set results $::env(SPARE_BASE)
load_design final
set results $::env(RESULTS)
file mkdir $results/eco
source $flow/$block/eco.tcl
source $::env(SPARE_PLAN)

set block_db [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block_db getCoreArea]

# start
remove_fillers
set start_cells {}
foreach inst [$block_db getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Utilization as the floorplan check counts it: every cell and macro but
# fillers and decaps, over the core.
proc core_utilization {} {
  set block_db [ord::get_db_block]
  set used {}
  foreach inst [$block_db getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lappend used $inst
    }
  }
  set core [$block_db getCoreArea]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {100.0 * [instance_area $used] / ([$core dx] / double($microns) * [$core dy] / double($microns))}
}
set utilization_before [core_utilization]

# Cells of the start as the stage reports count them: no macros, taps or
# fillers.
set start_logic {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    lappend start_logic $inst
  }
}
set start_logic_area [instance_area $start_logic]

# registers of the level
# Only the level's own registers and clock gates count; the macros are
# SRAMs or hardened partitions with their own spares.
set registers {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  flow_error "no registers to place spares by"
}

# One cluster for each square of the grid that holds registers, at the mean
# place of those registers, so that no register lies further than one pitch
# (Manhattan) from its cluster before legalizing.
set pitch [expr {round($spare_pitch * $microns)}]
set squares {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend squares $key [list $x $y]
}

set spare_count 0
set cluster_count 0
set spare_function {}
set tie_nets {}
set clusters {}
foreach key [lsort -dictionary [dict keys $squares]] {
  set x 0.0
  set y 0.0
  set points [dict get $squares $key]
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {round($x / [llength $points])}]
  set y [expr {round($y / [llength $points])}]
  set cluster [format "spare_%03d" $cluster_count]

  # cells of the cluster
  set members {}
  foreach {function master_name count every} $spare_cluster {
    if {$cluster_count % $every != 0} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      flow_error "no master $master_name for the spares"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block_db $master ${cluster}_${function}_$index]
      dict set spare_function [$inst getName] $function
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend members $inst
      incr spare_count
    }
  }
  set tie [odb::dbInst_create $block_db [[ord::get_db] findMaster $spare_tie_cell] ${cluster}_tie]
  dict set spare_function [$tie getName] tie
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  # Every input is tied low, clock pins too: a spare flop or clock gate is
  # clocked only once a fix connects it, so the clock tree keeps its sinks.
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
  lappend tie_nets $net
  dict set clusters $cluster [concat $members [list $tie]]
  incr cluster_count
}
global_connect
puts "spares: $spare_count spare cells in $cluster_count clusters"

# Every cell of the start is locked, so that legalizing moves only the spares
# into free room.
set start_status {}
foreach inst [$block_db getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name status} $start_status {
  [$block_db findInst $name] setPlacementStatus $status
}
check_cells

# only the tie nets are routed
global_route -end_incremental
detailed_route -output_drc $results/eco/drc.rpt -verbose 1
set markers [check_markers $results/eco/drc.rpt]
puts "spares: $markers router markers"
if {$markers > 0} {
  flow_error "$markers router markers, listed in $results/eco/drc.rpt"
}

check_cells
check_routes
check_macros
check_supplies

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
check_constraints

# changes against the start, fillers aside
set counts {added 0 removed 0 resized 0 moved 0}
set now {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict incr counts moved
  }
}
dict for {name start} $start_cells {
  if {![dict exists $now $name]} {
    dict incr counts removed
  }
}
foreach {kind count} {moved 0 resized 0 removed 0} {
  if {[dict get $counts $kind] != $count} {
    flow_error "[dict get $counts $kind] cells of the start $kind"
  }
}

# spare list, the hand-off view for metal-only fixes
set out [open $results/eco/spares.csv w]
puts $out "instance,cell,function,cluster,x_um,y_um,tie_net"
set spare_area {}
set function_count {}
set centres {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set function [dict get $spare_function $name]
    dict incr function_count $function
    lappend spare_area $inst
    puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] $function $cluster \
      [expr {$x / $microns}] [expr {$y / $microns}] ${cluster}_tie_lo]
  }
  lappend centres [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
close $out

# Distance from each register to the nearest cluster, Manhattan, in um, for
# each clock domain of the level.
proc nearest_cluster {inst centres} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best 1e30
  foreach {centre_x centre_y} $centres {
    set best [expr {min($best, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  return $best
}

set out [open $results/eco/spares.txt w]
puts $out "start_cells [llength $start_logic]"
puts $out [format "start_cell_area_um2 %.2f" $start_logic_area]
puts $out "clusters $cluster_count"
puts $out "spare_cells $spare_count"
puts $out "tie_cells $cluster_count"
set area [instance_area $spare_area]
set core_um2 [expr {[$core dx] / double($microns) * [$core dy] / double($microns)}]
puts $out [format "spare_area_um2 %.2f" $area]
puts $out [format "spare_cells_pct %.2f" [expr {100.0 * ($spare_count + $cluster_count) / [llength $start_logic]}]]
puts $out [format "spare_area_pct_of_cells %.2f" [expr {100.0 * $area / $start_logic_area}]]
set row_um2 0.0
foreach row [$block_db getRows] {
  set box [$row getBBox]
  set row_um2 [expr {$row_um2 + [$box dx] / double($microns) * [$box dy] / double($microns)}]
}
puts $out [format "row_area_um2 %.2f" $row_um2]
puts $out [format "spare_area_pct_of_rows %.2f" [expr {100.0 * $area / $row_um2}]]
puts $out [format "spare_area_pct_of_core %.2f" [expr {100.0 * $area / $core_um2}]]
puts $out [format "utilization_without_pct %.2f" $utilization_before]
puts $out [format "utilization_with_pct %.2f" [core_utilization]]
dict for {function count} [lsort -stride 2 -index 0 $function_count] {
  puts $out "function $function $count"
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set distances {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [$block_db findInst [get_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend distances [nearest_cluster $inst $centres]
    }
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
set changes [open $results/eco/changes.txt w]
dict for {kind count} $counts {
  puts $changes "cells_$kind $count"
}
puts $changes "nets_routed [llength $tie_nets]"
close $changes
close $out
puts "spares: [exec cat $results/eco/spares.txt]"

source $flow/lib/report.tcl
report_stage eco

write_db $results/eco/$block.odb
write_def $results/eco/$block.def
write_verilog $results/eco/$block.v
