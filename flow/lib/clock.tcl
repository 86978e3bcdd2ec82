# Clock stage: register tree, SRAM clock pins on its leaves, repair at the slow and fast corners

set stage clock
set corners {slow fast}
source $::env(FLOW)/lib/setup.tcl
source $flow/lib/checks.tcl
load_design place
set_routing_layers -signal $signal_layers
source $flow/$block/eco.tcl
source $flow/$block/clock.tcl
# A build may bound the tree's skew on its own (tree_skew), over the level's.
if {[info exists tree_skew]} {
  set clock_skew $tree_skew
}

# SRAM clock pins off their nets
set block_db [ord::get_db_block]
set sram_clock_terms {}
foreach pin $sram_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend sram_clock_terms $iterm
  $iterm disconnect
}

# A level may add options of the tree builder (cts_options).
if {![info exists cts_options]} {
  set cts_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -max_skew $clock_skew -apply_ndr half {*}$cts_options

# Each SRAM clock pin gets a leaf buffer of its own, the tree's strongest,
# driven from the same net as the leaf driver that stands nearest, so the
# SRAM is clocked with the registers around it. Hung on a register leaf, an SRAM pin and its wire had
# pushed that leaf to 139 ps of slew at SS (r034). Leaves behind a clock gate
# are passed over.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
# A build with clock gates at every level hangs the SRAMs on register
# leaves only: a net into gates' clock pins sits early in the tree.
set sram_leaf_registers_only [info exists sram_leaf_registers_only]
set leaf_nets {}
foreach net [$block_db getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && !($sram_leaf_registers_only &&
        [regexp {^ICG} [[[$iterm getInst] getMaster] getName]])} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [ungated_leaf $net]} {
    lappend leaf_nets $net [$driver getInst]
  }
}
set twin_count 0
foreach iterm $sram_clock_terms {
  set pin_box [$iterm getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set best ""
  set best_distance inf
  foreach {net driver} $leaf_nets {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set twin [odb::dbInst_create $block_db [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_sram_$twin_count]
  set twin_net [odb::dbNet_create $block_db clknet_sram_$twin_count]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $parent
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  incr twin_count
  puts [format "clock: [[$iterm getInst] getName] on a twin of [$best getName], which stands %.1f um off" \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
if {$twin_count > 0} {
  global_connect
  detailed_placement
}

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# repair behind the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists case_tree_slew_margin]} {
  source $flow/lib/case_trees.tcl
  repair_case_trees clock
}
detailed_placement
estimate_parasitics -placement

check_cells
check_macros
check_supplies
check_constraints

source $flow/lib/report.tcl
report_stage clock

write_db $results/clock/$block.odb
write_def $results/clock/$block.def
write_verilog $results/clock/$block.v
