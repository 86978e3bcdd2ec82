# cre_link at 666 ps

# floorplan
# The grade keeps release 1.2's link outline, 352.080 x 67.500 um.
# Its pins stay where release 1.2 has them too; placed by the grade's
# netlist, most of them moved (r059).
set pin_places $flow/grade_1500/cre_link_pins.tcl
set partition_height 67.500

# repair behind the tree and on routes
# The ring outputs end at +3.5 to +4.5 ps with a 5 ps aim (r053, r054), and
# sign-off read the link 2.1 ps under the flow at 714 ps (s016).
set setup_margin 12
set eco_setup_margin 12

# The ring outputs leave registers that the tree clocks 40 to 57 ps after
# the mean, over wires of about 100 um to the east edge, and ended between
# -2.9 and +8.2 ps from run to run (r053 to r056). Behind the tree their
# repair aims 20 ps inside the budget, as the top's aims inside its own.
# With release 1.2's pins one output still ended 0.9 ps short of a 440 ps
# budget while the top read it +11.2 ps against the tile's 360 ps (r060),
# so the budget is 435 ps and the aim stays at 455 ps.
proc block_constraints {corner} {
  if {!$::clock_tree_built || $::stage eq "final" || $corner ne "slow"} {
    return
  }
  set_output_delay {*}$::core_outside -max [expr {$::ring_output_budget + 20}] $::ring_outputs
}

# routing
# The tree is built with M5 wires and met its 20 ps skew there (12.9 ps in
# the link), but routed on M2 to M6 its registers lay 46 to 60 ps apart, and
# the ring output and CRC paths that start at late registers set the level's
# slack (r056, r057). Clock wires stay on M5 and M6, which took the ring
# outputs from +2.1 to +8.7 ps (r058).
set clock_layers M5-M6

# routed repair
# The rx CRC paths still end at +2.8 ps, between registers that the tree
# clocks 40 ps apart (r058). Cells of paths that end within 15 ps of their
# clock take their SLVT twin, which has the same footprint, so the wires
# stay: 220 cells gave +10.9 ps on that layout.
#
# Case analysis holds scan_en and test_mode constant in both modes, so no
# repair of the flow times their trees, while sign-off checks their slew:
# one INVx1 with ten loads read 0.360 ns against the kit's 0.32 ns (s019).
# Repairing it with the case analysis lifted reworked other nets and moved
# the rx views 38 ps (r062). Only the tree's own drivers whose nets end over
# 290 ps take their SLVT twin here, which keeps every wire.
proc block_eco {} {
  source $::flow/lib/vt_swap.tcl
  swap_to_slvt 15 4
  swap_case_tree_slew {scan_en test_mode} 320 290
}

# Slew of the scan enable tree. Case analysis holds scan_en and test_mode
# constant in both modes, so the flow's repair never sees the slew of their
# trees, while sign-off checks it. With the case analysis lifted, each
# buffer or inverter of those trees whose net ends over the aim takes its
# SLVT twin (same footprint, so the wires stay); a net still over the limit
# afterwards stops the stage. Returns the count of swapped cells.
# A stage with a scene a corner has a mode a corner, and each mode holds
# its own case analysis.
proc case_tree_modes {script} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      set_mode $corner
      uplevel 1 $script
    }
  } else {
    uplevel 1 $script
  }
}

proc swap_case_tree_slew {ports limit aim} {
  case_tree_modes {
    foreach port $ports {
      unset_case_analysis [get_ports $port]
    }
  }
  set nets [get_nets -of_objects [get_ports $ports]]
  set seen {}
  set tree {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend tree $net
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_property [get_cells -of_objects $load] ref_name]
        set lib_cell [get_lib_cells -quiet */$cell]
        if {[llength $lib_cell] > 0 && ([get_property [lindex $lib_cell 0] is_buffer] ||
            [get_property [lindex $lib_cell 0] is_inverter])} {
          lappend next {*}[get_nets -quiet -of_objects \
            [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]]
        }
      }
    }
    set nets $next
  }
  set swapped 0
  set worst 0.0
  foreach net $tree {
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$slew > $aim && [llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      set cell [get_property $inst ref_name]
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base] && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
        puts [format "case tree slew: %s %s -> SLVT, %.1f ps" [get_full_name $inst] $cell $slew]
        incr swapped
      }
    }
  }
  foreach net $tree {
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  puts [format "case tree slew: %d nets, %d cells swapped, worst %.1f ps (limit %.1f ps)" \
    [llength $tree] $swapped $worst $limit]
  set value [expr {$::constraint_mode eq "shift" ? 1 : 0}]
  case_tree_modes {
    foreach port $ports {
      set_case_analysis $value [get_ports $port]
    }
  }
  if {$worst > $limit} {
    flow_error [format "case tree slew: %.1f ps over the %.1f ps limit after the swap" $worst $limit]
  }
  return $swapped
}
