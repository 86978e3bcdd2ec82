# Metal-only ECO on a routed block with spares: each new gate mapped onto a free spare, cells and fill unchanged

set stage eco
set corners {slow fast}
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl

# The start is the routed block with its spares, fill included.
set results $::env(METAL_BASE)
load_design final
set results $::env(RESULTS)
file mkdir $results/eco
source $flow/$block/eco.tcl
source $::env(SPARE_PLAN)

set block_db [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

set start_cells {}
foreach inst [$block_db getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# The patch is read first and applied after its gates have spares.
set new_cells {}
set connections {}
proc eco_add_cell {name master_name} {
  global new_cells
  dict set new_cells $name $master_name
}
proc eco_connect {name pin net_name} {
  global connections
  lappend connections [list $name $pin $net_name]
}
proc eco_remove_cell {name} {
  flow_error "the patch removes $name, which a metal-only change cannot do"
}
source $::env(ECO_PATCH)

# function of a cell: its name without drive strength and threshold
proc cell_function {master_name} {
  if {![regexp {^([A-Z]+[0-9]*)x[0-9p]+[a-z]*_ASAP7} $master_name -> function]} {
    return $master_name
  }
  return $function
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Free spares by function: every spare whose inputs are all on a tie net
# and whose outputs drive nothing.
set free {}
foreach inst [$block_db getInsts] {
  if {![string match $spare_pattern [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set used 1
    }
    if {![$iterm isOutputSignal] && ($net eq "NULL" || ![string match *_tie_lo [$net getName]])} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [cell_function [[$inst getMaster] getName]] $inst
  }
}
dict for {function insts} $free {
  puts "metal eco: [llength $insts] free spares of $function"
}

# Each new gate goes where the register that it feeds stands, or else to the
# middle of the placed pins that it connects.
proc gate_target {name} {
  global connections new_cells block_db
  set output_nets {}
  set all_nets {}
  foreach connection $connections {
    lassign $connection inst_name pin net_name
    if {$inst_name ne $name} {
      continue
    }
    set master [[ord::get_db] findMaster [dict get $new_cells $name]]
    lappend all_nets $net_name
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      lappend output_nets $net_name
    }
  }
  foreach nets [list $output_nets $all_nets] {
    set points {}
    foreach connection $connections {
      lassign $connection inst_name pin net_name
      if {$net_name in $nets && ![dict exists $new_cells $inst_name]} {
        lappend points [list $inst_name [inst_centre [$block_db findInst $inst_name]]]
      }
    }
    if {[llength $points] > 0} {
      return [lindex $points 0]
    }
  }
  flow_error "$name connects to no placed cell"
}

proc distance {inst point} {
  lassign [inst_centre $inst] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc take_nearest {function point} {
  global free
  if {![dict exists $free $function] || [llength [dict get $free $function]] == 0} {
    return {}
  }
  set best {}
  set best_distance 1e30
  foreach inst [dict get $free $function] {
    set d [distance $inst $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

proc take {function inst} {
  global free
  dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $inst]
}

# A gate without a free spare of its own function is made of a pair: an
# inverted gate and an inverter behind it.
set pairs {AND2 NAND2 OR2 NOR2}

set mapping {}
set report {}
foreach name [dict keys $new_cells] {
  set function [cell_function [dict get $new_cells $name]]
  lassign [gate_target $name] register point
  set single [take_nearest $function $point]
  set pair {}
  if {[dict exists $pairs $function]} {
    set first [take_nearest [dict get $pairs $function] $point]
    if {$first ne {}} {
      set inverter [take_nearest INV [inst_centre [lindex $first 0]]]
      if {$inverter ne {}} {
        set pair [list [lindex $first 0] [lindex $inverter 0] [lindex $first 1]]
      }
    }
  }
  # A pair is one gate delay more, so it is taken only where it stands
  # nearer than the nearest single gate by more than the spare pitch.
  set pitch [expr {$spare_pitch * $microns}]
  if {$single ne {} && ($pair eq {} || [lindex $single 1] <= [lindex $pair 2] + $pitch)} {
    take $function [lindex $single 0]
    dict set mapping $name [list [lindex $single 0]]
    lappend report [list $name [[lindex $single 0] getName] $register [lindex $single 1]]
  } elseif {$pair ne {}} {
    lassign $pair gate inverter pair_distance
    take [dict get $pairs $function] $gate
    take INV $inverter
    dict set mapping $name [list $gate $inverter]
    lappend report [list $name "[$gate getName]+[$inverter getName]" $register $pair_distance]
  } else {
    flow_error "no free spare for $name ($function)"
  }
}

# connections
set touched {}
proc connect_pin {inst pin net_name} {
  global touched block_db
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_error "[$inst getName] has no pin $pin"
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

foreach connection $connections {
  lassign $connection name pin net_name
  if {![dict exists $mapping $name]} {
    set inst [$block_db findInst $name]
    if {$inst eq "NULL"} {
      flow_error "the patch names $name, which the block does not hold"
    }
    connect_pin $inst $pin $net_name
    continue
  }
  set cells [dict get $mapping $name]
  if {[llength $cells] == 1} {
    connect_pin [lindex $cells 0] $pin $net_name
  } else {
    # pair: inputs on the gate, the output on the inverter
    lassign $cells gate inverter
    set master [[ord::get_db] findMaster [dict get $new_cells $name]]
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      connect_pin $inverter Y $net_name
      connect_pin $gate Y ${name}_inverted
      connect_pin $inverter A ${name}_inverted
    } else {
      connect_pin $gate $pin $net_name
    }
  }
}
puts "metal eco: [dict size $mapping] gates on spares, [dict size $touched] nets touched"

# nets that lost every pin
foreach name [dict keys $touched] {
  set net [$block_db findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Cells and fill stay as they are; only the touched nets are routed again.
foreach name [dict keys $touched] {
  set net [$block_db findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/eco/drc.rpt -verbose 1
set markers [check_markers $results/eco/drc.rpt]
puts "metal eco: $markers router markers"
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

# Every cell of the start, fill included, where it was.
set changed 0
set now {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start_cells $name]} {
    puts "metal eco: $name is new"
    incr changed
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "metal eco: $name changed"
    incr changed
  }
}
dict for {name start} $start_cells {
  if {![dict exists $now $name]} {
    puts "metal eco: $name removed"
    incr changed
  }
}
if {$changed > 0} {
  flow_error "$changed cells added, removed, moved or resized in a metal-only change"
}

# spares used
set out [open $results/eco/spares_used.csv w]
puts $out "gate,spares,register,distance_um"
set used_function {}
foreach row $report {
  lassign $row name spares register distance
  puts $out [format "%s,%s,%s,%.2f" $name $spares $register [expr {$distance / double($microns)}]]
  foreach spare [split $spares +] {
    dict incr used_function [cell_function [[[$block_db findInst $spare] getMaster] getName]]
  }
}
close $out
set out [open $results/eco/changes.txt w]
puts $out "cells_changed 0"
dict for {function count} $used_function {
  puts $out "spares_used $function $count"
}
puts $out "nets_rerouted [dict size $touched]"
close $out
puts "metal eco: [exec cat $results/eco/changes.txt]"

source $flow/lib/report.tcl
report_stage eco

write_db $results/eco/$block.odb
write_def $results/eco/$block.def
write_verilog $results/eco/$block.v
