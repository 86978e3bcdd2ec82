# Functional ECO on a routed block: the patch's gates placed among locked cells, only the touched nets routed again

set stage eco
set corners {slow fast}
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl

# The start is the routed block of the release before, read where its own
# build left it.
set results $::env(ECO_BASE)
load_design final
set results $::env(RESULTS)
file mkdir $results/eco
source $flow/$block/eco.tcl

set block_db [ord::get_db_block]
set db_units [[ord::get_db_tech] getDbUnitsPerMicron]

# start
remove_fillers
set start_cells {}
foreach inst [$block_db getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# patch
set added {}
set touched {}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_error "the patch names $name, which the block does not hold"
  }
  return $inst
}

proc eco_add_cell {name master_name} {
  global added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_error "no master $master_name for $name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    flow_error "$name is in the block already"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  dict set added $name 1
}

proc eco_connect {name pin net_name} {
  global touched
  set block_db [ord::get_db_block]
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_error "$name has no pin $pin"
  }
  set net [$block_db findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block_db $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}

proc eco_remove_cell {name} {
  global touched
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)
global_connect
puts "eco: [dict size $added] cells added, [dict size $touched] nets touched"

# nets that lost every pin but one
foreach name [dict keys $touched] {
  set net [$block_db findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Each new gate starts at the middle of the placed cells that share its nets,
# taken again once the gates next to it have places of their own. Nets of
# more than three pins count only when the gate has no other, because a gate
# drawn towards the loads of a wide net such as a select lies far from the
# register it feeds.
proc eco_centre {inst placed} {
  set nets {}
  set wide {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 3} {
      lappend wide $net
    } else {
      lappend nets $net
    }
  }
  set centre [eco_mean $inst $nets $placed]
  if {$centre eq {}} {
    set centre [eco_mean $inst $wide $placed]
  }
  return $centre
}

proc eco_mean {inst nets placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

set placed {}
foreach inst [$block_db getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
for {set round 0} {$round < 10} {incr round} {
  set unplaced 0
  foreach name [dict keys $added] {
    if {[dict exists $placed $name]} {
      continue
    }
    set inst [$block_db findInst $name]
    set centre [eco_centre $inst $placed]
    if {$centre eq {}} {
      incr unplaced
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
  if {$unplaced == 0} {
    break
  }
}
if {$unplaced > 0} {
  flow_error "$unplaced new cells share no net with a placed cell"
}

# Every cell of the start is locked, so that legalizing moves only the
# patch's gates.
set start_status {}
foreach inst [$block_db getInsts] {
  if {![dict exists $added [$inst getName]]} {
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

# routing of the touched nets
foreach name [dict keys $touched] {
  set net [$block_db findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/eco/drc.rpt -verbose 1
set markers [check_markers $results/eco/drc.rpt]
puts "eco: $markers router markers"
if {$markers > 0} {
  flow_error "$markers router markers, listed in $results/eco/drc.rpt"
}

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints

# Repair runs only where the patch left slack missing or a limit broken.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0
}
if {[sta::worst_slack -max] < $eco_setup_margin || [sta::worst_slack -min] < $eco_hold_margin ||
    [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  puts "eco: repair after the patch"
  repair_routed_timing -rounds 3 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $results/eco/drc.rpt]
  set markers [check_markers $results/eco/drc.rpt]
  if {$markers > 0} {
    flow_error "$markers router markers after repair, listed in $results/eco/drc.rpt"
  }
}

check_cells
check_routes
check_macros
check_supplies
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
set out [open $results/eco/changes.txt w]
dict for {kind count} $counts {
  puts $out "cells_$kind $count"
}
puts $out "nets_touched [dict size $touched]"
close $out
puts "eco: [exec cat $results/eco/changes.txt]"

source $flow/lib/report.tcl
report_stage eco

write_db $results/eco/$block.odb
write_def $results/eco/$block.def
write_verilog $results/eco/$block.v
